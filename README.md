# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The layout of run F14 (release 1.3.1 is F15, which differs in 14 patched nets; west on the left, 530.55 by 106.11 um): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west, and the fenced stations and group registers in the channel and beside the pins of both edges; the 102 spare groups are too small to show at this scale.*

## Releases

A release is named by the commit from which its layout is built and signed off. A checkout carries no tags, so
the commit is the name of record.

| Release | Commit | Layout | Sign-off runs | What changed |
|---|---|---|---|---|
| 1.0 | `41e22f8` | F7 | S4, R1 | The first signed-off layout at the 5:1 outline |
| 1.1 | `5479e9e` | F8 | S5, R2 | A fence at every pipeline station, hand-off views |
| 1.2 | `903a30c` (figures from `e052fad`) | F12 | S7, R4 | Macro and setup stage clock gates, hold repair without padding, pull and mend stages; power 121.8 mW |
| 1.3 | `34baa85` | F13 | S8 | 102 spare groups, M9 strap pairs moved off the macros' halos (VDD drop 0.80%), the east read station's valid register fenced (clk skew 52.3 ps) |
| 1.3.1 | `8acc840` (fix stage of `3206ca8`) | F15 | S12, R5 | Metal-only fix on F13: the readback across a short core reset, and one hold delay, from spare cells; masks from V4 up unchanged; hand-off views timed as sign-off times them |

Each release builds from its own commit in a clean clone: `make gds` for 1.0 to 1.3 (run F12v rebuilt 1.2
stage for stage), and `make eco` for 1.3.1, which builds release 1.3's layout from commit `34baa85` out of the
repository's history (it needs the history, not a shallow clone) and then makes the fix.

## Status

Release 1.3.1 is commit `8acc840`, on layout F15: release 1.3's layout F13
with two changes made in metal alone, from its spare cells. The readback
across a short core reset now ends with the entry's data or ERROR at any
`hclk` period (the core holds each reset in a flag until the fabric side has
seen it), and one write ingress register's data is delayed past a 1.7 ps
hold miss that F13 left at the fast corner. `make signoff-eco
SIGNOFF_ARGS=--record` in a clean clone (run S12; the base built from
release 1.3's commit out of the history with F13's MD5 sum at every stage)
gave **SIGNOFF PASS** with 29 checks, the frozen, equivalence and rtl checks
judged, and the release run `signoff run signoff/lpu_eco.toml -D
layout=build/eco --release` (run R5) gave **SIGNOFF PASS** with 30 checks.
Eight of the nine own scripts pass; the bus plan fails (see Open). The rtl
check rests 219 of its 110,231 compare points on random cycles, not a proof.
Timing through the SRAM macros rests on their typical-only views, derated by
10%, and is an estimate, as are power and static drop. The figures below
come from commit `8acc840` (S12, R5) and `34baa85` (S8). See
[runs/runs.rst](runs/runs.rst) and its records The metal fix (release 1.3.1)
and Release 1.3.1 signed off.

The fix on F15, from the frozen check of S12 and the stage's log:

| Item | Release 1.3.1 against 1.3 |
|---|---|
| Cells | none added, removed, moved or resized (`cells_added`, `cells_removed`, `cells_moved`, `cells_resized` all 0) |
| Spares used | 7 of 1,632: `spare_41_flop1` (the flag), `spare_41_flop0` and `spare_60_flop0` (its echo), `spare_41_aoi210` (set and clear), `spare_41_inv1` and `spare_41_inv2`, and `spare_93_buf0` (the hold delay) |
| Nets rerouted | 17 by the frozen check (the stage routes 14 anew, all on M2 to M4) |
| Masks changed | M1 (pads of new V1 vias), V1, M2, V2, M3, V3 and M4 |
| Masks kept | V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9, with the cells (base layers), pins, pin order, outline and clock tree |

Release 1.3 is commit `34baa85`, on layout F13. It adds to release 1.2's RTL,
constraints and flow 102 spare groups (1,632 cells, 196 um2), M9 strap pairs
moved off the macros' halos, and a fence that holds the east read station's
valid register near its station. `make signoff SIGNOFF_ARGS=--record` in a
clean clone gave **SIGNOFF PASS** with 28 checks, the lock judged (run S8),
and six of the project's nine own scripts passing (the flow check, the bus
plan and the hand-off views failed). The hand-off views of F13, written
again with commit `8acc840`, now read back at both corners. The release run
was not run on F13.

