# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The routed layout of run F2 (west on the left): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west.*

## Status

The design is **not signed off**. The RTL is frozen at commit `e87e78b`.
The layout figures come from run F4, which the flow at the head of this
repository makes from that RTL (two lanes), and from run F2, which differs
from it only in the macros' clock leaves and has the same power grid; the
bench figures come from the whole sign-off run S2 (see
[runs/runs.rst](runs/runs.rst)). Timing through the SRAM macros rests on
their typical-only views, derated by 10%, and is an estimate, as are power
and static drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +7.5 ps, hold +5.0 ps, both modes and corners | F4 |
| Fabric clock | 1250 ps | met (in the same slack check) | F4 |
| Port budgets | per interface | met; port registers within 25.0 ps of the mean at SS by the project's script (35.5 allowed) | F4 |
| Attribute read latency | at most 6 cycles | 6 | S2 bench |
| Feedthrough latency | at most 4, equal for every bit | 3 | S2 bench |
| Primitives a clock | at least 0.97 | 0.9921 | S2 bench |
| Fragments a lane a clock | at least 0.97 | 1.0000 | S2 bench |
| Full-slot primitives a clock | at least 0.121 | 0.1249 | S2 bench |
| Size | about 85,000 cells, LANES 2 to 5 | 97,704 synthesized cells at LANES = 2 | S2 |
| Outline | 5:1, 56% starting utilization | die 525.636 x 106.920 um, core 53,487 um2 | F2 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | F2 |
| Static drop | 2% a rail | VDD 2.04% (open), VSS 1.64% | F2 |
| SLVT share | at most 35% of cells | 10.7% | F2 |
| DRC, LVS | no marker beyond a stock block's | LVS passes; DRC has 9,670 markers of M5.W.3 (open) | F2 |
| Bus plan | every segment positive | every segment positive | F2 |

What is open stands in [signoff/pending](signoff/pending) with its figure.
What is closed: the function checks (bench, coverage, mutants, and gate-level
simulation and the rtl check on run S2), equivalence with the RTL, structure,
crossings, setup and hold slack in both modes at both corners, electrical
limits, placement, the grid, routing and LVS, and the project's own scan
shift, four-state, flow, floorplan and bus plan checks.

Run F3 tried 0.6 um straps and two strap pairs over the line-state table.
The via stacks kept five cuts, so rule M5.W.3 stayed, and the flow's setup
slack fell to -31.8 ps, so the change was taken back.

RTL freeze is declared at commit `e87e78b`. At the starting utilization of
56%, the frozen netlist gives a die of 525.636 by 106.920 um with a core of
521.316 by 102.600 um (5.08:1) at 2.160 um from the die edge, on the
placement grid.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The design plan: units, memories, clocks, floorplan, sizes and budgets |
| [doc/interface.rst](doc/interface.rst) | The interface specification: ports, formats, registers, rasterization rules, ordering |
| [doc/design_review.rst](doc/design_review.rst) | The review findings with their fixes and tests |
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
| `make handoff` | The hand-off views: GDS, LEF, pin order, Liberty, SPEF, SDC and netlist |
| `make signoff` | The final layout from a clean checkout, the sign-off command and the project's own scripts |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
