# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The final layout of run F7 (west on the left, 530.55 by 106.11 um): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west, and the fenced stations and group registers in the channel.*

## Status

Release 1.0 is the tag `v1.0`, on commit `41e22f8`. The sign-off command passes the final layout:
run S4, the whole `signoff run signoff/lpu.toml --record` that
`make signoff` ran on the layout that it rebuilt from a clean checkout (run
F7), gave **SIGNOFF PASS** with 27 checks and wrote
[runs/signoff.csv](runs/signoff.csv). The design is **not signed off**,
because two of the project's own scripts still miss on that layout: the
skew script reads one east port register 35.8 ps from the mean clock
arrival (window 35.5 ps), and the bus plan finds eight station registers
beyond its 50 um reach. Both stand in [signoff/pending](signoff/pending).

The figures come from commit `1581c94`, at which F7 was built and S4 ran
(the clean clone was built at `033abb3` and brought forward to `1581c94`,
which adds the polish stage, so that only that stage, the final stage and
the GDS were rebuilt). Later commits change documents, the pending list and
`runs/`. The RTL is frozen at commit `e87e78b`. Timing through the SRAM
macros rests on their typical-only views, derated by 10%, and is an
estimate, as are power and static drop. See [runs/runs.rst](runs/runs.rst)
and its record The polish stage and the release run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +3.6 ps, hold +7.5 ps, both modes at every corner (45 of 45 slack items) | S4 |
| Fabric clock | 1250 ps | met (in the same slack check) | S4 |
| Port budgets | per interface | met in the slack check | S4 |
| Port registers near the mean clock | within 35.5 ps | 31.4 ps at `u_frag_output.frag_data[88]` (clocks check, SS); 35.8 ps at `u_feedthrough.east_data[57]` by the project's script (open) | S4, F7 |
| Clock insertion and skew | (reported) | `clk` 370.6 ps mean arrival, 61.3 ps skew (clocks check, SS); the project's script reads 398.9 ps and 66.5 ps, `hclk` 119.8 ps and 1.8 ps | S4, F7 |
| Slew, capacitance | 160 ps, Liberty limits | worst slew 136 ps at SS, no pin over | S4 |
| Attribute read latency | at most 6 cycles | 6 | S4 bench |
| Feedthrough latency | at most 4, equal for every bit | 3 | S4 bench |
| Primitives a clock | at least 0.97 | 0.9921 | S4 bench |
| Fragments a lane a clock | at least 0.97 | 1.0000 | S4 bench |
| Full-slot primitives a clock | at least 0.121 | 0.1249 | S4 bench |
| Size | about 85,000 cells, LANES 2 to 5 | 97,704 synthesized cells at LANES = 2 | S4 |
| Outline | 55,900 to 56,600 um2, 4.97 to 5.03:1 | die 530.55 x 106.11 um, 56,297 um2, 5.00:1 | S4 goals |
| Utilization | 56% at the start | 55.9% from synthesis, 68.6% placed and routed | F7 |
| Signal layers, supply layers | M1 to M7, M8 and M9 | met | S4 |
| Static drop | 2% a rail | VDD 1.41%, VSS 1.08% | S4 |
| Power | (reported) | 255.2 mW at TT on the workload (estimate) | S4 |
| SLVT share | at most 35% of cells | 14.2% | F7 |
| DRC, LVS | no marker beyond a stock block's | drc passes on the 119 of 594 windows that the command judged; LVS passes | S4 |
| Bus plan | every segment positive | every segment positive; 8 station members beyond the 50 um reach (open) | F7 |

Closed on run S4: every check of the sign-off command (size, structure,
design, the bench, placement, coverage, grid, equivalence, crossings, LVS,
the rtl check, electrical, parasitics, slack, corners, macros, power, the
static drop, gate-level simulation, DRC, mutants, exceptions, clocks,
constrained, SDC, routing and the goals). The project's own scripts pass
utilization, SLVT share, the flow check at both corners, floorplan and scan
(35,490 flops on 17 chains), scan shift, the four-state run and every
hand-off check.

Open:

* The skew script reads `u_feedthrough.east_data[57]` 35.8 ps from the mean
  at the slow corner, against its 35.5 ps window, where the clocks check
  reads the same layout's worst port register at 31.4 ps. The two take the
  same registers, but the script's arrivals run about 28 ps later.
* The bus plan fails eight registers more than 50 um from their station's
  median, such as the feedthrough's west valid bit at 208.7 um. Every
  segment has positive slack.

`signoff run signoff/lpu.toml --release` (run R1) on F7, with the two rows
above in the pending list, gave SIGNOFF PASS with 28 checks, its record
check among them (21 figures within their bounds of runs/signoff.csv). The
command does not judge the project's own rows, so that verdict does not
close them.

Trial T1 fences every station at its pins or its place, from the same
netlist. Its layout reads 13.9 ps at the slow corner by the skew script,
passes the bus plan with every station member within its reach, and passes
sign-off's electrical, slack (+24.7 ps setup, against +3.6 ps on F7) and
routing checks. It has not been through a whole sign-off run, so it is the
next step, not the release, and its fences stand on the branch
`station-fences`.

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
| `make signoff` | The final layout from a clean checkout, then the sign-off command at six jobs (`SIGNOFF_JOBS`) with the project's own scripts beside it; the command's report follows theirs and stays in `build/signoff.log` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). A whole run took about 2 h 10 min after a 1 h 20 min build |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
