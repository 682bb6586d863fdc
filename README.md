# avocado-bte: beam-tracking and equalizer-training engine

`bte` is the beam-tracking and equalizer-training engine of an E-band point-to-multipoint hub radio. It serves up to 32 terminals: it estimates a 12-lag channel for each of five receive beams from 128-symbol pilot blocks, turns the four offset beams into azimuth and elevation steering commands through a second-order loop per terminal, and retrains each terminal's 16-tap equalizer by delayed LMS from its boresight block. A 194-bit soft-symbol bus passes through the block with a latency of exactly two cycles. The block is implemented in IHP SG13G2 at 135 MHz with 11 SRAM macros, by RTL, OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout](runs/layout_routed.png)

The picture is the final database of the closing run (`runs/third_pass.rst`): `make signoff` in a fresh clone at commit c6def52 with an empty build folder. Macros are the brown blocks in four rows, the blue band across the middle is the pass-through corridor with its register stages at both ends, pins are red, and the placement density is drawn in colour from blue (empty) to red (full). Signal wires and the supply straps are hidden.

## Targets and results

Figures are from the closing run (`runs/third_pass.rst`, commit c6def52) of the base revision. Sign-off figures use extracted parasitics at the slow, typical and fast corners in the modes func, capture and shift; power is at the typical corner on the workload's activity. The interface ECO revision's run on this base is described under Status.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 7.407 ns, APB 20 ns, scan 40 ns: setup and hold | met | met in every mode and corner: setup +0.003 ns (func, slow), hold +0.048 ns (fast) | sign-off `slack` |
| Recovery and removal | met | met in every mode and corner | sign-off `slack` |
| Slew, load and fanout | Liberty and SDC | one pin 0.7 ps over in slew (`reciprocal_table` A_DIN[6], 0.5959 ns against 0.5952) | sign-off `electrical` |
| Register comparison with the RTL | equal | all 7,533 registers equal | sign-off `rtl` |
| Pilot symbols a cycle | 2.0 | 2.0 | bench `workload` |
| Steering latency | 80 cycles | 48 cycles | bench `workload` |
| Retrain latency (frame condition met) | 2,100 cycles | 1,082 cycles | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `workload` |
| Standard cells | about 32,000 (estimate) | 61,954 at synthesis, 87,536 placed | sign-off `size`, `check_layout` |
| Utilization (final layout) | 52%, within one point | 54.7% (49.4% at placement) | `check_layout` |
| Aspect ratio | 3:2 | 2483.52 x 1655.64 um die, 1.500:1 | `check_layout` |
| Port and read registers at their pins | 200 um (port), 60 um (SRAM) | 129.4 um, 34.2 um at most | `check_layout` |
| Clock insertion delay | 3.0 ns | 3.146 ns (clk, slow), 1.581 ns (clk, fast), 1.189 ns (pclk, slow) | `check_layout` |
| Clock skew | 0.6 ns (0.55 ns for the base) | 0.632 ns (clk, slow), 0.451 ns (clk, fast), 0.239 ns (pclk, slow) | `check_layout` |
| Clock-pin slew, typical corner | 150 ps | 208 ps at 8 of 7,533 pins | sign-off `clocks` |
| Pilot input and tap output slack (base budgets) | met | +2.479 ns and +0.611 ns (func, slow) | `runs/paths_base.rst` |
| Static IR drop | 3% per rail | 0.17% (2.06 mV) | sign-off `ir` |
| Power | | 114.6 mW, of which 46.4 mW clock, typical corner, workload | sign-off `power` |
| DRC, LVS, antennas, routing | clean | clean (no fill, so the density rules are left to the chip) | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: clocks, electrical, record | `runs/third_pass.rst` |

## Status

The design is not signed off. The closing run of the base revision, from a clean checkout at c6def52, reached GDS and a full sign-off. Closed there, each against the second pass:

- Recovery and removal: the reset stage's balanced tree; met in every mode and corner.
- Register comparison with the RTL: `rtl` passes on the layout's netlist (781 registers differed at the second pass).
- Port and SRAM read registers stand at their pins (worst 129.4 um and 34.2 um), and global routing ends without overflow at the corridor's ends (`runs/global_route_corridor.rst`).
- Slew and load: from 15 and 25 misses to one slew miss of 0.7 ps, through three ECO rounds on the sign-off's parasitics.
- Setup and hold in every mode and corner, DRC, LVS, antennas, routing, IR drop, equivalence, gate-level runs, scan shift and the four-state run.

Open, with the cause found in the record:

