#!/usr/bin/env bash
# Runs one proof, formal/NAME.sby, on the RTL or on a variant of a copy of it
#
#   formal/run.sh NAME            must pass
#   formal/run.sh NAME VARIANT    the proof on a copy changed as VARIANT says (see below)
#
# FORMAL_SOURCE names another source folder, with its own rtl/ and design.json
# (a patched copy), and the proofs then run under build/formal/FOLDER. Where
# that folder also has a formal/ (every patched copy has), its proofs are used.

set -u
cd "$(dirname "$0")/.."

name=$1
variant=${2:-}
source=${FORMAL_SOURCE:-.}
work=build/formal/${FORMAL_SOURCE:+$(basename "$(dirname "$source")")/}$name${variant:+-$variant}
tree=$work/tree
rm -rf "$work"
mkdir -p "$tree/formal/generated"
cp -r "$source/rtl" "$tree/"
cp "$source/design.json" "$tree/"

# proof files
proofs=formal
if [ -d "$source/formal" ]; then
  proofs=$source/formal
fi
cp -r "$proofs"/*.sv "$proofs"/*.sby "$proofs/models" "$tree/formal/"

# Survivor 109 of the mutant check, in a copy of its module under its own name
sed -e 's/^module rbn_read_sched (/module rbn_read_sched_top_clamp (/' \
    -e 's/(row_next\[0\] == TOP_ROW) ||/1'\''b0 ||/' \
    "$source/rtl/rbn_read_sched.sv" >"$tree/formal/generated/rbn_read_sched_top_clamp.sv"

# The kit's model of the view-buffer macro, for macro_hold
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# read_slang takes a `celldefine module for a black box, so the copies lose that directive.
for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  sed '/^`celldefine/d; /^`endcelldefine/d' "$sram_models/$model.v" >"$tree/formal/generated/$model.v" || exit 1
done

# Bad inputs. Three are the survivors put into the design itself; the others
# break what a proof rests on.
extra=()
before=$(cat "$tree"/rtl/* "$tree"/formal/generated/* "$tree/formal/$name.sby" | md5sum)
case "$variant" in
  "") ;;
  capture-open)
    # survivor 7: the capture gate of macro a_odd held open
    sed -i 's/^      \.enable      (read_done\[m\] | rst),/      .enable      ((m == 1) | read_done[m] | rst),/' \
      "$tree/rtl/rbn_view_buffer.sv" ;;
  capture-missed)
    # the capture register of macro a_odd loads only in reset
    sed -i 's/^      \.enable      (read_done\[m\] | rst),/      .enable      ((m != 1) \& read_done[m] | rst),/' \
      "$tree/rtl/rbn_view_buffer.sv" ;;
  lane-reset)
    # survivor 94: lane 3 leaves reset with valid_h set
    sed -i '0,/^      valid_h <= 1'\''b0;/s//      valid_h <= (INDEX == 3);/' "$tree/rtl/rbn_lane.sv" ;;
  top-clamp)
    # survivor 109: column A's row-15 test loses channel 0
    sed -i 's/^  rbn_read_sched u_read_sched_a (/  rbn_read_sched_top_clamp u_read_sched_a (/' "$tree/rtl/kaweah_rbn.sv"
    extra+=(formal/generated/rbn_read_sched_top_clamp.sv) ;;
  spread-read)
    # a third-row read in every group, which lands on a word that is in use
    sed -i 's/^  assign row_spread = .*/  assign row_spread = 1'\''b1;/' \
      "$tree/formal/generated/rbn_read_sched_top_clamp.sv" ;;
  stage-open)
    # the third stage gate of lane 2 held open
    sed -i 's/^    \.enable      (valid_2 | rst),/    .enable      ((INDEX == 2) | valid_2 | rst),/' \
      "$tree/rtl/rbn_lane.sv" ;;
  sample-open)
    # the bp_sample gate held open
    sed -i 's/^    \.enable      (lane_valid | rst),/    .enable      (1'\''b1),/' "$tree/rtl/rbn_egress.sv" ;;
  gather-open)
    # the gate of the gather's second quarter held open
    sed -i 's/^      \.enable      (slot_valid | rst),/      .enable      ((k == 1) | slot_valid | rst),/' \
      "$tree/rtl/rbn_view_buffer.sv" ;;
  write-through)
    # the macro model's output also follows every write
    sed -i 's/if (REN_MUX==1'\''b1) begin/if (1'\''b1) begin/' \
      "$tree/formal/generated/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
  stale-cut)
    # the curvature cut under its former name, which no wire has
    sed -i 's/w:env\.dut\.plane_curve/w:env.dut.plane_step/' "$tree/formal/$name.sby" ;;
  *)
    echo "unknown variant $variant"
    exit 2 ;;
esac
if [ -n "$variant" ] && [ "$(cat "$tree"/rtl/* "$tree"/formal/generated/* "$tree/formal/$name.sby" | md5sum)" = "$before" ]; then
  echo "variant $variant changed nothing"
  exit 2
fi

# proof models, then the design's RTL as design.json lists it
{
  echo formal/models/sg13g2_slgcp_1.v
  echo formal/models/sram_hold.v
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$tree/design.json"
  echo formal/rbn_formal_rows.sv
  echo formal/rbn_formal_env.sv
  printf '%s\n' "${extra[@]}"
} | sed '/^$/d' >"$tree/formal/files.f"

# A bad input is run as a bounded search for a counterexample of the same
# properties, since a failed induction step alone is no counterexample. Its
# trace is replayed with yices, which takes seconds where z3 takes many minutes.
sby_file=formal/$name.sby
if [ -n "$variant" ]; then
  awk '
    /^\[/ { section = $0 }
    section == "[options]" && /^mode / { print "mode bmc"; next }
    section == "[options]" && /^depth / { next }
    section == "[options]" && /^aigsmt / { next }
    section == "[options]" && /^$/ && !done { print "depth 60\naigsmt yices"; done = 1 }
    section == "[engines]" && !/^\[/ { if (!engine) print "abc bmc3\n"; engine = 1; next }
    { print }
  ' "$tree/formal/$name.sby" >"$tree/formal/$name-bad.sby"
  sby_file=formal/$name-bad.sby
fi

cd "$tree"
sby -f -d ../sby "$sby_file" >../sby.log 2>&1
status=$?
grep -E 'summary:|DONE|ERROR:' ../sby.log
exit $status
