# avocado-bte: beam-tracking and equalizer-training engine

`bte` is the beam-tracking and equalizer-training engine of an E-band point-to-multipoint hub radio. It serves up to 32 terminals: it estimates a 12-lag channel for each of five receive beams from 128-symbol pilot blocks, turns the four offset beams into azimuth and elevation steering commands through a second-order loop per terminal, and retrains each terminal's 16-tap equalizer by delayed LMS from its boresight block. A 194-bit soft-symbol bus passes through the block with a latency of exactly two cycles. The block is implemented in IHP SG13G2 at 135 MHz with 11 SRAM macros, by RTL, OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout, release 1.1](runs/layout_1_1.png)

The picture is the base's final database from the release 1.1 run (`runs/release_1_1.rst`): `make signoff` in a fresh clone at commit 58c99a8 with an empty build folder. Macros are the brown blocks in four rows, the blue band across the middle is the pass-through corridor with its register stages at both ends, pins are red, and the placement density is drawn in colour from blue (empty) to red (full). Signal wires and the supply straps are hidden. Release 1.0's picture is `runs/layout_routed.png`.

## Targets and results

Release 1.1 figures are from its release run (`runs/release_1_1.rst`): `make signoff` with `RECORD=1` in a fresh clone at commit 58c99a8, with an empty build folder and an empty `HOME`, which built both revisions from synthesis to GDS and signed each off in one run of 158 minutes (`signoff: 9 passed, 0 failed`). Release 1.0 figures are from its release pass at commit 9562e89 (`runs/release_pass.rst`). Sign-off figures use extracted parasitics at the slow, typical and fast corners in the modes func, capture and shift; power is at the typical corner on the workload's activity. The two releases share RTL, outline, pins and constraints, and differ in the clock tree.

| Target | Limit | 1.0 (9562e89) | 1.1 (58c99a8) | Run |
|---|---|---|---|---|
| Core clock 7.407 ns, APB 20 ns, scan 40 ns: setup and hold | met | met in every mode and corner: setup +0.050 ns (func, slow), hold +0.038 ns (fast) | met in every mode and corner: setup +0.028 ns (func, slow), hold +0.050 ns (fast) | sign-off `slack` |
| Recovery and removal | met | met in every mode and corner | met in every mode and corner | sign-off `slack` |
| Slew, load and fanout | Liberty and SDC | met | met | sign-off `electrical` |
| Register comparison with the RTL | equal | all 7,533 registers equal | all 7,533 registers equal | sign-off `rtl` |
| Pilot symbols a cycle | 2.0 | 2.0 | 2.0 | bench `workload` |
| Steering latency | 80 cycles | 48 cycles | 48 cycles | bench `workload` |
| Retrain latency (frame condition met) | 2,100 cycles | 1,082 cycles | 1,082 cycles | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 | 2 | bench `workload` |
| Standard cells | about 32,000 (estimate) | 61,954 at synthesis, 83,826 placed | 61,954 at synthesis, 81,069 placed | sign-off `size`, `placement` |
| Utilization (final layout) | 52%, within one point | 52.6% | 51.3% | `check_layout` |
| Aspect ratio | 3:2 | 2483.52 x 1655.64 um die, 1.500:1 | the same | `check_layout` |
| Port and read registers at their pins | 200 um (port), 60 um (SRAM) | 129.4 um, 41.7 um at most | 129.4 um, 34.3 um at most | `check_layout` |
| Clock insertion delay | 3.0 ns | 2.834 ns (clk, slow), 1.427 ns (clk, fast), 1.091 ns (pclk, slow) | 2.222 ns (clk, slow), 1.006 ns (clk, fast), 1.000 ns (pclk, slow) | `check_layout` |
| Clock skew | 0.6 ns (0.55 ns for the base) | 0.528 ns (clk, slow), 0.397 ns (clk, fast), 0.133 ns (pclk, slow) | 0.431 ns (clk, slow), 0.222 ns (clk, fast), 0.056 ns (pclk, slow) | `check_layout` |
| Clock-pin slew, typical corner | 150 ps | 88.8 ps | 88.3 ps | sign-off `clocks` |
| Pilot input and tap output slack (base budgets) | met | +2.615 ns and +1.505 ns (func, slow) | +2.673 ns and +1.982 ns (func, slow) | `make paths`, `runs/paths_base.rst` |
| Static IR drop | 3% per rail | 0.129% (1.54 mV), an estimate (SRAM abstracts) | 0.103% (1.23 mV), an estimate | sign-off `ir` |
| Power | | 101.5 mW, of which 34.9 mW clock, typical corner, workload, an estimate | 87.3 mW, of which 20.9 mW clock, an estimate | sign-off `power` |
| DRC, LVS, antennas, routing | clean | clean (no fill, so the density rules are left to the chip) | clean (no fill) | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS bte: 28 passed | SIGNOFF PASS bte: 28 passed | `runs/release_pass.rst`, `runs/release_1_1.rst` |

