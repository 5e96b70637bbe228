# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The final layout of run F12 (west on the left, 530.55 by 106.11 um): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west, and the fenced stations and group registers in the channel and beside the pins of both edges.*

## Status

Release 1.2 is the tag `v1.2`, on layout F12. It recovers power and area at
release 1.1's outline, pins, clocks, constraints and limits: each macro's
clock and the setup pipeline's stages now run behind clock gates, and the
hold repair pads only the ends that miss hold. The RTL is frozen for
release 1.2 at commit `95ce3cf`, and the figures come from commit
`e052fad`, from which a clean clone built layout F12 and `make signoff
SIGNOFF_ARGS=--record` ran the whole sign-off command on it (run S7):
**SIGNOFF PASS** with 28 checks, the lock check judged (3 of 3 items), the
row in [runs/signoff.csv](runs/signoff.csv), and all ten of the project's
own scripts passing, the bus plan among them. The release run, `signoff
run signoff/lpu.toml --release` on F12 after that row was committed (run
R4), gave **SIGNOFF PASS** with 29 checks, its record check among them
(21 of 21 figures within their bounds). Later commits change documents, `runs/`, the pending list and the form
of the routed stages' scripts, whose rebuild from F12's route stage (run
F12r) gave every stage database F12's MD5 sum. Timing through the SRAM
macros rests on their typical-only views, derated by 10%, and is an
estimate, as are power and static drop. See [runs/runs.rst](runs/runs.rst)
and its records Release 1.2 and The pull and mend stages (layout F12).

F12 is layout F10 (runs S6 and R3, the first layout of release 1.2) with
one register moved and three hold cells added: F10 passed the sign-off
command but missed the bus plan at the east read station's valid register,
which two routed stages after the upsize stage now pull back within reach
and repair (pull and mend).

Release 1.1 (tag `v1.1`, layout F8, runs S5 and R2) stays buildable: a
clean clone of its tag rebuilt F8 with every stage database equal to F8's
(run F8v). Release 1.0 is the tag `v1.0` (layout F7).