| Target | Specification or aim | F12 (release 1.2) | F13 (release 1.3) | F15 (S12, R5) | Run |
|---|---|---|---|---|---|
| Power at TT on the workload | at most 191.4 mW | 121.8 mW | 123.5 mW | 123.5 mW | S7, S8, S12 |
| Standard cells' power (power less macros) | at most 65.9 mW | 60.9 mW | 62.6 mW | 62.6 mW | S7, S8, S12 |
| Placed cells | at most 134,800 | 130,938 | **138,640** (missed, see Open) | 138,640 (no cell added) | S7, S8, S12 |
| Static drop | 2% a rail, with the worst point's cause | VDD 1.77%, VSS 0.76% | VDD 0.80% (a leaf buffer at the top row's east end), VSS 0.98% (the clock root buffer beside the `clk` pin) | VDD 0.80%, VSS 0.98% | S7, S8, S12 |
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +10.8 ps, hold +2.0 ps | setup +17.6 ps, hold +2.0 ps | setup +18.7 ps, hold +2.0 ps | S7, S8, S12 |
| Fabric clock, port budgets | 1250 ps, per interface | met | met | met | S7, S8, S12 |
| Port registers near the mean clock | within 35.5 ps | 18.7 ps | 19.1 ps | 19.1 ps | S7, S8, S12 |
| Clock insertion and skew (`clk`, project's script) | (reported) | SS 392.8 / 74.6 ps, FF 250.3 / 57.2 ps | SS 382.6 / 52.3 ps, FF 245.2 / 51.0 ps | as F13 | F12, F13 |
| Attribute read latency, feedthrough latency | at most 6, at most 4 | 6, 3 | 6, 3 | 6, 3 | bench |
| Primitives, fragments, full-slot primitives a clock | at least 0.97, 0.97, 0.121 | 0.9921, 1.0000, 0.1249 | the same | the same | bench |
| Readback across a short core reset | every transfer ends, at `hclk` 1.25 to 100 ns | hangs from about 7 ns | hangs from about 7 ns | ends with data or ERROR (test=readback_reset, test=readback_reset_pair) | bench |
| Size | about 85,000 cells, LANES 2 to 5 | 98,064 synthesized | 98,064 | 97,314 synthesized from the fixed RTL; the layout is F13's netlist with the patch | S8, S12 |
| Utilization, SLVT share | (reported), at most 35% | 66.6%, 11.0% | 67.8%, 12.0% | as F13 | F12, F13 |
| Wire | (reported) | 1.896 m | 1.958 m | 1.958 m | S7, S8, S12 |
| Spare cells | about 1% of the cells' area, every register within about 25 um of a group | none | 102 groups, 196.3 um2 (0.86% of the final cells' area), farthest register 19.7 um | 7 used (F15) | F13, S11 |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers on at least 399 of 594 windows | 0 judged markers on 119 windows (S8); LVS passes | 0 judged markers on at least 380 of 594 windows (S12, R5, D18 to D24); LVS passes | S8, S12, D18-D24 |
| Bus plan | every segment positive, every station member within its reach | met | **missed**: one member 51.5 um from its station (reach 50 um) | missed, as F13 | F13, S12 |
| Hand-off views | read back and agree with the layout | agree | slow view 23.5 ps pessimistic at one hold arc (check: 20 ps); written again with `8acc840`, both corners agree | agree (slow 4.4 ps, fast 2.8 ps at most) | S8, S12 |

Closed: the readback across a short core reset (test=readback_reset hangs
on release 1.3's RTL from 20 ns and passes on the fix; test=readback_reset_pair
checks back-to-back resets as the specification now words them; equivalence,
coverage, mutants and the four-state run pass on the changed RTL); the
review's findings, each with its test (Design review); the static drop on VDD
(1.77% to 0.80%); the clock skew (74.6 to 52.3 ps at SS) with the valid
register held at its station before the tree; the setup unit bench's file
list; the spares, with every register within 19.7 um of a group and nothing
added at the router's hot spot; release 1.3's layout built from its commit out
of the history with F13's MD5 sum at every stage, and release 1.2 rebuilt the
same way (F12v); on F15, the frozen check with the masks from V4 up kept and
no cell added, moved or resized, the equivalence check against the
resynthesized RTL, the rtl check, the crossings and the flow check at both
corners; release 1.3.1 signed off (S12, and R5 with the release bars),
from a clean clone; the hand-off models' gap at `attr_wr_beat[2]`, traced
to the router's timing of tied gate inputs.

