# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

STATUS_TABLE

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

It runs the sign-off command's function checks (lock, design, bench and
mutants), synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
