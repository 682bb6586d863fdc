# avocado-bte: beam-tracking and equalizer-training engine

`bte` is the beam-tracking and equalizer-training engine of an E-band point-to-multipoint hub radio. It serves up to 32 terminals: it estimates a 12-lag channel for each of five receive beams from 128-symbol pilot blocks, turns the four offset beams into azimuth and elevation steering commands through a second-order loop per terminal, and retrains each terminal's 16-tap equalizer by delayed LMS from its boresight block. A 194-bit soft-symbol bus passes through the block with a latency of exactly two cycles. The block is implemented in IHP SG13G2 at 135 MHz with 11 SRAM macros, by RTL, OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout, release 1.2](runs/layout_1_2.png)

The picture is the base's final database from the release 1.2 run (`runs/release_1_2.rst`): `make signoff` in a fresh clone at commit d2b4b04 with an empty build folder. Macros are the brown blocks in four rows, the blue band across the middle is the pass-through corridor with its register stages at both ends, pins are red, and the placement density is drawn in colour from blue (empty) to red (full). Signal wires and the supply straps are hidden. The pictures of releases 1.1 and 1.0 are `runs/layout_1_1.png` and `runs/layout_routed.png`.

## Targets and results

Release 1.2 figures are from its release run (`runs/release_1_2.rst`): `make signoff` with `RECORD=1` in a fresh clone at commit d2b4b04, with an empty build folder and an empty `HOME`, which built both revisions from synthesis to GDS and signed each off in one run of 169 minutes (`signoff: 9 passed, 0 failed`). Release 1.1 figures are from its release run at 58c99a8 (`runs/release_1_1.rst`), and release 1.0's are in `runs/release_pass.rst`. Sign-off figures use extracted parasitics at the slow, typical and fast corners in the modes func, capture and shift; power is at the typical corner on the workload's activity. Release 1.2 differs from 1.1 in three RTL mends (below); the flow, outline, pins and constraints are the same, and both revisions were laid out again from the mended RTL.

| Target | Limit | 1.1 (58c99a8) | 1.2 (d2b4b04) | Run |
|---|---|---|---|---|
| Core clock 7.407 ns, APB 20 ns, scan 40 ns: setup and hold | met | met in every mode and corner: setup +0.028 ns (func, slow), hold +0.050 ns (fast) | met in every mode and corner: setup +0.054 ns (func, slow), hold +0.050 ns (fast) | sign-off `slack` |
| Recovery and removal | met | met in every mode and corner | met in every mode and corner | sign-off `slack` |
| Slew, load and fanout | Liberty and SDC | met | met | sign-off `electrical` |
| Register comparison with the RTL | equal | all 7,533 registers equal | all 7,544 registers equal | sign-off `rtl` |
| Pilot symbols a cycle | 2.0 | 2.0 | 2.0 | bench `workload` |
| Steering latency | 80 cycles | 48 cycles | 48 cycles | bench `workload` |
| Retrain latency (frame condition met) | 2,100 cycles | 1,082 cycles | 1,082 cycles | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 | 2 | bench `workload` |
| Standard cells | about 32,000 (estimate) | 61,954 at synthesis, 81,069 placed | 62,210 at synthesis, 81,192 placed | sign-off `size`, `placement` |
| Utilization (final layout) | 52%, within one point | 51.3% | 51.2% | `check_layout` |
| Aspect ratio | 3:2 | 2483.52 x 1655.64 um die, 1.500:1 | the same | `check_layout` |
| Port and read registers at their pins | 200 um (port), 60 um (SRAM) | 129.4 um, 34.3 um at most | 140.3 um, 34.2 um at most | `check_layout` |
| Clock insertion delay | 3.0 ns | 2.222 ns (clk, slow), 1.006 ns (clk, fast), 1.000 ns (pclk, slow) | 2.055 ns (clk, slow), 0.936 ns (clk, fast), 0.988 ns (pclk, slow) | `check_layout` |
| Clock skew | 0.6 ns (0.55 ns for the base) | 0.431 ns (clk, slow), 0.222 ns (clk, fast), 0.056 ns (pclk, slow) | 0.499 ns (clk, slow), 0.208 ns (clk, fast), 0.034 ns (pclk, slow) | `check_layout` |
| Clock-pin slew, typical corner | 150 ps | 88.3 ps | 128.1 ps | sign-off `clocks` |
| Pilot input and tap output slack (base budgets) | met | +2.673 ns and +1.982 ns (func, slow) | +2.715 ns and +2.040 ns (func, slow) | `make paths`, `runs/paths_base.rst` |
| Static IR drop | 3% per rail | 0.103% (1.23 mV), an estimate (SRAM abstracts) | 0.103% (1.24 mV), an estimate | sign-off `ir` |
| Power | | 87.3 mW, of which 20.9 mW clock, typical corner, workload, an estimate | 86.6 mW, of which 20.1 mW clock, an estimate | sign-off `power` |
| DRC, LVS, antennas, routing | clean | clean (no fill, so the density rules are left to the chip) | clean (no fill) | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS bte: 28 passed | SIGNOFF PASS bte: 28 passed | `runs/release_1_1.rst`, `runs/release_1_2.rst` |