Open:

* Placed cells: F13 and F15 have 138,640, 3.0% over the aim of 134,800
  (F12: 130,938). The spares add 1,632; the rest comes from the clock tree
  stage's setup repair, which on F13 took out 10,009 buffers and put in
  17,108 where on F12 it only resized cells. Trial T3 (that repair limited
  to sizing and swaps) ended at 132,361 with the flow check passing; trial
  T4, the same change on today's netlist, has 129,481 placed cells at global
  route. Neither is signed off, and a metal fix can't remove cells.
* Bus plan: the fragment stream's lane station has lane 0's output valid
  register 51.5 um from the station's median (reach 50 um), beside the
  divider's last valid stage that feeds it; every segment of every bus is
  positive. Trial T4's fence holds both lanes' valid registers within 4 um of
  the median at placement. On today's netlist T4 also showed the slot credit
  registers leaving the west pins, which needs a fence before the next
  all-layer release is routed.
* The release run on F13 (release 1.3) was not run: the machine runs one
  whole sign-off at a time, and S12 and R5 took the session.
* DRC: ten draws on F15 judged at least 380 of the die's 594 windows (64%)
  with no marker in a judged rule, short of 90%. Each new draw adds fewer
  windows; about ten more were needed.
* STATUS bit 1 shows a core reset that starts while bit 1 is still high from
  the one before as a dip and a short high, as the interface specification
  now says (section Core reset); no transfer hangs and no read returns wrong
  data.
* The hand-off timing models leave out the speed-up where two inputs of a
  gate on one net switch together (up to 13 ps a gate on F13), as the block's
  sign-off does; keep some hold margin at the top's inputs.
* CI builds today's RTL through the whole flow (`make final`), not release
  1.3.1's metal fix, which needs the repository's history; `make
  signoff-eco` judges the fix. CI needs 30 GB of free disk and stops first
  where it has less.

Release 1.2 (`903a30c`, F12, runs S7 and R4) stays buildable: a clean clone
rebuilt it with F12's MD5 sum at every stage (run F12v).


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
| [doc/eco.rst](doc/eco.rst) | The spare cells, how each sign-off check treats them, and the metal fix stage, as a note for the next fix |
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
| `make bench` | The twelve testbench runs in Verilator, with the workload's figures |
| `make unit-setup` | The setup unit's bench, with the clock-gate wrapper and its cell model in the file list |
| `make synth` | The synthesized netlist, `build/synth/lpu.v` |
| `make final` | The flow from floorplan to the final layout of today's RTL, a database and a DEF a stage (release 1.3's flow) |
| `make gds` | Its GDS |
| `make eco` | Release 1.3.1: release 1.3's layout from commit `34baa85` in `build/base` (`make base`), then the metal fix in `build/eco`, with its GDS |
| `make equivalence` | Equivalence of a netlist with the RTL |
| `make scan-shift`, `make xcheck` | The scan shift simulation and the four-state check after reset |
| `make bus-plan` | The bus plan from the routed layout |
| `make handoff` | The hand-off views: GDS, LEF, pin order, Liberty, SPEF, SDC for both modes and netlist |
| `make handoff-selftest` | Each hand-off check run on a damaged copy of its view |
| `make signoff` | The final layout from a clean checkout, then the sign-off command at six jobs (`SIGNOFF_JOBS`) with the project's own scripts beside it; the command's report follows theirs and stays in `build/signoff.log` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Run S8 took 88 min at eight jobs after a 40 min build |
| `make signoff-eco` | The same for release 1.3.1: `make eco`, then the sign-off command on `signoff/lpu_eco.toml` and the project's own scripts on `build/eco` |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), the setup unit's bench, synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
