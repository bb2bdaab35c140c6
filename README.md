# Kaweah-RBN

Kaweah-RBN is the tilted-plane rebinner of a helical baggage-screening CT
scanner, built as one flat block on IHP SG13G2 at 120 MHz. It takes one
256-channel quarter of a 16-row detector as fan-beam words from the view-fetch
unit on its west edge, interpolates each word onto parallel-beam geometry,
holds the rebinned view in four 512x64 SRAMs, and reads it back along 32
tilted planes with four lanes, so that the backprojector on its east edge gets
8,192 plane samples per view. A ring of per-view plane parameters in two
256x64 SRAMs is refilled by packets in the input stream.

![Placed design, run place-6](runs/place-6.png)

The picture is the placed database of run place-6: the four view-buffer
macros around the central channel, the ring macros at the north and south
edges, the input logic on the west and the lanes on the east.

## Targets and results

The design is **not signed off**. The first whole run of `signoff` (run
route-1, runs/route-1.rst) on the routed database of commit `b00e5ea` passed
24 checks, DRC and LVS among them, and failed slack, electrical, clocks,
antenna and rtl; those stand in `signoff/pending` with their figures, and
`runs/signoff.csv` holds the run's recorded figures. Placement figures are from run
place-6 at commit `46eb785` (runs/loop-timing.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, `clk` at the slow corner 1.08 V 125 C | 8.333 ns, 250 ps uncertainty, 5% derate, slack >= 0 | -3.33 ns routed (ring macro read into the ring's entry registers, 120 endpoints); -0.23 ns placed | route-1, place-6 |
| Row-position loop, one cycle, no exception | slack >= 0 | +0.15 ns routed (worst of the four macros), no delay cell on it | route-1 |
| Hold, every corner, 50 ps uncertainty | slack >= 0 | -0.22 ns slow, -0.16 ns typical, -0.14 ns fast (ring staging registers into the ring macros' `A_DIN`) | route-1 |
| Shift mode, 40 ns | slack >= 0 | setup met; hold as in functional mode | route-1 |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | 177 pins over slew, 105 over capacitance at slow, all on ring nets | route-1 |
| Clock slew at typical | 150 ps | 534.5 ps on lane 0's gated leaves, 77 pins | route-1 |
| Throughput | 4,096 cycles per view | 4,096 | bench, `+test=sustained_workload` |
| Latency, last word in to first sample out | fixed, at most 19 cycles | 16 in every run, spread 0 | bench, all twelve runs |
| Size | about 31,000 cells | 28,265 synthesized (LANES = 4) | `signoff --only size` |
| Outline | 1.6:1 at 54% start utilization | 1.6002:1, 53.85%, die 1,941.60 x 1,213.38 um | `make measure-targets`, place-6 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-floorplan`, routing check |
| Grid layers | Metal5 and TopMetal1 | Metal5 and TopMetal1 | `make check-floorplan` |
| Static IR drop | 36 mV (3%) per rail | 1.15 mV on VDD, 1.48 mV on VSS, at 31.9 mW (typical corner, fed over all 25 TopMetal1 pin shapes of each rail) | route-1 |
| DRC, LVS | no marker, no mismatch | both pass (DRC without the density rules, which the configuration does not ask for) | route-1 |
| Antennas | no violation | 13 nets, worst ratio 243.9 of 200 | route-1 |
| Scan | full scan, eight chains | 3,047 flops in 8 chains of 380 and 381, shift simulated through every chain | `make scan-shift` |
| Coverage | 90% of lines and branches | passes, with the convex saturation excluded | route-1 |
| Mutants | 26 of 30 and 14 of 20 | passes, four survivors (below) | route-1 |
| Gate-level bench | every run on both netlists | passes | route-1 |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (also `make ci`): lock, model tests, four-state reset simulation, bench with coverage and mutants, synthesis, flow through placement, the early sign-off run, the floorplan and scan checks, the scan shift simulation |
| `make synth` | Yosys synthesis to `build/synth/kaweah_rbn.v` |
| `make place` | floorplan, scan replacement, power grid, placement, scan stitching |
| `make cts route gds views` | clock tree, routing, GDS, and the hand-off views (LEF, netlist, SDC, SPEF and Liberty for the slow and fast corners) in `build/pnr/views` |
| `make eco` | the ECO stage on the routed database (not yet in the chain) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/kaweah_rbn.toml` and the project's own checks |
| `make bench` | the bench through `signoff --only design,bench` |
| `make model-test` | the reference model's unit tests |
| `make own-checks own-checks-bad` | the own checks, and each check on its bad input |

`build/` holds every result and can be a link to a cache folder.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kaweah_rbn` |
| `tb/`, `tests/cases/` | self-checking testbench and its cases, made by `tests/cases/gen_cases.py` from the model |
| `model/` | bit-exact reference model in Python and its unit tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `Makefile` and `flow/pnr.mk` |
| `scripts/` | own checks: floorplan and scan targets, four-state simulation, scan shift, outline measurement |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Open items

- Routed timing: setup misses by 3.33 ns on the ring's prefetch read and
  hold by 0.22 ns on the ring's staging registers, with the slew and
  capacitance misses on the same nets; runs/route-1.rst gives the cause. The
  ECO stage (`flow/eco.tcl`) that should repair them has not yet produced a
  routed database, so the GDS and views come from the route (`6_route.odb`).
- The rtl check cannot pair the per-scan registers, which Yosys inferred as a
  memory; equiv and gatesim pass. Not proved, so open.
- `signoff/pending` lists every open check with its figure.
- RTL freeze is not declared yet, since the routed runs may still call for RTL
  changes. The outline that 54% gives on the current netlist is a core of
  1,881.12 x 1,175.58 um in a die of 1,941.60 x 1,213.38 um.
- Mutant survivors: a capture register's clock-gate enable held at 1 (the
  macro's output holds between reads, so the register reloads the same word),
  the same gate's enable term `read_done[3] | rst` held at 1, lane 3's
  `valid_h` reset value inverted (it only opens lane 3's clock gate during
  reset), and `row_next[0] == TOP_ROW` held at 0 in column A (the extra read
  then repeats row 14 of the even bank into a register whose word is not
  used). By our reading of the RTL none of them can change an output; this
  is reasoning, not a proof.
- The kit ships the SRAMs' fast view at -55 C only; it stands in for the
  fast corner at -40 C.
- The scan chains have no lockup latches and ignore clock-gate domains; the
  shift simulation passes on the placed netlist with an ideal clock only.