The interface ECO revision (`signoff/bte_eco.toml`), built by `make revision` in the same run from the base's final database:

| Target | Limit | 1.1 (58c99a8) | 1.2 (d2b4b04) | Run |
|---|---|---|---|---|
| Setup and hold, pilot input 3.85 ns and tap output 4.07 ns budgets | met | setup +0.057 ns, hold +0.050 ns | setup +0.054 ns, hold +0.050 ns | sign-off `slack` |
| Tap pins in the north half of the east edge, other pins and order unchanged | as `doc/pins_eco.csv` | 0 differences | 0 differences | `check_layout`, sign-off `frozen` |
| Clock tree, macros, outline, logic unchanged; at most 4% of cells added or moved | frozen | unchanged but for the 48 tap pins, the 48 `tap_wire_*` buffers and 6 antenna diodes on the old tap wires; none added, 54 removed, none moved or resized: 0% against 4% | the same: none added, 54 removed, none moved or resized | sign-off `frozen`, `goals` |
| Equal to the frozen RTL and to the base netlist | equal | `rtl` and `equiv` pass | `rtl` and `equiv` pass | sign-off |
| Clock insertion delay and skew | 3.0 ns, 0.6 ns | 2.221 ns and 0.431 ns (slow), 1.006 ns and 0.222 ns (fast) | 2.054 ns and 0.499 ns (slow), 0.936 ns and 0.208 ns (fast) | `check_layout` |
| Utilization | 52%, within one point | 51.2% | 51.2% | `check_layout` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS bte_eco: 29 passed | SIGNOFF PASS bte_eco: 29 passed | `runs/release_1_1.rst`, `runs/release_1_2.rst` |

## Release 1.2: RTL mends

Release 1.2 mends three defects of release 1.1's RTL (`runs/release_1_2.rst`), each with a test in an existing run of the bench that fails on the RTL of release 1.1 and passes on the mended RTL:

| Defect in 1.1 | Mend | Test |
|---|---|---|
| A read of the angle-state window during a terminal's first update after a core reset could return the memory's old elevation word. | `ANGLE_VALID` is set with the elevation write, not the azimuth write. | `core_reset`: reads of every terminal's elevation words swept across its first update |
| `LATE_COUNT` missed a retrain that finished 65,539 to 67,636 cycles (and every further multiple of 65,536) after its block, since the age was a 16-bit difference. | Each register that holds a block's stamp keeps an aged flag, which travels with the stamp to the late check. | `lost_dwell`: three retrains held by `CTRL.ENABLE` = 0 for about 66,000 cycles, in the tap sender, at the trainer's write-back and in a capture slot |
| A capture burst of more than 64 beats into the replayed memory stopped the simulation on the trainer's assertion, although the specification allows it. | The assertion checks that no symbol is taken from an empty read-ahead buffer. | `cut_block`: a 127-beat burst, with the taps compared with the model |

