# avocado-bte: beam-tracking and equalizer-training engine

`bte` is the beam-tracking and equalizer-training engine of an E-band point-to-multipoint hub radio. It serves up to 32 terminals: it estimates a 12-lag channel for each of five receive beams from 128-symbol pilot blocks, turns the four offset beams into azimuth and elevation steering commands through a second-order loop per terminal, and retrains each terminal's 16-tap equalizer by delayed LMS from its boresight block. A 194-bit soft-symbol bus passes through the block with a latency of exactly two cycles. The block is implemented in IHP SG13G2 at 135 MHz with 11 SRAM macros, by RTL, OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout](runs/layout_routed.png)

The picture is the base's final database from the release pass (`runs/release_pass.rst`): `make signoff` in a fresh clone at commit 9562e89 with an empty build folder. Macros are the brown blocks in four rows, the blue band across the middle is the pass-through corridor with its register stages at both ends, pins are red, and the placement density is drawn in colour from blue (empty) to red (full). Signal wires and the supply straps are hidden.

## Targets and results

Figures are from the release pass (`runs/release_pass.rst`): `make signoff` with `RECORD=1` in a fresh clone at commit 9562e89, with an empty build folder and an empty `HOME`, which built both revisions from synthesis to GDS and signed each off in one run of 154 minutes. Release 1.0 is tagged at that commit. Sign-off figures use extracted parasitics at the slow, typical and fast corners in the modes func, capture and shift; power is at the typical corner on the workload's activity.

| Target | Limit | Result (base) | Run |
|---|---|---|---|
| Core clock 7.407 ns, APB 20 ns, scan 40 ns: setup and hold | met | met in every mode and corner: setup +0.050 ns (func, slow), hold +0.038 ns (fast) | sign-off `slack` |
| Recovery and removal | met | met in every mode and corner | sign-off `slack` |
| Slew, load and fanout | Liberty and SDC | met | sign-off `electrical` |
| Register comparison with the RTL | equal | all 7,533 registers equal | sign-off `rtl` |
| Pilot symbols a cycle | 2.0 | 2.0 | bench `workload` |
| Steering latency | 80 cycles | 48 cycles | bench `workload` |
| Retrain latency (frame condition met) | 2,100 cycles | 1,082 cycles | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `workload` |
| Standard cells | about 32,000 (estimate) | 61,954 at synthesis, 83,826 placed | sign-off `size`, `placement` |
| Utilization (final layout) | 52%, within one point | 52.6% (49.4% at placement) | `check_layout` |
| Aspect ratio | 3:2 | 2483.52 x 1655.64 um die, 1.500:1 | `check_layout` |
| Port and read registers at their pins | 200 um (port), 60 um (SRAM) | 129.4 um, 41.7 um at most | `check_layout` |
| Clock insertion delay | 3.0 ns | 2.834 ns (clk, slow), 1.427 ns (clk, fast), 1.091 ns (pclk, slow) | `check_layout` |
| Clock skew | 0.6 ns (0.55 ns for the base) | 0.528 ns (clk, slow), 0.397 ns (clk, fast), 0.133 ns (pclk, slow) | `check_layout` |
| Clock-pin slew, typical corner | 150 ps | 88.8 ps | sign-off `clocks` |
| Pilot input and tap output slack (base budgets) | met | +2.615 ns and +1.505 ns (func, slow) | `make paths`, `runs/paths_base.rst` |
| Static IR drop | 3% per rail | 0.129% (1.54 mV), an estimate (SRAM abstracts) | sign-off `ir` |
| Power | | 101.5 mW, of which 34.9 mW clock, typical corner, workload, an estimate | sign-off `power` |
| DRC, LVS, antennas, routing | clean | clean (no fill, so the density rules are left to the chip) | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS bte: 28 passed | `runs/release_pass.rst` |

The interface ECO revision (`signoff/bte_eco.toml`), built by `make revision` in the same run from the base's final database:

