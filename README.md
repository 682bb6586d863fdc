# avocado-bte: beam-tracking and equalizer-training engine

`bte` is the beam-tracking and equalizer-training engine of an E-band point-to-multipoint hub radio. It serves up to 32 terminals: it estimates a 12-lag channel for each of five receive beams from 128-symbol pilot blocks, turns the four offset beams into azimuth and elevation steering commands through a second-order loop per terminal, and retrains each terminal's 16-tap equalizer by delayed LMS from its boresight block. A 194-bit soft-symbol bus passes through the block with a latency of exactly two cycles. The block is implemented in IHP SG13G2 at 135 MHz with 11 SRAM macros, by RTL, OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout](runs/layout_routed.png)

The picture is the routed database of the second full pass (`runs/second_pass.rst`), built by `make signoff` in a fresh clone at the commits that record names. Macros are green, signal wires are shown, and the supply straps are hidden.

## Targets and results

Figures are from the second full pass unless the last column says otherwise. Sign-off figures use extracted parasitics at the slow, typical and fast corners in the modes func, capture and shift; power is at the typical corner on the workload's activity.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 7.407 ns, APB 20 ns, scan 40 ns: setup and hold | met | met in every mode and corner | sign-off `slack` |
| Recovery and removal | met | recovery -0.288 ns on 29 reset pins (func, slow) | sign-off `slack` |
| Slew, load and fanout | Liberty and SDC | 15 pins over in slew, 25 in load | sign-off `electrical` |
| Pilot symbols a cycle | 2.0 | 2.0 | bench `workload` |
| Steering latency | 80 cycles | 48 cycles | bench `workload` |
| Retrain latency (frame condition met) | 2,100 cycles | 1,082 cycles | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `workload` |
| Standard cells | about 32,000 (estimate) | 61,925 at synthesis | sign-off `size` |
| Utilization (final layout) | 52%, within one point | 52.6% | `check_layout` |
| Aspect ratio | 3:2 | 2483.52 x 1655.64 um die, 1.500:1 | `check_layout` |
| Clock insertion delay | 3.0 ns | 2.63 ns (clk, slow), 1.36 ns (pclk, slow) | `check_layout` |
| Clock skew | 0.6 ns | 0.72 ns (clk, slow), 0.45 ns (clk, fast), 0.31 ns (pclk, slow) | `check_layout` |
| Clock-pin slew, typical corner | 150 ps | met | sign-off `clocks` |
| Static IR drop | 3% per rail | 0.10% (VDD), 0.10% (VSS) | sign-off `ir` |
| Power | | 97.7 mW, typical corner, workload | sign-off `power` |
| DRC, LVS, antennas, routing | clean | clean (the deck's density rules not checked) | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: open rtl, slack, electrical | `runs/second_pass.rst` |

## Status

Closed: the specification (`doc/interface.rst`), the reference model, the full RTL at full size, and the self-checking bench, whose runs pass on the RTL and, through the sign-off's gate-level runs, on the synthesized and final netlists from random and all-ones starts. Coverage (99.6% of lines, 98.6% of branches) and mutants pass their bars. The flow runs from synthesis to GDS at full size, and `make signoff` has rebuilt the layout from a clean checkout and run the full sign-off with the project's own checks. Setup and hold are met in all three modes at every corner; equivalence, crossings, clocks, power, IR drop, DRC, LVS, antennas and routing pass.

RTL freeze is declared at commit a6e52f3 (tag `rtl-freeze`). The outline is fixed from the first routed pass: die 2483.52 x 1655.64 um (die_area_um2 4,111,815), core 2463.36 x 1632.96 um at margins of 10.08 um and 11.34 um, 3:2, which put that pass's 1,259,110 um2 of standard cells and 827,918 um2 of macros at 51.9%; the second pass lands at 52.6%. RTL changes from here on need a reason from a report, a review or a failing test.

The design is not signed off. Open (the sign-off items among them stand in `signoff/pending`):

- Recovery on the core reset: electrical repair built the reset net as a chain of weak fanout buffers. A reset tree of strong buffers is still to be built.
- Electrical: one ECO round on the sign-off's parasitics left 15 slew and 25 load misses, because it sized new nets by wire-load models. A second round is still to run.
- Clock skew: 0.72 ns at the slow corner against 0.6 ns, between bank 1's SRAM clock and a capture read register (`runs/second_pass.rst`).
- The sign-off's register comparison with the RTL (`rtl`) lists 781 registers, around registers that synthesis merged. The synthesized and final netlists are equivalent and the bench passes on both, but the cause is not yet fully read.
- Size: the design is about twice the planned 32,000 cells (`runs/synthesis_size.rst`).
- Frame spacing: the 2,100-cycle retrain bound holds only when boresight blocks are at least 1,100 cycles apart. The requirements give no frame spacing, and this stays an open question to the block owner.
- Not built yet: the hand-off views and the interface ECO revision. The design is one level, so flat timing across levels does not arise.

Known weaknesses of the bench: the capture burst is swept over the trainer's 16 word phases by varied spacing, so full phase coverage is probable but not shown at the top level; merged `TAP_RESEND` requests are seldom forced; rate saturation in the angle loop is not reached; `STATUS` is only partly checked; clearing `CTRL.ENABLE` with work in flight is not exercised; bits 13 to 15 of `DROP_COUNT` are never reached. One control mutant survives (bank L's read enable held during writes), which changes no output. The four-state run sees one steering command and one tap update with zero or unit data.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bte` |
| `tb/` | self-checking testbench (`bte_tb`) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench stimulus and expectations, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func`, `capture` and `shift` |
| `flow/` | synthesis settings and the stages from floorplan to ECO and GDS |
| `scripts/` | own checks (floorplan, layout targets, scan shift, four-state run), the CI and sign-off sequences |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (its sign-off: only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off groups that need only the sources (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the scan-shift simulation on the placed database and the four-state run, and ends with a line `ci: N passed, M failed`.

`make signoff` rebuilds the layout to GDS (`make gds`), runs `signoff run signoff/bte.toml` with every group, and then the project's own checks: `scripts/scan_shift.sh` (shifts through all eight chains of the final netlist), `scripts/four_state.sh` (no control output unknown after reset, in Icarus) and `scripts/check_layout.tcl` (utilization, aspect ratio, pin sides and order, and insertion delay and skew over every register and SRAM clock pin at both corners, on the sign-off's SPEF). `RECORD=1` renews `runs/signoff.csv`.

The CI sequence was last run through `.ci/run` in a fresh clone of commit a6e52f3, with an empty `HOME` and four threads, and ended `ci: 6 passed, 0 failed` in 14 minutes.

Stages, each saving a database in `build/bte/`: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `repair`, `test_hold`, `global_route`, `detail_route`, `eco` and `gds`. A stage runs again when the content of one of its inputs changes. `make cases` regenerates the bench inputs.
