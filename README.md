# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The final layout of run F6 (west on the left, 530.55 by 106.11 um): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west, and the fenced stations and group registers in the channel.*

## Status

The design is **not signed off**, and release 1.0 is not tagged. The whole sign-off run S3 on the final layout had passed 17 checks and failed one (three pins over the slew limit) when the session that ran it ended, and 11 checks had not finished. The RTL is frozen at commit `e87e78b`. The layout
figures come from run F6, the final layout built in a clean checkout with an
empty build folder, whose every stage has the inputs of commit `c5e7da7`, and
from the whole sign-off run S3 that `make signoff` started on it (see
[runs/runs.rst](runs/runs.rst) and the run records The 5:1 outline and the grid
and The final layout at 5:1). Later commits change documents, the pending
list, the bus plan's repeater classes and the form of the touch-up scripts,
which rebuild F6's layout exactly. Timing through the SRAM macros
rests on their typical-only views, derated by 10%, and is an estimate, as are
power and static drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +3.0 ps, hold +7.5 ps on run F5 in both modes at every corner; S3 passed every slack item on F6 (45 of 45) | S3 |
| Fabric clock | 1250 ps | met (in the same slack check) | S3 |
| Port budgets | per interface | met in the slack check | S3 |
| Port registers near the mean clock | within 35.5 ps | 35.8 ps at `u_feedthrough.east_data[57]` by the project's script (SS), which read 1.3 ps above the check on run G1; the check did not finish on S3 | S3, F6 |
| Clock insertion and skew | (reported) | `clk` 398.9 ps mean insertion, 66.5 ps skew; `hclk` 119.8 ps, 1.8 ps (SS, project's script) | F6 |
| Attribute read latency | at most 6 cycles | 6 | S3 bench |
| Feedthrough latency | at most 4, equal for every bit | 3 | S3 bench |
| Primitives a clock | at least 0.97 | 0.9921 | S3 bench |
| Fragments a lane a clock | at least 0.97 | 1.0000 | S3 bench |
| Full-slot primitives a clock | at least 0.121 | 0.1249 | S3 bench |
| Size | about 85,000 cells, LANES 2 to 5 | 97,738 synthesized cells at LANES = 2 | S3 |
| Outline | 55,900 to 56,600 um2, 4.97 to 5.03:1 | die 530.55 x 106.11 um, 56,297 um2, 5.00:1 | S3 goals |
| Utilization | 56% at the start | 55.9% from synthesis, 68.6% placed and routed | F6 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | S3 |
| Static drop | 2% a rail | VDD 1.41%, VSS 1.08% (power and ir pass) | S3 |
| SLVT share | at most 35% of cells | 14.2% | F6 |
| DRC, LVS | no marker beyond a stock block's | no M5.W.3 marker on run G2 (119 of 594 windows judged); not finished on S3; LVS passes on S3 | S3 |
| Bus plan | every segment positive | every segment positive; 8 station members beyond the 50 um reach (open) | F6 |

Closed on run S3: size, structure, design, placement, grid, equivalence of
the final netlist with the synthesized one, the rtl check, crossings,
coverage, the bench, LVS, parasitics, corners, slack in both modes at every
corner, the macros, power and the static drop (VDD 1.41%, VSS 1.08%). The project's own scripts on F6 pass utilization,
SLVT share, floorplan and scan (35,490 flops on 17 chains), scan shift, the
four-state run, the flow check and every hand-off check.

Open:

* Electrical: three pins over the 160 ps slew limit at SS, worst 240 ps at
  `load_slew67651/A`, on a net that the router took round congestion after
  the last repair had timed it. Three routed repairs left 2, 6 and 3 such
  pins, and it stands in [signoff/pending](signoff/pending).
* Not finished on S3 when the session ended: drc, clocks,
  gatesim, mutants, routing, sdc, constrained, exceptions, goals, faults and
  record, so `runs/signoff.csv` has no row. Earlier runs passed drc (G2)
  and clocks (G1, 5,004 s) on layouts with the same
  grid and flow up to the ECO stage.
* The project's skew script reads one east port register 35.8 ps from the
  mean, against the check's 35.5 ps window.
* The bus plan fails eight registers more than 50 um from their station's
  median, such as the feedthrough's west valid bit at 208.7 um. A fence for
  each such station is the next step.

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
| `make signoff` | The final layout from a clean checkout, the sign-off command and the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