| Target | Limit | Result (revision) | Run |
|---|---|---|---|
| Setup and hold, pilot input 3.85 ns and tap output 4.07 ns budgets | met | setup +0.052 ns, hold +0.049 ns | sign-off `slack` |
| Tap pins in the north half of the east edge, other pins and order unchanged | as `doc/pins_eco.csv` | 0 differences | `check_layout`, sign-off `frozen` |
| Clock tree, macros, outline, logic unchanged; at most 4% of cells added or moved | frozen | clock tree, logic, ports, pins, pin order, outline and placement unchanged but for the 48 tap pins and the 48 `tap_wire_*` buffers; 1 cell added, 48 removed, none moved or resized: 0.001% of the base's cells against 4% | sign-off `frozen`, `goals` |
| Equal to the frozen RTL and to the base netlist | equal | `rtl` and `equiv` pass | sign-off |
| Clock insertion delay and skew | 3.0 ns, 0.6 ns | 2.816 ns and 0.515 ns (slow), 1.416 ns and 0.386 ns (fast) | `check_layout` |
| Utilization | 52%, within one point | 52.6% | `check_layout` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS bte_eco: 29 passed | `runs/release_pass.rst` |

## Release 1.1 work: the clock tree by plan

Release 1.1 rebuilds the clock tree by plan (`doc/plan.rst`, Clock tree) and is not released. Its figures below are from a working pass, not a release run: `make signoff RECORD=1` in a clone that built the base from synthesis to detailed routing at 8704655 from an empty build folder, stopped in the base's second ECO round on two open trunk nets, and went on at 670bc13 from the ECO stage in the same build folder (`runs/clock_plan_tree.rst`, Routed base). The base's final database of that pass is drawn here, with its clock nets alone beside release 1.0's (`make clock-picture`).

![1.1 working pass, routed layout](runs/layout_1_1.png)

| Clock nets, release 1.0 | Clock nets, 1.1 working pass |
|---|---|
| ![clock 1.0](runs/clock_tree_1_0.png) | ![clock 1.1](runs/clock_tree_1_1.png) |

| Figure (base) | 1.0 (9562e89) | 1.1 target | 1.1 working pass (670bc13) | Run |
|---|---|---|---|---|
| Clock skew, clk, late arrivals | 0.528 ns slow, 0.397 ns fast | 0.40 ns slow, 0.30 ns fast | 0.506 ns slow (missed), 0.213 ns fast | `scripts/clock_report_run.tcl` on the final database with the sign-off's SPEF |
| Insertion delay, clk | 2.834 ns slow | 2.5 ns slow | 2.260 ns slow, 1.021 ns fast | same |
| Padding and delay buffers in the clock network | about 1,100 | none beyond the plan's cells and named corrections | none: 18 group buffers, 45 buf_4 rungs and 103 entries are the plan's matching cells; the ECO rounds resized 26 entries one step each | `clock_report`, ECO logs |
| Clock-network cells (clk and pclk) | 4,302, 99,026 um2 | | 1,868, 50,408 um2 | `clock_report` |
| Hold delay cells and buffers | 1,576 (284 delay cells and 23 buffers on port nets) | no port-net hold buffer on the worst setup paths | 1,247 (279 delay cells and 23 buffers on port nets); none on the ten worst setup paths of func, which run between registers | `clock_report` |
| Clock power, typical corner, workload | 34.9 mW | 26 mW | 20.8 mW, an estimate | sign-off `power`, `scripts/power_groups.py` |
| Total power (`power_mw`) | 101.5 mW | 93 mW | 87.2 mW, an estimate | same |
| Setup and hold, every mode and corner | +0.050 ns, +0.038 ns | met | +0.028 ns, +0.050 ns | sign-off `slack` |
| Utilization (`check_layout`) | 52.6% | 51.0% to 53.0% | 51.3% | `check_layout` |
| Sign-off verdict | SIGNOFF PASS bte, bte_eco | SIGNOFF PASS on both | SIGNOFF FAIL bte (27 passed, `structure` failed), SIGNOFF FAIL bte_eco (28 passed, `structure` failed) | working pass at 670bc13 |

The revision of the same pass, built by `make revision` on that base: setup +0.056 ns and hold +0.050 ns, `frozen` and `goals` passed (48 cells removed, none added, moved or resized), utilization 51.2%, clock skew 0.507 ns slow and 0.213 ns fast, insertion 2.260 ns, power 87.0 mW; it fails `structure` on the same two inputs, which it inherits. In that pass every other check of both sign-offs passed, DRC and LVS included, and the project's scan-shift, four-state and layout checks passed on each revision (`signoff: 7 passed, 2 failed`). `runs/signoff.csv` still holds release 1.0's figures.