No functional ECO was made: both revisions were laid out again from the mended RTL, the interface revision by its ECO on the new base, with release 1.1's flow unchanged. The mended RTL adds 11 registers and 256 cells at synthesis, and the layout came out as follows against 1.1: the tree matched to 0.307 ns at global route (0.312 ns in 1.1), but read 0.540 ns routed (0.444 ns), and the first ECO round's matching brought it to 0.499 ns (0.431 ns). The insertion fell to 2.055 ns. The ten worst setup paths of func now all run between registers.

## Clock tree

Release 1.1 rebuilt the clock tree by plan (`doc/plan.rst`, Clock tree): a subtree for each channel part, fence, clock gate and SRAM, a trunk from a root at the registers' centre, and ladders of rung and entry buffers that match every subtree's arrival, with no padding. The ladders are matched at the tree stage on placement estimates, again in the global-route stage on global-route estimates (`flow/clock_match.tcl`), and once more in the base's first ECO round on the sign-off's parasitics. The clock nets alone, drawn from the base of each release (`make clock-picture`):

| Clock nets, release 1.0 | Clock nets, release 1.1 | Clock nets, release 1.2 |
|---|---|---|
| ![clock 1.0](runs/clock_tree_1_0.png) | ![clock 1.1](runs/clock_tree_1_1.png) | ![clock 1.2](runs/clock_tree_1_2.png) |

The project's own targets for the tree, set for release 1.1, against both releases since:

| Figure (base) | Target | 1.1 (58c99a8) | 1.2 (d2b4b04) | Run |
|---|---|---|---|---|
| Clock skew, clk, late arrivals | 0.40 ns slow, 0.30 ns fast | 0.431 ns slow (missed), 0.222 ns fast | 0.499 ns slow (missed), 0.208 ns fast | `check_layout`; `scripts/clock_report_run.tcl` on the final database with the sign-off's SPEF |
| Insertion delay, clk | 2.5 ns slow | 2.222 ns slow, 1.006 ns fast | 2.055 ns slow, 0.936 ns fast | same |
| Padding and delay buffers in the clock network | none beyond the plan's cells and named corrections | none: the first ECO round moved or resized 21 entries and added 2 rungs, each named in its log | none: the first ECO round moved or resized 39 entries and took 3 unused rungs out, each named in its log | `clock_report`, ECO logs |
| Clock-network cells (clk and pclk) | | 1,874, 50,587 um2 (1.0: 4,302, 99,026 um2) | 1,844, 49,484 um2 | `clock_report` |
| Hold delay cells and buffers | no port-net hold buffer on the worst setup paths | 1,260 (283 delay cells and 19 buffers on port nets); the fifth worst setup path of func passes the port-net delay cell `hold30306` (missed) | 1,138 (282 delay cells and 21 buffers on port nets); the ten worst setup paths of func run between registers (met) | `clock_report`, `runs/paths_base.rst` |
| Clock power, typical corner, workload | 26 mW | 20.9 mW, an estimate | 20.1 mW, an estimate | sign-off `power`, `scripts/power_groups.py` |
| Total power (`power_mw`) | 93 mW | 87.3 mW, an estimate | 86.6 mW, an estimate | same |
| Utilization (`check_layout`) | 51.0% to 53.0% | 51.3% (revision 51.2%) | 51.2% (revision 51.2%) | `check_layout` |

