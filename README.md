# Irvine-LPU

Irvine-LPU is the line and point unit of a GPU raster stage: it takes vertex
headers and attribute beats on its west edge, sets up line segments and
points, walks their footprints and sends fragments, attribute read data and
slot credits from its east edge, and carries the triangle path's 256-bit
plane-equation bus across the strip. It is one flat block on ASAP7 at 709 ps
(1.41 GHz), with 34 SRAM macros, built from hand-written SystemVerilog to GDS
in this repository.

![Layout](doc/images/layout.png)

*The layout of run F17, release 1.4 (west on the left, 530.55 by 106.11 um): the attribute buffer's 32 macros in mirrored pairs along both long edges, the setup queue's macro in the north row at the middle, the line-state table at the south-west, and the fenced stations and group registers in the channel and beside the pins of both edges.*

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
| 1.4 | `71ff364` | F17 | S14, R6 | The attribute write path at one beat a clock to any group in any order, writes that go on while one slot is read over and over, STATUS bit 0 without the idle clock during a read; a new full layout, with a reroute stage for clock nets that the router took round congestion |

Each release builds from its own commit in a clean clone: `make gds` for 1.0 to 1.3 and 1.4 (run F12v rebuilt
1.2 stage for stage), and `make eco` for 1.3.1, which builds release 1.3's layout from commit `34baa85` out of
the repository's history (it needs the history, not a shallow clone) and then makes the fix. Release 1.4 is a
full layout of changed RTL, so it needs no metal fix: the fix's scripts (`flow/eco.mk` and `flow/eco*`,
`signoff/lpu_eco.toml`, the note [doc/eco.rst](doc/eco.rst)) stay in the tree, outside CI and `make signoff`,
and run as recorded at commit `8acc840`, whose RTL they were checked against. Release 1.4's layout F17 was built
with `THREADS=6` for synthesis, `PNR_THREADS=8` from the floorplan to the clock tree and `PNR_THREADS=6` from the
global route on (record The reroute stage (release 1.4)); a clean clone built at the default four threads wrote
the same final DEF and netlist.

## Status

