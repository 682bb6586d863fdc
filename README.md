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
| DRC, LVS, antennas, routing | clean | clean (no fill, so the density rules are left to the chip) | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: open rtl, slack, electrical | `runs/second_pass.rst` |

## Status

The design is not signed off. The figures above are those of the second full pass, the last one that reached GDS and a full sign-off. The scripts have changed since, to fix each class of miss at its cause, and no database built from the current scripts has been routed.

Closed since the second pass (each with its record):

- Register comparison with the RTL: unpacked arrays keep their names through synthesis, and the RTL no longer holds constant or duplicate registers. On the synthesized netlist the `rtl` check lists 0 of 7,561 registers, against 781 (`runs/rtl_check.rst`). The bench passes all twelve runs on the changed RTL.
- Reset distribution: a stage of its own builds a balanced tree of buf_16 and buf_8 from a synchronizer placed at the load centroid. Recovery after global route on the frozen outline is 4.94 ns against 0.66 ns (`runs/reset_tree.rst`).
- Port and SRAM read registers are fenced at their pins, and the tap registers stand at the spine's east end for the interface ECO. The worst register-to-pin distance at placement falls from 2,626 to 129 um (`runs/place_regions.rst`). The layout and placement checks bound it (200 um to a port pin, 60 um to a macro pin).
- The timing ECO runs in rounds on the sign-off's parasitics, gives over-limit nets a buffer at their driver, and aims the clock of each SRAM and early leaf on routed arrivals. Tried on the second pass's database, two rounds cleared every slew miss and brought clk skew from 0.722 to 0.498 ns (`runs/eco_rounds.rst`).
- The bench's known gaps are closed inside its twelve runs (`runs/bench_gaps.rst`).
- The interface ECO revision (`make revision`, `signoff/bte_eco.toml`) and the hand-off views (`make views`) are built by make. A trial revision on the second pass's database passed frozen (0.12% of cells added), slack, clocks, routing, antennas, equiv and gatesim.

Open:

- Global routing of the current placement overflows at the west end of the pass-through corridor (549 to 1,085 gcells in five attempts; 20 in a sixth, uncommitted attempt that puts each port buffer beside its register rather than at its pin, `runs/global_route_corridor.rst`). Until it is cleared there is no routed base database, so `slack`, `electrical`, the skew item of the layout check and `rtl` on a layout stand in `signoff/pending` with the second pass's figures.
- `doc/pins_base.csv` holds the second pass's pins. The floorplan now gives the pilot, steering and APB pins spans of their own, so the file must be renewed from the next base layout, or the floorplan must place pins from it.
- The electrical check also asks for a buffer at every switching port (177 ports lacked one at the second pass). Port buffers are now inserted at placement; stacked at the west pins, they are the main cause of the corridor overflow.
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

`make signoff` rebuilds the layout to GDS (`make gds`), runs `signoff run signoff/bte.toml` with every group, and then the project's own checks: `scripts/scan_shift.sh` (shifts through all eight chains of the final netlist), `scripts/four_state.sh` (no control output unknown after reset, in Icarus) and `scripts/check_layout.tcl` (utilization, aspect ratio, pin sides and order, and insertion delay and skew over every register and SRAM clock pin at both corners, on the sign-off's SPEF). `RECORD=1` renews `runs/signoff.csv`.

The CI sequence was last run through `.ci/run` in a fresh clone of commit fd5dabd (later commits change only documents and records), with an empty `HOME` and eight threads, and ended `ci: 6 passed, 0 failed` in 9 minutes.

Stages, each saving a database in `build/bte/`: `make synth`, `floorplan`, `pdn`, `place`, `reset`, `cts`, `repair`, `test_hold`, `global_route`, `detail_route`, `eco` and `gds`. A stage runs again when the content of one of its inputs changes. `make cases` regenerates the bench inputs.

`make revision` builds the interface ECO revision in `build/bte_eco` from the base's final database, and `signoff/bte_eco.toml` signs it off; `make signoff` runs both. `make views` writes the hand-off views of both revisions (GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist with and without supplies, SPEF per corner, SDC per mode) to `build/bte/views` and `build/bte_eco/views`, and reads each model back against the flat block (`doc/integration.rst`).