## Status

Release 1.0 (tag `release-1.0`, commit 9562e89) is the signed-off release, and every figure in the tables above is from it. A `make signoff` of release 1.0 in a fresh clone at fdd9928, with an empty build folder, an empty `HOME` and eight threads, was reported to take 177 minutes and end `signoff: 9 passed, 0 failed`, with the README's figures; its log is not kept here.

Release 1.1 is not released. Main builds the clock tree by plan: a subtree for each channel part, fence, clock gate and SRAM, a trunk from a root at the registers' centre, and ladders of rung and entry buffers that match every subtree's arrival, with no padding. The ladders are matched at the tree stage on placement estimates and again in the global-route stage on global-route estimates (`flow/clock_match.tcl`), where the tree was accepted at 0.293 ns slow and 0.160 ns fast against the acceptance bound of 0.33 ns (`runs/clock_plan_tree.rst`). A `make signoff RECORD=1` meant as the release run (fresh clone of 8704655, empty build folder, empty `HOME`) stopped in the base's second ECO round, where the first round's incremental routing had left two trunk nets open. With that fixed (670bc13), the pass went on from the ECO stage in the same build folder, so it is a working pass and no release run. Its base meets setup and hold (+0.028 and +0.050 ns), electrical, power and clock-power targets; clock skew at the slow corner (0.506 ns) misses the 1.1 target of 0.40 ns but meets the base's limit of 0.55 ns. The base's and the revision's sign-offs of that pass each fail `structure` alone, on two undriven inputs of repair buffers that the tree stage had left without a driver (`wire29885.A`, `max_length29886.A`); the tree stage takes such buffers out since 3501318, and that fix has been run through the tree stage only. A build from main therefore gives a layout that has not been signed off; use the tag `release-1.0` for integration.

Both revisions are signed off from one run. `make signoff` in a fresh clone at 9562e89 rebuilt the base from synthesis, built the interface ECO revision on the base's final database, and gave SIGNOFF PASS bte (28 checks) and SIGNOFF PASS bte_eco (29 checks), with the project's scan-shift, four-state and layout checks passing on each (`signoff: 9 passed, 0 failed`). Every database of that run equals the fourth pass's (`runs/fourth_pass.rst`, same MD5), where the causes of the last misses were fixed: the clock tree's padding and the ECO's clock aim (`runs/clock_window.rst`), test-mode hold at the repair margin, repair buffers in their loads' fences, and the revision's tap stage (no repair on the frozen tree, and the old route's antenna diodes removed). `signoff/pending` is empty.

Release 1.0 is tagged `release-1.0` at 9562e89. `signoff run --release` in the same clone gave SIGNOFF PASS bte (29 checks) and SIGNOFF PASS bte_eco (30 checks), the record compared with `runs/signoff.csv` in each, which the run had left unchanged. At a release the sign-off leaves the kit's extra DRC rules out for a design of this size; they ran and passed in the run's own sign-off.

The hand-off views of both revisions (`make views`) were built in that clone from the run's databases and the sign-off's parasitics, and each model was read back against the flat block (`runs/release_pass.rst`, `doc/integration.rst`). The lock's files equal the project's copies (`signoff lock`: LOCK PASS); the sign-off's `lock` check is not applicable in a clone, which has no lock folder beside it.

Open:

- Frame spacing: the 2,100-cycle retrain bound holds only when boresight blocks are at least 1,100 cycles apart. The requirements give no frame spacing, and this stays an open question to the block owner.
- DRC: the block is delivered without metal fill, which the chip adds at its own level, so the deck's density rules are not run on the block.
- Release 1.1 (clock tree by plan) is not released. Open in it: the clock skew target of 0.40 ns at the slow corner (best routed figure 0.464 ns before the ECO rounds and 0.506 ns after them, in the working pass at 670bc13), since the fenced pass-through and tap subtrees come out 0.1 to 0.2 ns later after detailed routing than global route estimates and the ECO rounds may only resize an entry by one step; the structure fix of the tree stage, run through the tree stage only; two clock nets that still cross a macro (an entry wire across the reciprocal table, and a leaf of one gate whose 14 registers lie on both sides of the rounded-tap macro); the hold cells on the pass-through port nets (279 delay cells, against 284 in 1.0), which lie on none of the worst setup paths but remain because the fenced pass-through registers arrive late; the views, the renewed integration notes, `make paths` in the record, and the release run.
- The views have not been read by a chip-level flow.