Release 1.4 is commit `71ff364`, on layout F17, and is signed off: the
sign-off command gave **SIGNOFF PASS** with `--record` (run S14, `make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` at commit `b79a16b`, 28
checks) and with `--release` (run R6, `signoff run signoff/lpu.toml -D
layout=build/pnr -j 8 --release` at `71ff364`, 29 checks, the record of S14 among them). F17 is a new full layout of
the RTL with three faults of the attribute write path and STATUS mended.
Each group's write credits are counted at the write bus middle station, so
one group takes a beat every clock in any order of slots and beat numbers;
a read of a buffered beat or of the slot that the group's macros read last
leaves the macros to the writes, so reads of one slot in every cycle stop
no write; and the buffer's idle term counts the east read register, so
STATUS bit 0 shows no idle clock while a read is in flight. The flow's new
reroute stage routes again, alone, each clock net with a load over 90% of
the slew limit: on F16 the root net of the setup queue's gated clock had
taken 421.5 um of wire round congestion and failed sign-off's slew limit at
two loads (run S13), and on F17 it takes 160.9 um. All nine of the
project's own scripts pass on F17, in the same `make signoff`. Timing
through the SRAM macros rests on their typical-only views, derated by 10%,
and is an estimate, as are power and static drop. The figures below come
from commit `71ff364` (S14, R6, the project's scripts on F17 and the bench)
and, for earlier releases, from the runs named. See
[runs/runs.rst](runs/runs.rst) and its records The attribute write path
(release 1.4) and The reroute stage (release 1.4).

| Target | Specification or aim | F13 (release 1.3) | F15 (release 1.3.1) | F17 (release 1.4) | Run |
|---|---|---|---|---|---|
| Power at TT on the workload | at most 191.4 mW | 123.5 mW | 123.5 mW | 123.4 mW | S8, S12, S14 |
| Standard cells' power (power less macros) | at most 65.9 mW | 62.6 mW | 62.6 mW | 62.5 mW | S8, S12, R6 |
| Placed cells | at most 134,800 | **138,640** | 138,640 | **140,348** (missed, see Open) | S8, S12, R6 |
| Static drop | 2% a rail | VDD 0.80%, VSS 0.98% | VDD 0.80%, VSS 0.98% | VDD 0.89%, VSS 0.79% | S8, S12, R6 |
| Core clock | 709 ps, SS, 5% OCV, 21/8 ps uncertainty | setup +17.6 ps, hold +2.0 ps | setup +18.7 ps, hold +2.0 ps | setup +17.0 ps, hold +1.1 ps | S8, S12, S14 |
| Fabric clock, port budgets | 1250 ps, per interface | met | met | met | S8, S12, S14 |
| Port registers near the mean clock | within 35.5 ps | 19.1 ps | 19.1 ps | 19.7 ps | S8, S12, F17 (project's script) |
| Clock insertion and skew (`clk`, project's script) | (reported) | SS 382.6 / 52.3 ps | as F13 | SS 388.6 to 447.3 ps, skew 58.7 ps | F13, F17 |
| Attribute read latency, feedthrough latency | at most 6, at most 4 | 6, 3 | 6, 3 | 6, 3 | bench |
| Primitives, fragments, full-slot primitives a clock (workload) | at least 0.97, 0.97, 0.121 | 0.9921, 1.0000, 0.1249 | the same | 0.9916, 1.0000, 0.1249 | bench |
| Points a clock, slots eight apart / random slots / random beats | at least 0.97 | 0.4329 / 0.9020 / 0.8982 | the same | 1.0000 / 0.9967 / 0.9960 | test=attr_rate |
| Headers a clock with eight beats, beats of the next slots between | at least 0.121 | 0.1212 (0.1203 at seed 2) | the same | 0.1253 | test=attr_rate |
| Worst wait of a beat while one slot is read in every cycle | a few cycles | 1,997 cycles | the same | 1 cycle | test=attr_read_hold |
| STATUS reads showing idle while a point or a read is held | none | 4 of 1,044 | the same | 0 of 1,061 | test=status_idle |
| Size | about 85,000 cells, LANES 2 to 5 | 98,064 synthesized | as F13 | 100,651 synthesized | S14 |
| Utilization, SLVT share | (reported), at most 35% | 67.8%, 12.0% | as F13 | 68.1%, 13.2% | F13, F17 |
| Wire | (reported) | 1.958 m | 1.958 m | 1.953 m | S8, S12, S14 |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers on 119 windows; LVS passes | 0 judged markers on at least 380 of 594 windows | 0 judged markers on at least 365 of 594 windows; LVS passes | S8, S12, S14, R6, D25 to D30 |
| Bus plan | every segment positive, every station member within its reach | missed (51.5 um, reach 50 um) | missed, as F13 | met | F13, S12, F17 |
| Hand-off views | read back and agree with the layout | agree (written again) | agree | agree (slow 7.9 ps pessimistic at most) | S12, F17 |

Closed: the three faults of the attribute write path and STATUS, each with
a bench test that fails on release 1.3.1's RTL and passes on release 1.4's
(test=attr_rate, test=attr_read_hold, test=status_idle, run together with
test=attr_read_buffered as test=attr_write in sign-off); two reviews of the
change (Design review) and the group buffer model brought to it, with
fourteen mutants each reported (Protocol models); the two clock buffer slews
of run S13, by the reroute stage (F17); S13's mutant survivor in group 0's
`macro_read`, which test=attr_write now catches by reading two buffered
beats in turn in every group (S14); the release run of release 1.4 (R6);
the corrections of the interface specification and the integration notes;
the bus plan; the readback across a short core reset (release 1.3.1's fix,
in the RTL since); the static drop and clock work of releases 1.2 and 1.3.

Open:

* The release run (`--release`) was never run on F13 (release 1.3), which
  release 1.3.1 replaced.
* Placed cells: F17 has 140,348, 4.1% over the aim of 134,800 (F13:
  138,640). Synthesis gives 3,337 more cells than for release 1.3.1's RTL,
  the hold margin on the global routes adds hold cells there, and the
  reroute stage adds 222 hold buffers; the tree stage's setup repair is
  unchanged. Trial T3's sizing-only repair (132,361 on an earlier netlist)
  is not in the flow.
* Reads of one group at changing slots in every cycle take its macros, so
  its writes, and the beats behind them, wait for as long as the reads last
  (test=attr_read_hold, alternating part: 28 to 33 cycles). A downstream must
  not do so while it waits for a fragment whose header is held behind such a
  beat, as the interface specification (Writes) says. Where the upstream
  writes one beat a slot, always in one group, and the downstream releases
  each slot by reading that beat, the writes and reads share the group's one
  access a clock and the rate halves (0.517 points a clock). Both follow from
  single-port macros with a fixed read latency.
* Mutant survivor 15 (`request_low`'s reset value) stands as before
  (Verification, Coverage and mutants). The mutant bars pass.
* The rtl check rests 222 of its 111,407 compare points, in the lanes'
  divider products, on random cycles, not a proof.
* DRC: seven sign-off draws on F17 (R6 and seeds 2 to 7) judged at least
  365 of the die's 594 windows with no marker in a judged rule; the rest
  were not judged.
* Clock skew on `clk` at SS is 58.7 ps by the project's script (52.3 ps on
  F13); the port registers stay within 19.7 ps of the mean, inside the 35.5
  ps window.
* The hold repair on the global routes now takes a 3 ps margin, which adds
  hold cells before the detailed route (2,460 against 851), so that the
  routed repair needs fewer (877 against 1,261) and its route closes.
* STATUS bit 1 shows a core reset that starts while bit 1 is still high from
  the one before as a dip and a short high, as the interface specification
  says (section Core reset); no transfer hangs and no read returns wrong
  data.
* The hand-off timing models leave out the speed-up where two inputs of a
  gate on one net switch together, as the block's sign-off does; keep some
  hold margin at the top's inputs.
* CI builds today's RTL through the whole flow (`make final`); release 1.3.1's
  metal fix runs at commit `8acc840`. CI needs 30 GB of free disk and stops
  first where it has less. The flow's detailed route took 22 minutes on F16,
  and the reroute stage adds about three, so CI runs for about an hour.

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
| `make bench` | The fifteen testbench runs in Verilator, with the workload's and the attribute runs' figures |
| `make unit-setup` | The setup unit's bench, with the clock-gate wrapper and its cell model in the file list |
| `make synth` | The synthesized netlist, `build/synth/lpu.v` |
| `make final` | The flow from floorplan to the final layout, a database and a DEF a stage |
| `make gds` | Its GDS |
| `make eco` | Release 1.3.1, at commit `8acc840`: release 1.3's layout from commit `34baa85` in `build/base` (`make base`), then the metal fix in `build/eco`, with its GDS |
| `make equivalence` | Equivalence of a netlist with the RTL |
| `make scan-shift`, `make xcheck` | The scan shift simulation and the four-state check after reset |
| `make bus-plan` | The bus plan from the routed layout |
| `make handoff` | The hand-off views: GDS, LEF, pin order, Liberty, SPEF, SDC for both modes and netlist |
| `make handoff-selftest` | Each hand-off check run on a damaged copy of its view |
| `make signoff` | The final layout from a clean checkout, then the sign-off command at six jobs (`SIGNOFF_JOBS`) with the project's own scripts beside it; the command's report follows theirs and stays in `build/signoff.log` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Run S14 took 68 min at eight jobs; F17's build takes about 65 min |
| `make signoff-eco` | The same for release 1.3.1, at commit `8acc840`: `make eco`, then the sign-off command on `signoff/lpu_eco.toml` and the project's own scripts on `build/eco` |
| `make model` | The protocol models (outside CI) |
| `make ci` | What CI runs |

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), the setup unit's bench, synthesis, the flow at full size to the final layout, the flow
check, the floorplan and scan check, the early sign-off on the placed design,
the scan shift and four-state runs, and equivalence of the final netlist with
the RTL, and ends with a pass and fail count.