The interface ECO revision (`signoff/bte_eco.toml`), built by `make revision` in the same run from the base's final database:

| Target | Limit | 1.0 (9562e89) | 1.1 (58c99a8) | Run |
|---|---|---|---|---|
| Setup and hold, pilot input 3.85 ns and tap output 4.07 ns budgets | met | setup +0.052 ns, hold +0.049 ns | setup +0.057 ns, hold +0.050 ns | sign-off `slack` |
| Tap pins in the north half of the east edge, other pins and order unchanged | as `doc/pins_eco.csv` | 0 differences | 0 differences | `check_layout`, sign-off `frozen` |
| Clock tree, macros, outline, logic unchanged; at most 4% of cells added or moved | frozen | unchanged but for the 48 tap pins and the 48 `tap_wire_*` buffers; 1 cell added, 48 removed: 0.001% of the base's cells | unchanged but for the 48 tap pins, the 48 `tap_wire_*` buffers and 6 antenna diodes on the old tap wires; none added, 54 removed, none moved or resized: 0% against 4% | sign-off `frozen`, `goals` |
| Equal to the frozen RTL and to the base netlist | equal | `rtl` and `equiv` pass | `rtl` and `equiv` pass | sign-off |
| Clock insertion delay and skew | 3.0 ns, 0.6 ns | 2.816 ns and 0.515 ns (slow), 1.416 ns and 0.386 ns (fast) | 2.221 ns and 0.431 ns (slow), 1.006 ns and 0.222 ns (fast) | `check_layout` |
| Utilization | 52%, within one point | 52.6% | 51.2% | `check_layout` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS bte_eco: 29 passed | SIGNOFF PASS bte_eco: 29 passed | `runs/release_pass.rst`, `runs/release_1_1.rst` |

## Release 1.1: the clock tree by plan

Release 1.1 rebuilds the clock tree by plan (`doc/plan.rst`, Clock tree): a subtree for each channel part, fence, clock gate and SRAM, a trunk from a root at the registers' centre, and ladders of rung and entry buffers that match every subtree's arrival, with no padding. The ladders are matched at the tree stage on placement estimates, again in the global-route stage on global-route estimates (`flow/clock_match.tcl`), and once more in the base's first ECO round on the sign-off's parasitics. The clock nets alone, drawn from each release's base (`make clock-picture`):

| Clock nets, release 1.0 | Clock nets, release 1.1 |
|---|---|
| ![clock 1.0](runs/clock_tree_1_0.png) | ![clock 1.1](runs/clock_tree_1_1.png) |

| Figure (base) | 1.0 (9562e89) | 1.1 target | 1.1 (58c99a8) | Run |
|---|---|---|---|---|
| Clock skew, clk, late arrivals | 0.528 ns slow, 0.397 ns fast | 0.40 ns slow, 0.30 ns fast | 0.431 ns slow (missed), 0.222 ns fast | `check_layout`; `scripts/clock_report_run.tcl` on the final database with the sign-off's SPEF |
| Insertion delay, clk | 2.834 ns slow | 2.5 ns slow | 2.222 ns slow, 1.006 ns fast | same |
| Padding and delay buffers in the clock network | about 1,100 | none beyond the plan's cells and named corrections | none: group buffers, buf_4 rungs and entries are the plan's matching cells; the first ECO round moved or resized 21 entries and added 2 rungs, each named in its log | `clock_report`, ECO logs |
| Clock-network cells (clk and pclk) | 4,302, 99,026 um2 | | 1,874, 50,587 um2 | `clock_report` |
| Hold delay cells and buffers | 1,576 (284 delay cells and 23 buffers on port nets) | no port-net hold buffer on the worst setup paths | 1,260 (283 delay cells and 19 buffers on port nets); the four worst setup paths of func run between registers, and the fifth (+0.235 ns, `soft_in_data[27]` to the west stage) passes the port-net delay cell `hold30306` (target missed) | `clock_report`, `runs/paths_base.rst`, `runs/release_1_1.rst` |
| Clock power, typical corner, workload | 34.9 mW | 26 mW | 20.9 mW, an estimate | sign-off `power`, `scripts/power_groups.py` |
| Total power (`power_mw`) | 101.5 mW | 93 mW | 87.3 mW, an estimate | same |
| Setup and hold, every mode and corner | +0.050 ns, +0.038 ns | met | +0.028 ns, +0.050 ns | sign-off `slack` |
| Utilization (`check_layout`) | 52.6% | 51.0% to 53.0% | 51.3% (revision 51.2%) | `check_layout` |
| Outline, pins, pin order | frozen | unchanged | unchanged | sign-off `frozen` (revision), `check_layout` |
| Sign-off verdict | SIGNOFF PASS bte, bte_eco | SIGNOFF PASS on both | SIGNOFF PASS bte (28 passed), SIGNOFF PASS bte_eco (29 passed) | `runs/release_1_1.rst` |