| Target | Specification or aim | F8 (release 1.1) | F12 (release 1.2) | Run |
|---|---|---|---|---|
| Power at TT on the workload | at most 191.4 mW (25% below F8) | 255.2 mW | **121.8 mW** (-52%) | S5, S7 |
| Standard cells' power (power less macros) | at most 65.9 mW (15% below F8) | 77.5 mW | **60.9 mW** (-21%) | S5, S7 |
| Placed cells | at most 134,800 (10% below F8) | 149,777 | **130,938** (-13%) | S5, S7 |
| Macros' power | (reported) | 177.7 mW | 61.0 mW | S5, S7 |
| Static drop | 2% a rail, with the cause of a change | VDD 1.75%, VSS 1.47% | VDD 1.77%, VSS 0.76% (see Open) | S5, S7 |
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +24.7 ps, hold +6.3 ps | setup +10.8 ps, hold +2.0 ps, both modes at every corner (45 of 45 slack items) | S5, S7 |
| Fabric clock, port budgets | 1250 ps, per interface | met | met | S5, S7 |
| Port registers near the mean clock | within 35.5 ps | 12.7 ps | 18.7 ps at `u_frag_output.frag_data[70]` (clocks check, SS); the project's script reads the same 18.7 ps (SS) and 17.7 ps (FF) | S7, F12 |
| Clock insertion and skew (`clk`, SS) | (reported) | 388.4 ps mean, 53.6 ps skew | 392.8 ps mean, 74.6 ps skew, the latest register being the moved one; the project's script reads the same, and 250.3 ps and 57.2 ps at FF; `hclk` 107.1 ps and 0.8 ps | S7, F12 |
| Slew, capacitance | 160 ps, Liberty limits | worst 141 ps | worst 135.9 ps at SS, no pin over | S7 |
| Attribute read latency | at most 6 cycles | 6 | 6 | S7 bench |
| Feedthrough latency | at most 4, equal for every bit | 3 | 3 | S7 bench |
| Primitives, fragments, full-slot primitives a clock | at least 0.97, 0.97, 0.121 | 0.9921, 1.0000, 0.1249 | 0.9921, 1.0000, 0.1249 | S7 bench |
| Size | about 85,000 cells, LANES 2 to 5 | 97,704 synthesized | 98,064 synthesized at LANES = 2 | S7 |
| Outline | 55,900 to 56,600 um2, 4.97 to 5.03:1 | 530.55 x 106.11 um | the same, 56,297 um2, 5.00:1 | S7 goals |
| Utilization | 56% at the start | 55.9%, 68.7% routed | 56.1% at the start, 66.6% routed | F12 |
| SLVT share | at most 35% of cells | 17.9% | 11.0% | F12 |
| Wire | (reported) | 1.872 m | 1.896 m | S5, S7 |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers on at least 288 of 594 windows (four draws) | 0 judged markers on at least 399 of 594 windows (ten draws; on S7's, 190,140 markers in 17 rules that stock blocks break too are not judged); LVS passes | S7, D8 to D16 |
| Bus plan | every segment positive, every station member within its reach | met | met: the east read station's farthest member 34.8 um from its median (reach 50 um) | F12 |
| Hand-off views | read back and agree with the layout | slow view 13.8 ps optimistic (open) | both timing views agree (slow at most 16.8 ps pessimistic and 0.3 ps optimistic, fast 9.1 and 0.1); LEF, GDS and both SDC files read back | F12 |

Closed on run S7: every check of the sign-off command (lock, size,
structure, design, the bench, coverage, equivalence, crossings, grid, LVS,
the rtl check, placement, electrical, parasitics, slack, corners, power,
the static drop, macros, gate-level simulation, exceptions, clocks,
constrained, SDC, mutants, DRC, routing and the goals). The project's own
scripts pass on F12, run by `make signoff` beside S7: utilization, SLVT
share, skew and insertion delay, the flow check at both corners, floorplan
and scan, scan shift through all 17 chains, the four-state run, the bus
plan and the hand-off views with every read-back check. The three power
and area targets are met. Release 1.1's open items are closed: the hand-off
model (the writer's dropped adder arc is put back into the setup tables,
record The hand-off timing model on F8), the skew script's offset (it now
takes each register's arrival midway between early and late, as sign-off
does, record Clock arrival in the skew script), the VDD drop's rise on F8
(traced to a clock leaf buffer on rails fed from one end, record Power and
area breakdown) and the DRC windows of F8 (record DRC windows of the
release 1.1 layout). The routed repair stages carry the names of what they
do (repair, detour, detour2, upsize, pull, mend).

Open:

* The static drop on VDD stays at 1.77%, within the 2% limit and just
  under the plan's margin of about 1.8%: its worst point is still a
  clock leaf buffer in the rows east of attribute group 7's last macro,
  whose rails are fed from one end. The stacks or blockage that the
  breakdown proposes are not in the flow.
* DRC on F12 was judged on ten draws (S7 and, alone, seeds 2 to 10 in
  runs D8 to D16): at least 399 distinct windows of the die's 594, with no
  marker in a judged rule. The other windows, about a third of the die,
  are unchecked.
* The setup unit bench's locked file list lacks the clock-gate wrapper, so
  its plain call is a listed miss; `make unit-setup` gives the full list
  and passes (Verification, section Known limits).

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
| `make unit-setup` | The setup unit's bench, with the clock-gate wrapper and its cell model in the file list |
| `make synth` | The synthesized netlist, `build/synth/lpu.v` |
| `make final` | The flow from floorplan to the final layout, a database and a DEF a stage |
| `make gds` | The final GDS |
| `make equivalence` | Equivalence of a netlist with the RTL |
| `make scan-shift`, `make xcheck` | The scan shift simulation and the four-state check after reset |
| `make bus-plan` | The bus plan from the routed layout |
| `make handoff` | The hand-off views: GDS, LEF, pin order, Liberty, SPEF, SDC for both modes and netlist |
| `make handoff-selftest` | Each hand-off check run on a damaged copy of its view |
| `make signoff` | The final layout from a clean checkout, then the sign-off command at six jobs (`SIGNOFF_JOBS`) with the project's own scripts beside it; the command's report follows theirs and stays in `build/signoff.log` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Run S7 took 84 min at eight jobs after a 36 min build |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), the setup unit's bench, synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
