# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The final layout of run F8 (west on the left, 530.55 by 106.11 um): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west, and the fenced stations and group registers in the channel and beside the pins of both edges.*

## Status

Release 1.1 is the tag `v1.1`, on commit `5479e9e`. The sign-off command
passes the final layout: run S5, the whole `signoff run signoff/lpu.toml
--record` that `make signoff` ran on the layout that it rebuilt from a clean
checkout of commit `3521bce` (run F8), gave **SIGNOFF PASS** with 27 checks
and wrote [runs/signoff.csv](runs/signoff.csv). The project's own scripts
pass on F8: scan shift through all 17 chains, the four-state run, the
floorplan and scan check, utilization, SLVT share, skew and insertion
delay, the flow check at both corners, and the bus plan with every segment
positive and every station within its reach. One own check stays open, on
the hand-off views rather than the layout: the read-back check of the slow
timing view finds the view 13.8 ps more optimistic than the layout at one
port, where it allows 10 ps. It stands in [signoff/pending](signoff/pending).
`signoff run signoff/lpu.toml --release` (run R2) on F8, with that row in
the pending list, gave SIGNOFF PASS with 28 checks, its record check
among them (21 of 21 figures within their bounds of runs/signoff.csv). The
command does not judge the project's own rows, so that verdict does not
close the hand-off row.

The figures come from commit `3521bce`, at which F8 was built and S5 ran;
F8 is identical, stage by stage, to the trial layout T1. Later commits
change documents, the pending list and `runs/`. The RTL is frozen at commit
`e87e78b`. Timing through the SRAM macros rests on their typical-only
views, derated by 10%, and is an estimate, as are power and static drop.
See [runs/runs.rst](runs/runs.rst) and its record The station fences in the
release. Release 1.0 (tag `v1.0`) is the earlier layout F7, on which two
own scripts missed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +24.7 ps, hold +6.3 ps, both modes at every corner (45 of 45 slack items) | S5 |
| Fabric clock | 1250 ps | met (in the same slack check) | S5 |
| Port budgets | per interface | met in the slack check | S5 |
| Port registers near the mean clock | within 35.5 ps | 12.7 ps at `u_frag_output.stall` (clocks check, SS); 13.9 ps at the same register by the project's script (SS), 11.6 ps (FF) | S5, F8 |
| Clock insertion and skew | (reported) | `clk` 388.4 ps mean arrival, 53.6 ps skew (clocks check, SS); the project's script reads 417.8 ps and 56.5 ps (SS), 262.5 ps and 41.2 ps (FF), `hclk` 111.2 ps and 1.4 ps (SS) | S5, F8 |
| Slew, capacitance | 160 ps, Liberty limits | worst slew 141 ps at SS, no pin over | S5 |
| Attribute read latency | at most 6 cycles | 6 | S5 bench |
| Feedthrough latency | at most 4, equal for every bit | 3 | S5 bench |
| Primitives a clock | at least 0.97 | 0.9921 | S5 bench |
| Fragments a lane a clock | at least 0.97 | 1.0000 | S5 bench |
| Full-slot primitives a clock | at least 0.121 | 0.1249 | S5 bench |
| Size | about 85,000 cells, LANES 2 to 5 | 97,704 synthesized cells at LANES = 2 | S5 |
| Outline | 55,900 to 56,600 um2, 4.97 to 5.03:1 | die 530.55 x 106.11 um, 56,297 um2, 5.00:1 | S5 goals |
| Utilization | 56% at the start | 55.9% from synthesis, 68.7% placed and routed | F8 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | S5 |
| Static drop | 2% a rail | VDD 1.75%, VSS 1.47% | S5 |
| Power | (reported) | 255.2 mW at TT on the workload (estimate) | S5 |
| SLVT share | at most 35% of cells | 17.9% | F8 |
| DRC, LVS | no marker beyond a stock block's | drc passes on the 119 of 594 windows that the command judged (182,552 markers in 17 rules that stock blocks break too are not judged); LVS passes | S5 |
| Bus plan | every segment positive | every segment positive, every station member within 50 um of its median | F8 |
| Hand-off views | read back and agree with the layout | slow timing view 13.8 ps more optimistic than the layout at `attr_rreq_beat[1]` (10 ps allowed, open); the fast view passes (7.8 ps at the same port); the LEF, GDS and both SDC files read back | F8 |

Closed on run S5: every check of the sign-off command (size, structure,
design, the bench, placement, coverage, grid, equivalence, crossings, LVS,
the rtl check, electrical, parasitics, slack, corners, macros, power, the
static drop, gate-level simulation, DRC, mutants, exceptions, clocks,
constrained, SDC, routing and the goals). The project's own scripts pass
utilization, SLVT share, skew and insertion delay, the flow check at both
corners, floorplan and scan (35,490 flops on 17 chains), scan shift, the
four-state run and the bus plan, on F8.

Open:

* The hand-off check of the slow timing view: the view times the setup of
  `attr_rreq_beat[1]` (falling, against `clk`) 13.8 ps better than the
  routed layout, where the check allows 10 ps. The port has over 700 ps of
  slack. The view's writer sets that arc 12.7 ps below its own timing of
  the same path before derates; the cause has not been found.
* The project's skew script reads clock arrivals about 30 ps later than the
  clocks check on the same layout (mean 417.8 against 388.4 ps at SS). Both
  pass and name the same worst register, but the offset is not explained.
* The static drop on VDD rose from 1.41% (F7) to 1.75% (F8), within the 2%
  limit and the plan's margin of about 1.8%; the rise is not analysed.
* The sign-off DRC judged 119 of the die's 594 windows.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The design plan: units, memories, clocks, floorplan, sizes and budgets |
| [doc/interface.rst](doc/interface.rst) | The interface specification: ports, formats, registers, rasterization rules, ordering |
| [doc/integration.rst](doc/integration.rst) | The integration notes: outline, pins, supplies, clocks, resets, budgets and views |
| [doc/design_review.rst](doc/design_review.rst) | The review findings with their fixes and tests |
| [doc/verification.rst](doc/verification.rst) | The testbench, its runs, coverage and mutants |
| [doc/verification_models.rst](doc/verification_models.rst) | The protocol models of the slot protocol and the group buffer |
| [doc/bus_plan.rst](doc/bus_plan.rst) | How the bus plan is taken from the routed database |
| [runs/runs.rst](runs/runs.rst) | The table of runs, with a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and which runs each step |

## Building

You need the machine's EDA tools (see [tools/README.rst](tools/README.rst)),
Verilator, OpenROAD and KLayout, the ASAP7 platform in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. Make `build/` a link to a folder with
room (the layout takes several GB), or let make create it.

| Command | Result |
|---|---|
| `make bench` | The ten testbench runs in Verilator, with the workload's figures |
| `make synth` | The synthesized netlist, `build/synth/lpu.v` |
| `make final` | The flow from floorplan to the final layout, a database and a DEF a stage |
| `make gds` | The final GDS |
| `make equivalence` | Equivalence of a netlist with the RTL |
| `make scan-shift`, `make xcheck` | The scan shift simulation and the four-state check after reset |
| `make bus-plan` | The bus plan from the routed layout |
| `make handoff` | The hand-off views: GDS, LEF, pin order, Liberty, SPEF, SDC for both modes and netlist |
| `make handoff-selftest` | Each hand-off check run on a damaged copy of its view |
| `make signoff` | The final layout from a clean checkout, then the sign-off command at six jobs (`SIGNOFF_JOBS`) with the project's own scripts beside it; the command's report follows theirs and stays in `build/signoff.log` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Run S5 took 2 h 31 min after a 40 min build |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