The skew target of 0.40 ns at the slow corner is missed after four attempts, each recorded in `runs/clock_plan_tree.rst`: ladders matched on placement estimates (0.452 ns at global route, not routed), matched again on global-route estimates (0.293 ns at global route, 0.464 ns routed, 0.506 ns after entry resizes in the ECO rounds), and matched once more in the first ECO round on the sign-off's parasitics (0.374 ns on the routed base of an earlier working pass at 670bc13, 0.431 ns in the release run). What limits it: the matching counts each rung's delay as fixed, but a rung's net is shared by several entries, and moving a far entry onto it lengthens that net and delays its neighbours (in the release run the round moved the west pass-through entry onto `spine_0`'s rung 1, and the two subtrees already there came out 0.17 ns later). The fast-corner skew, insertion, power and utilization targets are met; the hold-cell target is missed on one of the ten worst setup paths (below).

## Status

Release 1.1 is tagged `release-1.1` at 58c99a8, the commit of its release run, and is the release for integration. Both revisions give SIGNOFF PASS from that one run, with the project's scan-shift, four-state and layout checks passing on each. `signoff run --release` in the same clone gave SIGNOFF PASS bte (29 checks) and SIGNOFF PASS bte_eco (30 checks), the record compared with `runs/signoff.csv` in each; at a release the sign-off leaves the kit's extra DRC rules out for a design of this size, and they ran and passed in the run's own sign-off. The hand-off views of both revisions (`make views`) were built in that clone from the run's databases and the sign-off's parasitics, and each model was read back against the flat block (`runs/release_1_1.rst`, `doc/integration.rst`). `signoff/pending` is empty. The lock's files equal the project's copies (`signoff lock`: LOCK PASS); the sign-off's `lock` check is not applicable in a clone, which has no lock folder beside it. Commits after 58c99a8 add records, documents and `scripts/paths_rst.py` (which writes the worst-path records), and change no stage of the flow.

Release 1.0 (tag `release-1.0`, commit 9562e89, `runs/release_pass.rst`) stays buildable from its tag: its release pass gave SIGNOFF PASS bte (28 checks) and bte_eco (29 checks), and `signoff run --release` passed on both. A `make signoff` of release 1.0 in a fresh clone at fdd9928, with an empty build folder, an empty `HOME` and eight threads, was reported to take 177 minutes and end `signoff: 9 passed, 0 failed`, with the README's figures; its log is not kept here.

Open:

- Frame spacing: the 2,100-cycle retrain bound holds only when boresight blocks are at least 1,100 cycles apart. The requirements give no frame spacing, and this stays an open question to the block owner.
- DRC: the block is delivered without metal fill, which the chip adds at its own level, so the deck's density rules are not run on the block.
- Clock skew at the slow corner: 0.431 ns against the 1.1 target of 0.40 ns (limit 0.55 ns for the base, met), for the cause given above. A matching pass that re-reads the rung nets after each move, or moves that stay within a rung's neighbourhood, would be the next step.
- Two clock nets still cross a macro: an entry wire across the reciprocal table (`clknet_entry_23`, 2 pins) and a leaf of one gate, 8 pins, that lie on both sides of the rounded-tap macro (`clknet_1_0__leaf__119469_`).
- Hold cells on the pass-through port nets: 283 delay cells and 19 buffers (284 and 23 in 1.0). The fifth worst setup path of func (+0.235 ns, `soft_in_data[27]` to `passthrough.west_data[27]`) passes one of them (`hold30306`, a delay cell between the pin and the port buffer), so the 1.1 target of no port-net hold buffer on the worst setup paths is missed there; the four worst paths run between registers. Why hold repair needs cells this long on inputs whose registers arrive within 0.04 to 0.07 ns of the mean clock arrival has not been traced.
- The views have not been read by a chip-level flow.

