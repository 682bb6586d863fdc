# avocado-bte: beam-tracking and equalizer-training engine

`bte` is the beam-tracking and equalizer-training engine of an E-band point-to-multipoint hub radio. It serves up to 32 terminals: it estimates a 12-lag channel for each of five receive beams from 128-symbol pilot blocks, turns the four offset beams into azimuth and elevation steering commands through a second-order loop per terminal, and retrains each terminal's 16-tap equalizer by delayed LMS from its boresight block. A 194-bit soft-symbol bus passes through the block with a latency of exactly two cycles. The block is implemented in IHP SG13G2 at 135 MHz with 11 SRAM macros, by RTL, OpenROAD-flow-scripts synthesis and the project's own OpenROAD stages.

![Routed layout](runs/layout_routed.png)

The picture is the routed database of the first full pass (`runs/first_pass.rst`, flow of commit 8fd002f). Macros are green, signal wires are shown, and the supply straps are hidden.

## Targets and results

Figures are from the runs named in the last column. Sign-off figures use extracted parasitics at the slow, typical and fast corners; the power figure is at the typical corner on the workload's activity.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, every mode, slow corner | 7.407 ns | setup -0.018 ns on 1 of 15,838 endpoints | first pass |
| Hold and removal, every mode and corner | met | -0.049 ns (port hold, fast), -0.109 ns (reset removal, capture) | first pass |
| Pilot symbols a cycle | 2.0 | 2.0 | bench `workload` |
| Steering latency | 80 cycles | 48 cycles | bench `workload` |
| Retrain latency (frame condition met) | 2,100 cycles | 1,082 cycles | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `workload` |
| Standard cells | about 32,000 (estimate) | 61,925 at synthesis | sign-off `size` |
| Utilization (final layout) | 52% | 53.8% on the first outline; the frozen outline gives 51.9% for the same area | first pass |
| Aspect ratio | 3:2 | 1.500:1 | `check_layout` |
| Clock insertion delay | 3.0 ns | 2.88 ns (clk, slow) | `check_layout`, first pass |
| Clock skew | 0.6 ns | 1.01 ns (clk, slow), 0.45 ns (fast), 0.09 ns (pclk) | `check_layout`, first pass |
| Static IR drop | 3% per rail | 0.13% (VDD), 0.09% (VSS) | first pass |
| Power | | 95.6 mW, typical corner, workload | first pass |
| DRC, LVS, antennas, routing | clean | clean (DRC density not checked by the deck) | first pass |

## Status

Closed: the specification (`doc/interface.rst`), the reference model, the full RTL at full size, and the self-checking bench, whose runs pass on the RTL and, through the sign-off's gate-level runs, on the synthesized and final netlists from random and all-ones starts. Coverage (99.6% of lines, 98.6% of branches) and mutants pass their bars. The flow runs from synthesis to GDS at full size, and `make signoff` rebuilds the layout from the sources and runs the full sign-off with the project's own checks. The first full pass is clean in DRC, LVS, antennas, routing, IR drop, equivalence and crossings.

RTL freeze is declared at the tag `rtl-freeze`. The outline is fixed from the first routed pass: die 2483.52 x 1655.64 um (die_area_um2 4,111,815), core 2463.36 x 1632.96 um at margins of 10.08 um and 11.34 um, 3:2, which puts that pass's 1,259,110 um2 of standard cells and 827,918 um2 of macros at 51.9%. RTL changes from here on need a reason from a report, a review or a failing test.

Open (the sign-off items among them stand in `signoff/pending`):

- Timing: an 18 ps setup miss, port hold at the fast corner and the reset's removal in the test modes, and electrical misses at SRAM pins. The flow now repairs test-mode hold before global routing and runs an ECO on the sign-off's parasitics.
- Clock tree: 1.01 ns of skew at the slow corner, set by one clock gate that drove its branch's wire directly, and eight clock pins over 150 ps at the typical corner. The tree stage now buffers each gate's output and gives far registers a buffer of their own.
- The sign-off's register comparison with the RTL (`rtl`) lists 781 registers, around registers that synthesis merged. The synthesized and final netlists are equivalent and the bench passes on both, but the cause is not yet found.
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
