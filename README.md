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

The design is **not signed off**: the whole sign-off run S3 on the final layout was still running when these figures were written, and the project's skew script reads one east port register 0.3 ps outside the clocks check's window. The RTL is frozen at commit `e87e78b`. The layout
figures come from run F6, the final layout that `make signoff` rebuilt from a
clean checkout of commit `c5e7da7`, and from the whole sign-off run S3 on it
(see [runs/runs.rst](runs/runs.rst) and the run record The 5:1 outline and the
grid). Later commits change documents only. Timing through the SRAM macros
rests on their typical-only views, derated by 10%, and is an estimate, as are
power and static drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | flow +13.2 ps setup, +7.6 ps hold; sign-off on F5, one repair earlier, +3.0 ps setup, +7.5 ps hold | S3 |
| Fabric clock | 1250 ps | met (in the same slack check) | S3 |
| Port budgets | per interface | met in the slack check | S3 |
| Port registers near the mean clock | within 35.5 ps | 35.8 ps at `u_feedthrough.east_data[57]` by the project's script (SS); the check itself read 27.1 ps on run G1 | S3, F6 |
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
| Static drop | 2% a rail | VDD 1.69%, VSS 1.82% on run G2, the same grid | S3 |
| SLVT share | at most 35% of cells | 14.2% | F6 |
| DRC, LVS | no marker beyond a stock block's | no M5.W.3 marker on run G2 (119 of 594 windows judged); LVS passes on S3 | S3 |
| Bus plan | every segment positive | every segment positive; 8 station members beyond the 50 um reach (open) | F6 |

What is closed on run S3 so far: size, structure, design, placement, grid,
equivalence of the final netlist with the synthesized one, crossings,
coverage, LVS and the rtl check. The project's own scripts on F6 pass the
utilization, SLVT share, floorplan and scan (35,490 flops on 17 chains),
scan shift, four-state, flow check and hand-off checks.

What is open: the rest of run S3, the record it writes, and two of the
project's own checks on F6. The skew script reads the east edge's worst port
register 35.8 ps from the mean clock arrival, against 35.5 ps, and the bus
plan fails eight registers that stand more than 50 um from their station's
median (the feedthrough's west valid bit at 208.7 um, for one), for which a
fence a station is the next step.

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