Known weaknesses of the bench: bits 14 and 15 of `DROP_COUNT` and its limit of 65,535 are never reached. Every drop takes a whole block of 64 beats, so the limit needs about 4.5 million cycles once the retrains that still find a slot are counted, and the bench simulates about 37,000 cycles a second. That alone would take about two minutes against the 40 s budget of all twelve runs, which take about 32 s now, and bit 14 alone would add about 15 s. The specification gives no way to preset the counter, so `burst` still stops at 8,254 drops. One control mutant survives (survivor 98: `beam_banks.banks[0].sram.write` stuck at 0 in the read enable `~write` of `rtl/bte_sram_256x64.sv`, line 16). It keeps the read enable of bank L on during writes, so the macro's output takes the written word. By a reading of the beam banks' RTL, which is no proof, no port can see this: the beam banks never grant a monopulse or window read of a bank in a cycle in which it is written, and both readers take the word from the read register two cycles after the grant, one cycle before a write in between could reach that register. No document states what the read enable must do during a write, and the bench does not look inside the design, so there is no check for it. The four-state run sees one steering command and one tap update with zero or unit data. The RTL keeps `STATUS` bit 1 (angle loop busy) set while a terminal waits on a full steering queue; the specification does not say whether that counts as busy, and no check relies on it.

After release 1.0 the bench gained two checks, in commits e2d2662 and 1c205e4, which change only the bench and its cases (`runs/bench_gaps.rst`). `STATUS` bits 0 and 1 are judged each on its own in `apb_access`, where 24 reads swept through the service of a group must show the monopulse busy alone and later the angle loop busy alone. A write-back that waits for a send is reached at five points of the update in `tap_resend`, with waits of 5 to 15 cycles. The sign-off's lock, design, bench, coverage and mutants groups pass with them; the release run's bench checked the two bits only together and reached that write-back at one point.

Also after release 1.0, the floorplan and layout checks take their shared procedures from `scripts/check_procs.tcl` (960d24b). On the release pass's placed and final databases of both revisions, and on the copy with three registers moved, both checks print the same results and exit with the same codes as before.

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

The CI sequence was last run through `.ci/run` in a fresh clone of commit b0b6e6f, with an empty `HOME` and eight threads, and ended `ci: 6 passed, 0 failed` in 10 minutes. It covers the flow up to placement, so none of the stages changed for release 1.1 run in it.

Stages, each saving a database in `build/bte/`: `make synth`, `floorplan`, `pdn`, `place`, `reset`, `cts`, `repair`, `test_hold`, `global_route` (two sessions: global route and clock matching, then repair), `detail_route`, `eco` and `gds`. `make clock-picture` draws the base's routed clock nets alone to `build/bte/clock_tree.png`, and `scripts/clock_report_run.tcl` and `scripts/power_groups.py` report the tree by region, level and cell kind and the power by group. A stage runs again when the content of one of its inputs changes. `make cases` regenerates the bench inputs.

`make paths` writes the ten worst setup and hold endpoints of each mode, and the pilot and tap port slacks, from the final database and the sign-off's parasitics of each revision (`runs/paths_base.rst`, `runs/paths_eco.rst`). `scripts/write_pin_order.tcl` writes both pin order files from the floorplan's pins; the layout check then holds each final layout to its file. Always give make the same `THREADS` (8): the stamps hold the thread count, so another count rebuilds every stage from synthesis.

`make revision` builds the interface ECO revision in `build/bte_eco` from the base's final database, and `signoff/bte_eco.toml` signs it off; `make signoff` runs both. `make views` writes the hand-off views of both revisions (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supplies, SPEF per corner, SDC per mode) to `build/bte/views` and `build/bte_eco/views`, and reads each model back against the flat block (`doc/integration.rst`). By default each revision's views extract their own parasitics in a sign-off run; after `make signoff`, `VIEW_PARASITICS_bte=build/signoff/bte/parasitics` and `VIEW_PARASITICS_bte_eco=build/signoff/bte_eco/parasitics` take the sign-off's instead, which the build accepts only when that report names the database's hash.