The skew target of 0.40 ns at the slow corner is missed in both releases after four attempts on 1.1's tree, each recorded in `runs/clock_plan_tree.rst`: ladders matched on placement estimates (0.452 ns at global route, not routed), matched again on global-route estimates (0.293 ns at global route, 0.464 ns routed, 0.506 ns after entry resizes in the ECO rounds), and matched once more in the first ECO round on the sign-off's parasitics (0.374 ns on the routed base of a working pass at 670bc13, 0.431 ns in the 1.1 release run, 0.499 ns in the 1.2 release run). What limits it: the offset from global-route estimates to routed parasitics (0.13 ns in 1.1, 0.23 ns in 1.2, against the 0.069 ns that the acceptance bound at global route assumed), and a matching that counts each rung's delay as fixed while a rung's net is shared by several entries, so that moving a far entry onto it lengthens that net and delays its neighbours. In the 1.2 run the latest subtree after the round is `clkbuf_entry_44` (the tap sender's `hold_upper` registers), left on `spine_7`'s rung 1 after the round moved its neighbour `clkbuf_entry_43` onto that rung. The fast-corner skew, insertion, power, utilization and hold-cell targets are met in 1.2.

## Status

Release 1.2 is tagged `release-1.2` at 5143937 and is the release for integration. Both revisions give SIGNOFF PASS from its release run at d2b4b04, with the project's scan-shift, four-state and layout checks passing on each. The clone was then moved to 5143937, whose changes from d2b4b04 are the bench's new tests (generator and cases), documents and the renewed `runs/signoff.csv`, none of them an input of a layout stage, and `signoff run --release` there gave SIGNOFF PASS bte (29 checks) and SIGNOFF PASS bte_eco (30 checks), running every group again on the same databases with the new tests and comparing the record with `runs/signoff.csv`; at a release the sign-off leaves the kit's extra DRC rules out for a design of this size, and they ran and passed in the run's own sign-off. The hand-off views of both revisions (`make views`) were built in that clone from the run's databases and the sign-off's parasitics, and each model was read back against the flat block (`runs/release_1_2.rst`, `doc/integration.rst`). `signoff/pending` is empty. The lock's files equal the project's copies (`signoff lock`: LOCK PASS); the sign-off's `lock` check is not applicable in a clone, which has no lock folder beside it.

Releases 1.1 (tag `release-1.1`, 58c99a8, `runs/release_1_1.rst`) and 1.0 (tag `release-1.0`, 9562e89, `runs/release_pass.rst`) stay buildable from their tags, with the RTL defects above. Their runs gave SIGNOFF PASS on both revisions.

Open:

- Frame spacing: the 2,100-cycle retrain bound holds only when boresight blocks are at least 1,100 cycles apart. The requirements give no frame spacing, and this stays an open question to the block owner.
- DRC: the block is delivered without metal fill, which the chip adds at its own level, so the deck's density rules are not run on the block.
- Clock skew at the slow corner: 0.499 ns against the 1.1 target of 0.40 ns (limit 0.55 ns for the base, met), for the causes given above. A matching pass that re-reads the rung nets after each move, or moves that stay within a rung's neighbourhood, would be the next step.
- Three clock nets cross a macro: two entry wires (`clknet_entry_38` across beam bank 3 and the rounded-tap macro, `clknet_entry_36` across the rounded-tap macro, 2 pins each) and a 6-pin leaf of the trainer's output gate across capture memory B (`clknet_4_12__leaf_lms.output_clock`).
- Hold cells on the pass-through port nets: 282 delay cells and 21 buffers. None lies on the ten worst setup paths of func in 1.2, but on the routed base, before the ECO rounds, the worst setup paths ran from `soft_in_data` pins through such delay cells (-0.618 ns at `soft_in_data[46]`, whose cell `hold30330` drove 333 fF), and after the first ECO round two of them were over their load limit until the second round repaired them. Why hold repair places cells this long, this far from the port buffers, has not been traced.
- Clock-pin slew: 128.1 ps at the typical corner against 150 ps, at `lms.rt_wr_data[33]` on the trainer's output gate, against 88.3 ps in 1.1. It meets the limit, and the cause of the rise has not been traced.
- The views have not been read by a chip-level flow.
- Bench time: the twelve runs take 45 to 46 s together against the sign-off's guidance of 40 s, which the tests of release 1.2 pushed past (below).

Known weaknesses of the bench: bits 14 and 15 of `DROP_COUNT` and its limit of 65,535 are never reached. Every drop takes a whole block of 64 beats, so the limit needs about 4.5 million cycles once the retrains that still find a slot are counted, and the bench simulates about 37,000 cycles a second. That alone would take about two minutes, against the 40 s budget of all twelve runs, and bit 14 alone would add about 15 s. The twelve runs take 45 to 46 s together on an idle machine, against the sign-off's guidance of 40 s (36 to 39 s before the tests of release 1.2, which add about 4 s; `burst` alone takes 19 to 22 s). The sign-off notes the excess, which slows its gate-level and mutant runs, and passes (`runs/release_1_2.rst`). The specification gives no way to preset the counter, so `burst` still stops at 8,254 drops. One control mutant survives (survivor 98: `beam_banks.banks[0].sram.write` stuck at 0 in the read enable `~write` of `rtl/bte_sram_256x64.sv`, line 16). It keeps the read enable of bank L on during writes, so the macro's output takes the written word. By a reading of the beam banks' RTL, which is no proof, no port can see this: the beam banks never grant a monopulse or window read of a bank in a cycle in which it is written, and both readers take the word from the read register two cycles after the grant, one cycle before a write in between could reach that register. No document states what the read enable must do during a write, and the bench does not look inside the design, so there is no check for it. The four-state run sees one steering command and one tap update with zero or unit data. The tests of release 1.2 do not reach retrain ages at the edges of the missed window or past later multiples of 65,536, the burst's 93-beat lower end, or the aged flag of an update being sent, which no port can show (`runs/release_1_2.rst`).

After release 1.0 the bench gained two checks, in commits e2d2662 and 1c205e4, which change only the bench and its cases (`runs/bench_gaps.rst`). `STATUS` bits 0 and 1 are judged each on its own in `apb_access`, where 24 reads swept through the service of a group must show the monopulse busy alone and later the angle loop busy alone. A write-back that waits for a send is reached at five points of the update in `tap_resend`, with waits of 5 to 15 cycles. The floorplan and layout checks take their shared procedures from `scripts/check_procs.tcl` (960d24b).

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

The CI sequence was last run through `.ci/run` in a fresh clone of commit b0eeb8e, with an empty `HOME` and eight threads, and ended `ci: 6 passed, 0 failed` in 11 minutes (at df51a33, with four threads beside the release run, in 14 minutes). Later commits change only the README. It covers the flow up to placement, so the clock, routing and ECO stages do not run in it; `make signoff` runs them.

Stages, each saving a database in `build/bte/`: `make synth`, `floorplan`, `pdn`, `place`, `reset`, `cts`, `repair`, `test_hold`, `global_route` (two sessions: global route and clock matching, then repair), `detail_route`, `eco` and `gds`. `make clock-picture` draws the base's routed clock nets alone to `build/bte/clock_tree.png`, and `scripts/clock_report_run.tcl` and `scripts/power_groups.py` report the tree by region, level and cell kind and the power by group. A stage runs again when the content of one of its inputs changes. `make cases` regenerates the bench inputs.

`make paths` writes the ten worst setup and hold endpoints of each mode, and the pilot and tap port slacks, from the final database and the sign-off's parasitics of each revision, and `scripts/paths_rst.py` writes them into `runs/paths_base.rst` and `runs/paths_eco.rst`. `scripts/write_pin_order.tcl` writes both pin order files from the floorplan's pins; the layout check then holds each final layout to its file. Always give make the same `THREADS` (8): the stamps hold the thread count, so another count rebuilds every stage from synthesis.

`make revision` builds the interface ECO revision in `build/bte_eco` from the base's final database, and `signoff/bte_eco.toml` signs it off; `make signoff` runs both. `make views` writes the hand-off views of both revisions (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supplies, SPEF per corner, SDC per mode) to `build/bte/views` and `build/bte_eco/views`, and reads each model back against the flat block (`doc/integration.rst`). By default each revision's views extract their own parasitics in a sign-off run; after `make signoff`, `VIEW_PARASITICS_bte=build/signoff/bte/parasitics` and `VIEW_PARASITICS_bte_eco=build/signoff/bte_eco/parasitics` take the sign-off's instead, which the build accepts only when that report names the database's hash.
