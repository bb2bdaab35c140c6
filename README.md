# Kaweah-RBN

Kaweah-RBN is the tilted-plane rebinner of a helical baggage-screening CT
scanner, built as one flat block on IHP SG13G2 at 120 MHz. It takes one
256-channel quarter of a 16-row detector as fan-beam words from the view-fetch
unit on its west edge, interpolates each word onto parallel-beam geometry,
holds the rebinned view in four 512x64 SRAMs, and reads it back along 32
tilted planes with four lanes, so that the backprojector on its east edge gets
8,192 plane samples per view. A ring of per-view plane parameters in two
256x64 SRAMs is refilled by packets in the input stream.

![Final layout, run route-7](runs/route-7.png)

The picture is the final database of run route-7: the four view-buffer
macros around the central channel, the ring macros at the north and south
edges with their words in the 80 um street between the columns, the input
logic on the west and the lanes on the east.

## Targets and results

The design is **signed off**. Run route-7 is `make signoff` from a clean
checkout of commit `9bb3b2a`, release 1.0: synthesis, the layout stages to
the ECO stage's database, the GDS and the hand-off views, the whole `signoff
run` in both modes at every corner, and the own checks. It gave `SIGNOFF
PASS` (28 checks passed; lock, frozen, rebuilt, levels, faults and record
not applicable) and every own check passed and failed on its bad input
(runs/route-7.rst). `signoff/pending` is empty. `runs/signoff.csv` holds the
run's recorded figures.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, `clk` at the slow corner 1.08 V 125 C | 8.333 ns, 250 ps uncertainty, 5% derate, slack >= 0 | +0.155 ns, every endpoint met in both modes | route-7 |
| Row-position loop, one cycle, no exception | slack >= 0 | met at sign-off; +0.48 to +0.69 ns at the four macros with the kit's Liberty and without the derate, no delay cell on it (`make loop-slack`) | route-7 |
| Hold, every corner, 50 ps uncertainty | slack >= 0 | +0.047 ns, met in both modes at every corner | route-7 |
| Shift mode, 40 ns | slack >= 0 | met | route-7 |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met at every corner in both modes | route-7 |
| Clock slew at typical | 150 ps | met | route-7 |
| Throughput | 4,096 cycles per view | 4,096 | bench, `+test=sustained_workload` |
| Latency, last word in to first sample out | fixed, at most 19 cycles | 16 in every run, spread 0 | bench, all twelve runs |
| Size | about 31,000 cells | 28,296 synthesized with buffers, 27,105 by the size check (LANES = 4) | route-7 |
| Outline | 1.6:1 at 54% start utilization, fixed at RTL freeze | die 1,941.60 x 1,213.38 um (2,355,899 um2), core 1,881.12 x 1,175.58 um, 1.6002:1, 53.84% | `make measure-targets`, route-7 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-floorplan`, routing check |
| Grid layers | Metal5 and TopMetal1 | Metal5 and TopMetal1 | `make check-floorplan` |
| Static IR drop | 36 mV (3%) per rail | 1.06 mV (0.09%) on VDD, 1.07 mV (0.09%) on VSS, at 29.71 mW (typical corner, fed over all 25 TopMetal1 pin shapes of each rail) | route-7 |
| DRC, LVS | no marker, no mismatch | DRC passes (without the density rules, which the configuration does not ask for); LVS passes | route-7 |
| Antennas | no violation | none | route-7 |
| rtl and equivalence | every register shown equal | both pass; in rtl 362 of 11,058 compare points rest on 20,000 random cycles | route-7 |
| Scan | full scan, eight chains | 3,083 flops in 8 chains of 385 and 386, shift simulated through every chain | `make scan-shift`, route-7 |
| Coverage | 90% of lines and branches | 100% of lines and branches, with the convex saturation excluded | route-7 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 caught by the bench; each of the three survivors fails a proof (`make formal-bad`, below) | route-7 |
| Gate-level bench | every run on both netlists | passes | route-7 |

The plan estimated about 31,000 cells. Trial synthesis of the complete RTL
gave 24,834 cells with four lanes and 20,215 with two (runs/synthesis-size.rst),
so the design uses four lanes, the top of the accepted range and the nearer
to the estimate. Tighter ABC targets and the two-cycle lane product brought
the four-lane netlist to about 28,300 cells, still under the estimate.

## RTL freeze

