#!/usr/bin/env bash
# Four-state RTL simulation: no control output may be unknown once reset has acted

set -u -o pipefail

skip_reset=0
rtl_edit=""
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --skip-reset) skip_reset=1 ;;
    --rtl-edit) rtl_edit="${2:-}"; shift ;;
    --design) design="${2:-}"; shift ;;
    *) echo "four_state: unknown option $1"; echo "FOUR-STATE FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "four_state: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
bench=tests/four_state/four_state_tb.sv
for file in "${models[@]}" "${cell_models[@]}" "$bench" "$design"; do
  [ -f "$file" ] || fail "missing $file"
done

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#rtl[@]} -gt 0 ] && [ -n "${rtl[0]}" ] || fail "cannot read the RTL list from $design"

# Build folder per case
if [ -n "$rtl_edit" ]; then
  work="build/checks/four_state/$(basename "$rtl_edit" .sed)"
elif [ "$skip_reset" = 1 ]; then
  work=build/checks/four_state/skip_reset
elif [ "$design" != design.json ]; then
  work="build/checks/four_state/$(basename "$(dirname "$design")")"
else
  work=build/checks/four_state/main
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Broken RTL copy
# The case file's first line names the RTL file (as '# rtl/NAME.sv') and the
# rest is a sed script. Only the copy under build/checks is edited.
if [ -n "$rtl_edit" ]; then
  [ -f "$rtl_edit" ] || fail "missing $rtl_edit"
  target=$(sed -n '1s/^# *//p' "$rtl_edit")
  [ -f "$target" ] || fail "$rtl_edit names no RTL file ($target)"
  copy="$work/$(basename "$target")"
  sed -f "$rtl_edit" "$target" >"$copy" || fail "sed failed on $target"
  cmp -s "$target" "$copy" && fail "$rtl_edit changes nothing in $target"
  echo "four_state: $target edited by $rtl_edit into $copy"
  for index in "${!rtl[@]}"; do
    [ "${rtl[$index]}" = "$target" ] && rtl[$index]="$copy"
  done
fi

# Compile
# The cell models are libraries, so only the clock gate and its latch are
# elaborated. Icarus prints 'sorry' lines for specify paths and for constant
# selects in always_comb; both are logged and leave the simulation exact.
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/four_state.vvp" -s four_state_tb \
  "${models[@]}" -l "${cell_models[0]}" -l "${cell_models[1]}" "${rtl[@]}" "$bench" \
  >"$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "iverilog failed (status $status), see $work/compile.log"; }
echo "four_state: compiled, $(grep -c 'sorry:' "$work/compile.log") 'sorry' notes in $work/compile.log"

# Runs
if [ "$skip_reset" = 1 ]; then
  runs=("skip_reset +skip_reset")
else
  runs=("reset_3 +reset_cycles=3" "reset_24 +reset_cycles=24")
fi

failed=0
for run in "${runs[@]}"; do
  read -r label args <<<"$run"
  log="$work/$label.log"
  timeout 600 vvp -n "$work/four_state.vvp" +label=$label $args >"$log" 2>&1
  status=$?
  grep '^four_state:' "$log"
  verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$verdict" != "FOUR-STATE PASS $label" ]; then
    echo "four_state: $label failed (vvp status $status, ${verdict:-no verdict}), see $log"
    failed=$((failed + 1))
  fi
done

echo "four_state: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed in $(($(date +%s) - start)) s"
if [ $failed -gt 0 ]; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
