#!/usr/bin/env bash
# Scan shift simulation of the layout netlist through every chain

set -u -o pipefail

database=build/pnr/4_place.odb
chains=build/pnr/scan_chains.txt
chains_edit=""
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database="${2:-}"; shift ;;
    --chains) chains="${2:-}"; shift ;;
    --chains-edit) chains_edit="${2:-}"; shift ;;
    *) echo "scan_shift: unknown option $1"; echo "SCAN-SHIFT FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "scan_shift: $*"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$database" ] || fail "missing database $database"
[ -f "$chains" ] || fail "missing chain list $chains"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
libraries=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=tests/scan_shift/scan_shift_tb.sv
for file in "${libraries[@]}" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ -n "$chains_edit" ]; then
  work="build/checks/scan_shift/$(basename "$chains_edit" .awk)"
else
  work=build/checks/scan_shift/main
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
start=$(date +%s)

# Chain list
if [ -n "$chains_edit" ]; then
  [ -f "$chains_edit" ] || fail "missing $chains_edit"
  awk -f "$chains_edit" "$chains" >"$work/scan_chains.txt" || fail "awk failed on $chains"
  cmp -s "$chains" "$work/scan_chains.txt" && fail "$chains_edit changes nothing in $chains"
  echo "scan_shift: $chains edited by $chains_edit"
  chains="$work/scan_chains.txt"
fi

# Each line is 'chain position instance'. Positions must run from 0 without
# a gap, and there must be exactly eight chains, numbered 0 to 7.
lengths=$(python3 - "$chains" 2>&1 <<'EOF'
import sys
positions = {}
for number, line in enumerate(open(sys.argv[1]), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"line {number} is not 'chain position instance': {line.strip()}")
    positions.setdefault(int(fields[0]), []).append(int(fields[1]))
if sorted(positions) != list(range(8)):
    sys.exit(f"{len(positions)} chains ({sorted(positions)}), expected 0 to 7")
for chain, seen in sorted(positions.items()):
    if sorted(seen) != list(range(len(seen))):
        sys.exit(f"chain {chain} has positions that do not run from 0 without a gap")
print(" ".join(str(len(positions[chain])) for chain in range(8)))
EOF
) || fail "bad chain list $chains: $lengths"
echo "scan_shift: chain lengths from $chains: $lengths"

# Netlist from the database
cat >"$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist.v
EOF
openroad -exit -no_init -no_splash -threads 4 "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
  || { tail -20 "$work/write_netlist.log"; fail "openroad could not write the netlist of $database"; }
[ -s "$work/netlist.v" ] || fail "openroad wrote no netlist, see $work/write_netlist.log"

# Clock-to-Q delay
# The kit's flop models switch Q in the same time step as the clock, and a
# gated or buffered clock edge comes a delta later, so a flop behind a clock
# gate or a tree would take the bit that its neighbour has just loaded. Each
# scan flop's Q therefore drives its net through a 100 ps delay.
python3 - "$work/netlist.v" "$work/netlist_delayed.v" <<'EOF' || fail "cannot add the Q delay to the netlist"
import re, sys
text = open(sys.argv[1]).read()
instance = re.compile(r"(\n\s*sg13g2_sdf\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.S)
delays = []

def delay_q(match):
    if re.search(r"sg13g2_sdf\w+\s+spare_", match.group(1)):
        return match.group(0)
    body, count = re.subn(r"\.Q\(([^()]*)\)", lambda pin: record(pin.group(1)), match.group(2))
    if count != 1:
        sys.exit(f"a scan flop with {count} Q pins: {match.group(0)[:120]}")
    return match.group(1) + body + match.group(3)

def record(net):
    name = f"scan_q_{len(delays)}"
    delays.append((name, net.strip()))
    return f".Q({name})"

first_cell = re.search(r"\n\s*(sg13g2_|RM_IHPSG13_)", text)
if not first_cell:
    sys.exit("no cell in the netlist")
head, cells = text[:first_cell.start()], text[first_cell.start():]
cells = instance.sub(delay_q, cells)
if not delays:
    sys.exit("no scan flop in the netlist")
wires = "".join(f"\n wire {name};" for name, net in delays)
assigns = "".join(f" assign #0.1 {net} = {name};\n" for name, net in delays)
text = head + wires + cells.replace("\nendmodule", "\n" + assigns + "endmodule", 1)
open(sys.argv[2], "w").write("`timescale 1ns / 1ps\n" + text)
print(f"scan_shift: {len(delays)} scan flops given a Q delay")
spares = re.findall(r"\n\s*sg13g2_sdf\w+\s+(spare_\w+)\s*\(", cells)
print(f"scan_shift: {len(spares)} spare flops outside the chains, not shifted")
EOF

# Compile and run
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb \
  $(printf -- '-l %s ' "${libraries[@]}") "$work/netlist_delayed.v" "$bench" \
  >"$work/compile.log" 2>&1 || { grep -v 'sorry:' "$work/compile.log" | tail -20; fail "iverilog failed, see $work/compile.log"; }

plusargs=()
chain=0
for length in $lengths; do
  plusargs+=("+length$chain=$length")
  chain=$((chain + 1))
done
timeout 1200 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" >"$work/scan_shift.log" 2>&1
status=$?
grep '^scan_shift:' "$work/scan_shift.log"
verdict=$(grep -E '^SCAN-SHIFT (PASS|FAIL)$' "$work/scan_shift.log" | tail -1)
echo "scan_shift: $database, $(($(date +%s) - start)) s"
if [ $status -ne 0 ] || [ "$verdict" != "SCAN-SHIFT PASS" ]; then
  fail "simulation failed (vvp status $status, ${verdict:-no verdict}), see $work/scan_shift.log"
fi
echo "SCAN-SHIFT PASS"