Known weaknesses of the bench: bits 14 and 15 of `DROP_COUNT` and its limit of 65,535 are never reached. Every drop takes a whole block of 64 beats, so the limit needs about 4.5 million cycles once the retrains that still find a slot are counted, and the bench simulates about 37,000 cycles a second. That alone would take about two minutes against the 40 s budget of all twelve runs, which take about 32 s now, and bit 14 alone would add about 15 s. The specification gives no way to preset the counter, so `burst` still stops at 8,254 drops. One control mutant survives (survivor 98: `beam_banks.banks[0].sram.write` stuck at 0 in the read enable `~write` of `rtl/bte_sram_256x64.sv`, line 16). It keeps the read enable of bank L on during writes, so the macro's output takes the written word. By a reading of the beam banks' RTL, which is no proof, no port can see this: the beam banks never grant a monopulse or window read of a bank in a cycle in which it is written, and both readers take the word from the read register two cycles after the grant, one cycle before a write in between could reach that register. No document states what the read enable must do during a write, and the bench does not look inside the design, so there is no check for it. The four-state run sees one steering command and one tap update with zero or unit data.

After release 1.0 the bench gained two checks, in commits e2d2662 and 1c205e4, which change only the bench and its cases (`runs/bench_gaps.rst`). `STATUS` bits 0 and 1 are judged each on its own in `apb_access`, where 24 reads swept through the service of a group must show the monopulse busy alone and later the angle loop busy alone. A write-back that waits for a send is reached at five points of the update in `tap_resend`, with waits of 5 to 15 cycles. The sign-off's lock, design, bench, coverage and mutants groups pass with them, and release 1.1's run includes them; release 1.0's run checked the two bits only together and reached that write-back at one point.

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

The CI sequence was last run through `.ci/run` in a fresh clone of commit e8c214e, with an empty `HOME` and eight threads, and ended `ci: 6 passed, 0 failed` in 10 minutes. Later commits change only the README. It covers the flow up to placement, so the clock, routing and ECO stages of release 1.1 do not run in it; `make signoff` runs them.

Stages, each saving a database in `build/bte/`: `make synth`, `floorplan`, `pdn`, `place`, `reset`, `cts`, `repair`, `test_hold`, `global_route` (two sessions: global route and clock matching, then repair), `detail_route`, `eco` and `gds`. `make clock-picture` draws the base's routed clock nets alone to `build/bte/clock_tree.png`, and `scripts/clock_report_run.tcl` and `scripts/power_groups.py` report the tree by region, level and cell kind and the power by group. A stage runs again when the content of one of its inputs changes. `make cases` regenerates the bench inputs.

`make paths` writes the ten worst setup and hold endpoints of each mode, and the pilot and tap port slacks, from the final database and the sign-off's parasitics of each revision, and `scripts/paths_rst.py` writes them into `runs/paths_base.rst` and `runs/paths_eco.rst`. `scripts/write_pin_order.tcl` writes both pin order files from the floorplan's pins; the layout check then holds each final layout to its file. Always give make the same `THREADS` (8): the stamps hold the thread count, so another count rebuilds every stage from synthesis.

`make revision` builds the interface ECO revision in `build/bte_eco` from the base's final database, and `signoff/bte_eco.toml` signs it off; `make signoff` runs both. `make views` writes the hand-off views of both revisions (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supplies, SPEF per corner, SDC per mode) to `build/bte/views` and `build/bte_eco/views`, and reads each model back against the flat block (`doc/integration.rst`). By default each revision's views extract their own parasitics in a sign-off run; after `make signoff`, `VIEW_PARASITICS_bte=build/signoff/bte/parasitics` and `VIEW_PARASITICS_bte_eco=build/signoff/bte_eco/parasitics` take the sign-off's instead, which the build accepts only when that report names the database's hash.
