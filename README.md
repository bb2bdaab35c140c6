# Kaweah-RBN

Kaweah-RBN is the tilted-plane rebinner of a helical baggage-screening CT
scanner, built as one flat block on IHP SG13G2 at 120 MHz. It takes one
256-channel quarter of a 16-row detector as fan-beam words from the view-fetch
unit on its west edge, interpolates each word onto parallel-beam geometry,
holds the rebinned view in four 512x64 SRAMs, and reads it back along 32
tilted planes with four lanes, so that the backprojector on its east edge gets
8,192 plane samples per view. A ring of per-view plane parameters in two
256x64 SRAMs is refilled by packets in the input stream.

![Routed design, run route-4](runs/route-4.png)

The picture is the routed database of run route-4: the four view-buffer
macros around the central channel, the ring macros at the north and south
edges with their words in the 80 um street between the columns, the input
logic on the west and the lanes on the east.

## Targets and results

The design is **not signed off**. Run route-4 is `make signoff` from a clean
checkout of commit `0b5e519`: synthesis, the flow to GDS and the hand-off
views, the whole `signoff run` in both modes at every corner, and the own
checks (runs/route-4.rst). Sign-off passed every check except slack,
electrical, antenna and rtl, which stand in `signoff/pending` with their
figures; `runs/signoff.csv` holds the run's recorded figures.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, `clk` at the slow corner 1.08 V 125 C | 8.333 ns, 250 ps uncertainty, 5% derate, slack >= 0 | -0.46 ns on one endpoint (`u_read_sched_a.z` to `u_view_buffer.group_up[1]`); every other endpoint met | route-4 |
| Row-position loop, one cycle, no exception | slack >= 0 | met at sign-off; +0.36 to +0.95 ns at the four macros without the 5% derate, no delay cell on it | route-4 |
| Hold, every corner, 50 ps uncertainty | slack >= 0 | met in both modes at every corner | route-4 |
| Shift mode, 40 ns | slack >= 0 | met | route-4 |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | slew and fanout met; 2 pins over capacitance (348.7 fF of 300 on a placement buffer, 66.3 fF of 64 on a macro output) | route-4 |
| Clock slew at typical | 150 ps | met | route-4 |
| Throughput | 4,096 cycles per view | 4,096 | bench, `+test=sustained_workload` |
| Latency, last word in to first sample out | fixed, at most 19 cycles | 16 in every run, spread 0 | bench, all twelve runs |
| Size | about 31,000 cells | 27,412 by the size check, 28,625 synthesized with buffers (LANES = 4) | route-4 |
| Outline | 1.6:1 at 54% start utilization | 1.6002:1, 53.99%, die 1,941.60 x 1,213.38 um | `make measure-targets`, route-4 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-floorplan`, routing check |
| Grid layers | Metal5 and TopMetal1 | Metal5 and TopMetal1 | `make check-floorplan` |
| Static IR drop | 36 mV (3%) per rail | 1.19 mV (0.10%) on VDD, 0.91 mV (0.08%) on VSS, at 29.95 mW (typical corner, fed over all 25 TopMetal1 pin shapes of each rail) | route-4 |
| DRC, LVS | no marker, no mismatch | DRC passes (862 rules, 0 markers, without the density rules, which the configuration does not ask for); LVS passes | route-4 |
| Antennas | no violation | 2 nets, worst ratio 527.4 of 200 | route-4 |
| Scan | full scan, eight chains | 3,099 flops in 8 chains of 387 and 388, shift simulated through every chain | `make scan-shift` |
| Coverage | 90% of lines and branches | 100% of lines and branches, with the convex saturation excluded | route-4 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 caught by the bench; each of the three survivors fails a proof (`make formal-bad`, below) | `signoff run --only design,bench,coverage,mutants` on commit `14fd14d` |
| Gate-level bench | every run on both netlists | passes | route-4 |

## RTL freeze

The RTL has been frozen since commit `a7a3567`. At 54% start utilization its
synthesized netlist (407,222 um2 of cells and 786,771 um2 of macros) gives a
core of 1,881.12 x 1,175.58 um (2,211,407 um2) in a die of 1,941.60 x
1,213.38 um (2,355,899 um2), measured by `make measure-targets` on the
floorplan of run route-4. These are the outline figures for the targets.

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
| `make cts route gds views` | clock tree, routing, GDS, and the hand-off views (LEF, netlist, SDC, SPEF and Liberty for the slow and fast corners) in `build/pnr/views` |
| `make eco` | the ECO stage on the routed database, kept out of the chain (below) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/kaweah_rbn.toml` and the project's own checks |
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

- Setup misses by 0.46 ns on one endpoint, `u_read_sched_a.z[3][22]` to
  `u_view_buffer.group_up[1]` (the row-above flags of the held group). Two
  small gates on it drive 82 fF and 109 fF of routed wire. The route stage's
  repair on global-route wires saw this path as met, and the extraction is
  about 0.5 ns slower there (runs/route-4.rst).
- Two nets are over the antenna ratio (527.4 and 316.2 of 200) and two pins
  over their capacitance limit (348.7 fF of 300, 66.3 fF of 64), after the
  route stage's antenna passes and repair.
- The rtl check reports 68 registers: synthesis merged registers that always
  hold equal values (the sign copies of `plane_d`, `plane_z` and `step`, and
  wedge row bits), so 60 have no partner, and by our reading the 8 reported
  as different read such registers. Equiv and gatesim pass. Not proved, so
  open. Keeping the copies apart in synthesis is the next step.
- The ECO stage (`make eco`) repairs on an extraction of the routed wires
  but must route the whole design again, since the detailed router stops on
  the first route's pin patches when it is given a routed database
  (DRT-1010). On route-2 it moved setup only from -0.73 to -0.62 ns by its
  own extraction (runs/eco-2.rst), so it stays out of the chain, and the GDS
  and views come from the route stage.
- `signoff/pending` lists every open check with its figure.
- Mutant survivors. The mutant check runs only the bench, and the bench
  sees only the ports (the design check fails a bench that reaches inside the
  design), so signoff still counts three survivors. Each breaks the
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
- The kit ships the SRAMs' fast view at -55 C only; it stands in for the
  fast corner at -40 C.
- IR drop is measured with every TopMetal1 supply pin as a source, not with
  the chip's bump positions, which the block does not know.
- The scan chains have no lockup latches and ignore clock-gate domains; the
  shift simulation runs on the routed netlist with an ideal clock.