The RTL was frozen at commit `a7a3567` and changed once since, in `ccd2d92`,
because sign-off's rtl check could not pair registers that always held equal
values: the curvature and plane spacing are now held at the width that the
ring gives them and sign-extended after the register, and the wedge's tag
stages are packed arrays. Ports, latency and outputs are unchanged. The
outline is fixed at the frozen netlist's figures (doc/spec.rst, Die size).

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys (with
`read_slang`), SymbiYosys with ABC, z3 and Yices for the proofs, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (also `make ci`): lock, model tests, four-state reset simulation, bench with coverage and mutants, the proofs, synthesis, flow through placement, the early sign-off run, the floorplan and scan checks, the scan shift simulation |
| `make synth` | Yosys synthesis to `build/synth/kaweah_rbn.v` |
| `make place` | floorplan, scan replacement, power grid, placement, scan stitching |
| `make cts route eco gds` | clock tree, routing, the ECO stage on an extraction of the routed database, and the GDS of the ECO stage's database |
| `make views` | the hand-off views in `build/pnr/views`: GDS with the kit's fill, LEF with antenna figures, netlists with and without physical cells, SDC of each mode, SPEF and Liberty for the slow and fast corners, each checked; doc/integration.rst |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/kaweah_rbn.toml` with the views written alongside, and the project's own checks |
| `make loop-slack` | the row-position loop's slack at each macro on sign-off's database |
| `make bench` | the bench through `signoff --only design,bench` |
| `make model-test` | the reference model's unit tests |
| `make formal` | the proofs in `formal/` (SymbiYosys), each in `build/formal/NAME`; an undecided proof fails |
| `make formal-bad` | each proof on a copy of the RTL or of a model that is changed to break it |
| `make own-checks own-checks-bad` | the own checks, and each check on its bad input (the proofs included) |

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
| `formal/` | proofs of the clock-gate and read tables and of the mutant check's survivors, their harnesses and proof models |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Open items

- Mutant survivors. The mutant check runs only the bench, and the bench
  sees only the ports (the design check fails a bench that reaches inside the
  design), so signoff still counts three survivors (numbered 7, 94 and 109 in route-4's draw and 8, 94 and 108 in route-7's). Each breaks the
  specification's gate or read table, and a proof in `formal/` fails on it
  (`make formal-bad`).

  | Survivor | What changes | Proof that fails on it | Proof of what it cannot change |
  |---|---|---|---|
  | 7, capture gate of `u_sram_a_odd` held open | the gate opens in every cycle | `gate_rules` | `capture_gate`: the register already holds the macro's word whenever its gate is closed, so it never differs |
  | 94, lane 3's `valid_h` set by reset | lane 3's gate opens for three cycles after each reset, and its datapath and valid bits move; by our reading, `bp_sample[63:48]` can then differ while `bp_valid` is low, where the interface gives it no meaning | `gate_rules` | none, since registers differ. By our reading of the RTL no sample that `bp_valid` marks changes; a proof of this did not finish within 15 minutes and is not kept |
  | 109, channel 0 lost from column A's row-15 test | a third read in cycle B of a group at rows 14 and 15 | `read_rules` | `third_read` with `macro_hold`: the read repeats cycle A's address with no write between, and the capture register already holds that word |

  The proofs run on the whole block from a reset of the specification's
  minimum length, with the macros reduced to an output register that holds
  between reads (`macro_hold` shows the kit's 512x64 model does so, and the 256x64 model
  uses the same core) and the word
  counter of `rbn_config` cut, so that a view can end after any number of
  words, which only adds behaviour. `read_rules`
  and `third_read` cut the plane sequencer's outputs and assume three rules of
  the specification that are derived, not proved: two cycles per group, the
  bounds (rows of a group within one row) and the ping-pong timing (no write
  to a pair while its view is read). Every proof runs with `LANES` = 4.
- The views' GDS carries the kit's fill, but DRC and LVS ran on the GDS
  without it, and the density rules were not checked. After fill, every
  signal layer and Activ stays under the kit's 35% global minimum
  (doc/integration.rst).
- The kit ships the SRAMs' fast view at -55 C only; it stands in for the
  fast corner at -40 C.
- IR drop is measured with every TopMetal1 supply pin as a source, not with
  the chip's bump positions, which the block does not know.
- The scan chains have no lockup latches and ignore clock-gate domains; the
  shift simulation runs on the routed netlist with an ideal clock.
- The flow times with the kit's Liberty (cell library revision 0.1.4) and
  sign-off with the flow platform's copies (revision 0.1.3), which read about
  0.2 ns faster on long paths (runs/rc-correlation.rst).
