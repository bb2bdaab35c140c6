# Kaweah-RBN

Kaweah-RBN is the tilted-plane rebinner of a helical baggage-screening CT
scanner, built as one flat block on IHP SG13G2 at 120 MHz. It takes one
256-channel quarter of a 16-row detector as fan-beam words from the view-fetch
unit on its west edge, interpolates each word onto parallel-beam geometry,
holds the rebinned view in four 512x64 SRAMs, and reads it back along 32
tilted planes with four lanes, so that the backprojector on its east edge gets
8,192 plane samples per view. A ring of per-view plane parameters in two
256x64 SRAMs is refilled by packets in the input stream.

![Final layout, run route-9](runs/route-9.png)

The picture is the final database of run route-9: the four view-buffer
macros around the central channel, the ring macros at the north and south
edges with their words in the 80 um street between the columns, the input
logic on the west and the lanes on the east.

## Targets and results

The design is **signed off** against the kit's own cell library. Run
route-9 is `make signoff` from a clean checkout of commit `9767fe9`, release
1.1: synthesis, the layout stages to the ECO stage's database, the GDS and
the hand-off views, the whole `signoff run` in both modes at every corner,
and the own checks. Sign-off read the kit's standard-cell and SRAM Liberty at
every corner, the same files that synthesis and the layout read. It gave
`SIGNOFF PASS` (28 checks passed; lock, frozen, rebuilt, levels, faults and
record not applicable), and every own check passed and failed on its bad
input (runs/route-9.rst). `signoff run --release` on the same checkout gave
`SIGNOFF PASS` (runs/release-1.1.rst). `signoff/pending` is empty.
`runs/signoff.csv` holds the run's recorded figures. Release 1.0 was commit
`9bb3b2a`, run route-7 (runs/route-7.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Setup, `clk` at the slow corner 1.08 V 125 C | 8.333 ns, 250 ps uncertainty, 5% derate, slack >= 0 | +0.049 ns, every endpoint met in both modes | route-9 |
| Row-position loop, one cycle, no exception | slack >= 0 | met at sign-off; +0.51 to +0.62 ns at the four macros with the 5% derate, no delay cell on it (`make loop-slack`) | route-9 |
| Hold, every corner, 50 ps uncertainty | slack >= 0 | +0.032 ns (fast corner, register into a view-buffer macro), met in both modes at every corner | route-9 |
| Shift mode, 40 ns | slack >= 0 | met | route-9 |
| Slew, capacitance, fanout | Liberty's limits, fanout 8 | met at every corner in both modes | route-9 |
| Clock slew at typical | 150 ps | 81 ps | route-9 |
| Throughput | 4,096 cycles per view | 4,096 | bench, `+test=sustained_workload` |
| Latency, last word in to first sample out | fixed, at most 19 cycles | 16 in every run, spread 0 | bench, all twelve runs |
| Size | about 31,000 cells | 28,296 synthesized with buffers, 27,105 by the size check (LANES = 4) | route-9 |
| Outline | 1.6:1 at 54% start utilization, fixed at RTL freeze | die 1,941.60 x 1,213.38 um (2,355,899 um2), core 1,881.12 x 1,175.58 um, 1.6002:1, 53.84% | `make measure-targets`, route-9 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `make check-floorplan`, routing check |
| Grid layers | Metal5 and TopMetal1 | Metal5 and TopMetal1 | `make check-floorplan` |
| Static IR drop | 36 mV (3%) per rail | 1.10 mV (0.09%) on VDD, 1.07 mV (0.09%) on VSS, at 30.29 mW (typical corner, fed over all 25 TopMetal1 pin shapes of each rail) | route-9 |
| DRC, LVS | no marker, no mismatch | DRC passes (without the density rules, which are the chip's, see doc/integration.rst); LVS passes; the hand-off GDS is this GDS | route-9 |
| Antennas | no violation | none | route-9 |
| rtl and equivalence | every register shown equal | both pass; in rtl 363 of 11,058 compare points rest on 20,000 random cycles | route-9 |
| Scan | full scan, eight chains | 3,083 flops in 8 chains of 385 and 386, shift simulated through every chain | `make scan-shift`, route-9 |
| Coverage | 90% of lines and branches | 100% of lines and branches, with the convex saturation excluded | route-9 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 caught by the bench; each of the three survivors fails a proof (`make formal-bad`, below) | route-9 |
| Gate-level bench | every run on both netlists | passes | route-9 |

### Changes from release 1.0

| Change | Why | Effect (route-9 against route-7) |
|---|---|---|
| Sign-off reads the kit's cell Liberty (revision 0.1.4) and the kit's SRAM views at every corner (`signoff/kaweah_rbn.toml`) | the chip is timed with the kit's library and with the block's models, which come from it; release 1.0 was signed off with the flow platform's copy (0.1.3), about 0.2 ns faster on long paths | route-7's own database reads -0.064 ns with the kit's library (runs/route-8.rst) |
| Registers that the tree builder left on branch nets get a leaf buffer (`flow/cts.tcl`) | twelve registers were clocked up to 0.35 ns early, the worst endpoint among them | sign-off's clock skew over all registers 0.475 to 0.323 ns at slow |
| The wedge's 36 channel-product registers are clocked one buffer after their leaf | the products are a 12 by 17 bit multiply in one cycle, and the stage after them had 0.42 ns to spare | about 0.13 ns moved to the product stage |
| The views hand over `8_final.gds` itself, without fill | DRC and LVS judged that file; fill is the chip's, and the block cannot meet the density rules on its own area (doc/integration.rst, GDS and fill) | `make views` checks the identity by SHA-256; the trial fill moved to `make density-trial` |

A region for the wedge at the west end of the channel was tried and taken
out again, because the placer keeps other cells out of a region and the
configuration and read-scheduler logic lost more than the wedge gained
(runs/route-8.rst).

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
outline is fixed at the frozen netlist's figures (doc/spec.rst, Die size). Release 1.1 changes
neither the RTL nor the testbench.

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys (with
`read_slang`), SymbiYosys with ABC, z3 and Yices for the proofs, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (also `make ci`): lock, model tests, four-state reset simulation, bench with coverage and mutants, the proofs, synthesis, flow through placement, the early sign-off run, the floorplan and scan checks, the scan shift simulation, and on the ECO level the patched model tests and bench, its synthesis and its early sign-off run |
| `make synth` | Yosys synthesis to `build/synth/kaweah_rbn.v` |
| `make place` | floorplan, scan replacement, power grid, spare cells, placement, scan stitching |
| `make cts route eco gds` | clock tree, routing, the timing ECO stage on an extraction of the routed database, and the GDS of that stage's database, the base level's final one |
| `make views` | the hand-off views in `build/pnr/views`, from the ECO level's database: its signed-off GDS without fill, LEF with antenna figures, netlists with and without physical cells, SDC of each mode, SPEF and Liberty for the slow and fast corners, each checked; doc/integration.rst |
| `make integration-figures` | the tables of doc/integration.rst from the views, including `make density-trial`, the layer densities after a trial fill by the kit's fill procedures (half an hour on one thread) |
| `make eco1-src eco1-model-test` | the ECO level's sources: `eco/padding.patch` applied to a copy in `build/eco1/src`, and the patched model's unit tests |
| `make eco1-bench` | the patched bench through `signoff --only design,bench` on `signoff/kaweah_rbn_eco1.toml` |
| `make eco1 eco1-gds eco1-synth` | the metal-only ECO stage on the base's final database (`flow/eco1.tcl`), its GDS, and the synthesis of the patched RTL that `equiv` compares with |
| `make signoff` | everything from a clean checkout: the base to GDS, then `signoff run` on the base and, side by side, the ECO stage and `signoff run` on the ECO level with the views written from its database, and the project's own checks on both levels |
| `make eco1-checks` | the own checks on the ECO level: four-state reset on the patched RTL, scan shift, outline and floorplan on its database, loop slack |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `Makefile` and `flow/pnr.mk`; `flow/spares.tcl` places the spare cells and `flow/eco1.tcl` is the metal-only ECO |
| `eco/` | the ECO level's change as a patch to the frozen sources, and its make rules |
| `scripts/` | own checks: floorplan and scan targets, four-state simulation, scan shift, outline measurement |
| `formal/` | proofs of the clock-gate and read tables and of the mutant check's survivors, their harnesses and proof models |
| `signoff/` | sign-off configuration of each level (`kaweah_rbn.toml`, `kaweah_rbn_eco1.toml`, their shared part `kaweah_rbn.common.toml`), the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Open items

- Mutant survivors. The mutant check runs only the bench, and the bench
  sees only the ports (the design check fails a bench that reaches inside the
  design), so signoff still counts three survivors (numbered 7, 94 and 109 in route-4's draw and 8, 94 and 108 in route-7's and route-9's). Each breaks the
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
- The density rules are not checked. The hand-off GDS has no fill, and
  fill is the chip's. After a trial fill by the kit's procedures, Activ and
  every signal layer stay under the kit's 35% global minimum and Metal2's
  lowest window is 22.4% against 25% (doc/integration.rst, GDS and fill).
- The kit ships the SRAMs' fast view at -55 C only; it stands in for the
  fast corner at -40 C.
- IR drop is measured with every TopMetal1 supply pin as a source, not with
  the chip's bump positions, which the block does not know.
- The scan chains have no lockup latches and ignore clock-gate domains; the
  shift simulation runs on the routed netlist with an ideal clock.
- Setup margin is thin on one path class. The wedge's channel product
  (`u_wedge.row_start` to `chan_product_1[16]`) has +0.049 ns, the next
  endpoint +0.094 ns and all others more than 0.27 ns. Hold has +0.032 ns at
  the fast corner into the view-buffer macros. An ECO of sizing alone with a
  0.2 ns margin read +0.09 ns on the flow's extraction (run eco-6) but is
  not in this release.
- The ECO's pin swaps promise more than they keep on an extracted database
  (route-8 expected +0.062 ns and read -0.06 ns after the new route), so the
  ECO's own estimate is not trusted until its report on a new extraction.