- Clock tree: on the routed database the clock arrived at 2.10 to 3.11 ns against 2.10 to 2.58 ns estimated at the tree stage. Leaf buffers of fenced registers were legalized out of their fences (up to 250 um away, below a macro), which also gives the 208 ps clock slew, and upper tree nets cross macro rows. The ECO's clock aim then padded 3,366 leaves towards the late registers, which brought skew from about 1.0 to 0.632 ns but pushed insertion to 3.146 ns and utilization to 54.7%. Since ee85346 the tree stage puts a clock buffer into its loads' fence when all its loads lie there; routed in the working build from that stage, the pins later than 2.9 ns fell from 116 to 6 and the latest register from 3.11 to 2.99 ns before any ECO round (not yet through the ECO rounds or a sign-off). The ECO's aim still has to be rewritten to bring the late branches down instead of padding the rest.
- `record`: `runs/signoff.csv` held the second pass's figures during the closing run; it was renewed from the closing run's database afterwards.
- Interface ECO revision: in the closing run it stopped at its first stage (router error GRT-0703 while removing the tap repeaters). Fixed in 8840c4e, it was rebuilt by make on the closing run's base in the same clone and run through the sign-off: slack passes with the revision's budgets (pilot input 3.85 ns, tap output 4.07 ns), and so do `rtl`, `equiv`, the frozen clock tree, logic, ports, pins, pin order and outline, with 10 cells added against the 4% allowed. It fails `electrical` (47 tap pins without a buffer, since the stage removed the base's repeaters), `frozen` placement (those 96 removed buffers), `routing` and `lvs` (`tap_valid` shorted to the supply straps over capture B), and the base's `clocks` miss. 6d0ac5b keeps the repeaters; the rest is open (`runs/third_pass.rst`, `signoff/pending`). The revision's views were not built, and `signoff run --release` was not tried on either configuration, since neither signs off.
- Frame spacing: the 2,100-cycle retrain bound holds only when boresight blocks are at least 1,100 cycles apart. The requirements give no frame spacing, and this stays an open question to the block owner.
- DRC: the block is delivered without metal fill, which the chip adds at its own level, so the deck's density rules are not run on the block.

Known weaknesses of the bench: bits 14 and 15 of `DROP_COUNT` and its limit of 65,535 are never reached, bits 0 and 1 of `STATUS` are checked only together, and a write-back that waits for a send is reached at one point only. One control mutant survives (bank L's read enable held during writes), which changes no output. The four-state run sees one steering command and one tap update with zero or unit data.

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
| `doc/` | specification, plan, design review, integration notes, pin order of each revision |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (its sign-off: only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off groups that need only the sources (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database, the floorplan check, the scan-shift simulation on the placed database and the four-state run, and ends with a line `ci: N passed, M failed`.

`make signoff` rebuilds the layout to GDS (`make gds`), then runs the base's sign-off and own checks beside the revision's flow and sign-off. The base side runs `signoff run signoff/bte.toml` with every group, and then the project's own checks: `scripts/scan_shift.sh` (shifts through all eight chains of the final netlist), `scripts/four_state.sh` (no control output unknown after reset, in Icarus) and `scripts/check_layout.tcl` (utilization, aspect ratio, pin sides and order, and insertion delay and skew over every register and SRAM clock pin at both corners, on the sign-off's SPEF). `RECORD=1` renews `runs/signoff.csv`.

The CI sequence was last run through `.ci/run` in a fresh clone of commit b959edc, with an empty `HOME` and eight threads, and ended `ci: 6 passed, 0 failed` in 12 minutes. Later commits change the revision's tap stage, which CI does not run, and documents and records.

Stages, each saving a database in `build/bte/`: `make synth`, `floorplan`, `pdn`, `place`, `reset`, `cts`, `repair`, `test_hold`, `global_route`, `detail_route`, `eco` and `gds`. A stage runs again when the content of one of its inputs changes. `make cases` regenerates the bench inputs.

`make paths` writes the ten worst setup and hold endpoints of each mode, and the pilot and tap port slacks, from the final database and the sign-off's parasitics of each revision (`runs/paths_base.rst`). `scripts/write_pin_order.tcl` writes both pin order files from the floorplan's pins; the layout check then holds each final layout to its file. Always give make the same `THREADS` (8): the stamps hold the thread count, so another count rebuilds every stage from synthesis.

`make revision` builds the interface ECO revision in `build/bte_eco` from the base's final database, and `signoff/bte_eco.toml` signs it off; `make signoff` runs both. `make views` writes the hand-off views of both revisions (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supplies, SPEF per corner, SDC per mode) to `build/bte/views` and `build/bte_eco/views`, and reads each model back against the flat block (`doc/integration.rst`).
