The metal fix (release 1.3.1)
=============================

Release 1.3.1 is release 1.3's layout F13 with two changes made in metal
alone: the readback fix across a short core reset, and a hold delay at one
write ingress register that F13 missed by 1.7 ps. The fix stage is described
in the document Metal fixes. This record covers the RTL change and its test,
the trials of the stage on T1 (whose databases equal F13's), layout F14 built
from the history by ``make eco`` with its sign-off runs S9 and S10, and
layout F15, the fix as it now stands, with the part run S11.

The RTL change and its test
---------------------------

The bench run test=readback_reset, written from the interface specification,
drives table readbacks across core resets of 8 to 12 ``clk`` cycles at
``hclk`` periods of 1.25, 7, 20 and 100 ns and one from the seed, three
phases each. On release 1.3's RTL it hangs at every period from 20 ns up:

.. code-block:: text

   ERROR cycle 9802 (6959187): hclk 20.000 ns, phase 0.217 ns, round 2 (reset near the answer, STATUS polled): watchdog: read of 8d0 still held after 700.0 ns (bound 32 hclk + 64 clk cycles, 685.4 ns), hreadyout 0; reset of 9 clk cycles, rst_n fell 23.82 ns after the readback was taken
   ERROR cycle 82096 (58288148): 9 readbacks hung
   BENCH FAIL test readback_reset: 16 errors

Commit ``e84e746`` holds each core reset in a flag until the slave's
synchronized copy has come back through a two-stage synchronizer on ``clk``,
and the status synchronizer samples the flag. The run then passes with seeds
1 to 16, as do the other ten runs. Synthesis of the changed RTL gives 97,314
cells, the netlist is proved equivalent to the RTL, and the function checks
pass (lines 100%, branches 97.5%, mutants 29 of 30 and 20 of 20). The
surviving mutant on the readback request's reset value was judged again with
the new run: it now serves a stale request about 65 times a run, but the
flag reaches the slave at least 12 ``clk`` cycles before the stale
acknowledge, so the slave answers ERROR and no port shows it (document
Verification, section Coverage and mutants).

An independent review of the change against the specification found no hang
and no wrong read data, and two cases that the specification misstated: a
core reset that starts while STATUS bit 1 is still high from the one before
can show for a single ``hclk`` cycle, and bit 1 can dip during it. The
specification now says so, and test=readback_reset_pair drives such pairs
(document Design review, Review of the core reset flag for release 1.3.1).

The patch
---------

The resynthesized netlist differs from the base around the line state by
three registers, an AO21 and three inverters. The patch takes the same logic
from the spares: three flops, two inverters and an AOI21, the flag's set and
clear. The spare flops have only a QN output, so each holds its data's
complement and its QN net, named as the RTL names the register
(``u_line_state.reset_flag``, ``u_line_state.u_reset_echo_sync.sync_stage[0]``
and ``u_line_state.reset_echo``), carries the register's value. That naming
came in two steps after run S9 and run S10, below. A spare buffer delays the
data of ``u_write_ingress.wr_pending[23]``.

======================= ==================== =================================
Function                Spare                Distance from its anchor
======================= ==================== =================================
Flag                    ``spare_41_flop1``   4.1 um
Flag's set and clear    ``spare_41_aoi210``  4.1 um
Echo, first stage       ``spare_41_flop0``   4.8 um
Echo, between stages    ``spare_41_inv2``    3.8 um
Echo, second stage      ``spare_60_flop0``   24.7 um
Echo's complement       ``spare_41_inv1``    3.8 um
Hold delay              ``spare_93_buf0``    4.4 um
======================= ==================== =================================

The second echo stage comes from group 60 because group 33's flop, 12.3 um
away, has a tie net with a via to M5, which a reroute would change. 14 nets
are routed anew.

Trials of the stage
-------------------

On T1 the first trials kept the whole routing stack, and the frozen check
found the masks from V4 up changed (trial E3):

.. code-block:: text

   fail layer/V4: 3 changes: spare_33_flop0_scan (VIA45 new at 15.612 41.916), spare_33_low (VIA45 gone from 23.772 41.244), spare_41_inv1_Y (VIA45 new at 12.972 41.196)
   fail layer/V5: 1 changes: spare_33_flop0_scan (VIA56 new at 15.612 42.064)

With the top layer lowered to M4 on the whole database the router counted
893,125 violations, every older wire above M4 among them, and stopped. The
stage now routes in a session of its own in which the other nets' wires near
the patch are obstructions (248,048 of them on F13), and avoids spares whose
tie or output nets reach above M4. Trial E4 then passed the frozen check with
V4 and up kept, and E5 added the hold delay:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 326 s

A trial that also kept M1 failed it: each new V1 via puts a pad on M1.

On the flow check's extraction at the fast corner, T1 has one end below 0
(``wr_pending[23]``, -1.66 ps) and E5 has none. The paths through the used
spares meet with at least 114.9 ps of setup at the slow corner and 18.4 ps
of hold at the fast corner on the router's extraction.

Layout F14 and run S9
---------------------

F14 was built in a clean clone of ``9bafd81`` with an empty build folder by
``make eco synth``: the base from ``34baa85`` out of the history, with F13's
MD5 sum at every stage, then the fix. The base took 43 minutes beside run
S8, and the fix 8 minutes with its GDS.

Run S9, ``make signoff-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the
clean clone, was stopped after 3,200 s, once its rtl check had failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3022 s
           fail registers: 46 of 35707 registers' next states differ from the RTL: u_line_state.u_ahb_slave.read_data[0], u_line_state.u_ahb_slave.read_data[10], u_line_state.u_ahb_slave.read_data[11], u_line_state.u_ahb_slave.read_data[12], u_line_state.u_ahb_slave.read_data[13] and 41 more
           note: 2 registers of the RTL have no partner: u_line_state.u_reset_echo_sync.sync_stage[0], u_line_state.reset_echo
           note: 2 registers of the final netlist have no partner: spare_41_flop0, spare_60_flop0

The rtl check pairs registers by name. The flag's flop had a partner because
the patch names its output net ``u_line_state.reset_flag``, but the two
echo flops kept the spares' names, so their outputs were free and every
register behind the flag differed. The equivalence check against the
resynthesized netlist, which pairs registers by function, had passed (6 of
6). Commit ``7c3e71c`` names the echo flops' output nets as the RTL names
its registers. Before the stop these checks had passed: lock, size, design,
bench, structure, placement, coverage, crossings (9 of 9), equiv, frozen (15
of 15), grid, mutants, lvs, electrical, parasitics, slack (45 of 45),
corners, power, macros and ir (VDD 0.80%, VSS 0.98%, as F13). Of the
project's own scripts, the flow check passed at both corners (hold 0.0 ps at
the fast corner, where F13 had -1.7 ps), and so did utilization, SLVT share,
skew, the floorplan and scan check, scan shift through all 17 chains and the
four-state run. The bus plan and the hand-off views failed as on F13.

Run S10 ran the same command on F14 with the echo flops' QN nets named as
the RTL's registers (commit ``7c3e71c``). Every register then had a partner,
but the rtl check failed again:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1181 s
           fail registers: 47 of 35708 registers' next states differ from the RTL: u_line_state.u_ahb_slave.read_data[0], u_line_state.u_ahb_slave.read_data[10], u_line_state.u_ahb_slave.read_data[11], u_line_state.u_ahb_slave.read_data[12], u_line_state.u_ahb_slave.read_data[13] and 42 more

Among them were ``u_line_state.reset_flag``, the echo synchronizer and the
status synchronizer. The check reads a register's named output net as the
register's value, and the spare flops, which held their data's own polarity,
drive their complement on QN. S10 went on to the end and gave SIGNOFF FAIL with 28 checks passed and only
rtl failed, in 4,372 s. Its frozen check passed 15 of 15 with no cell added,
removed, moved or resized and 19 nets rerouted; gatesim passed 24 of 24, drc,
lvs, routing, slack (45 of 45), ir (VDD 0.80%, VSS 0.98%) and clocks passed,
with 123.5 mW, setup +18.7 ps and hold +2.0 ps. ``make signoff-eco`` counted 7
passed and 3 failed: the command, and of the nine own scripts the bus plan
and the hand-off views, as on F13. The flow check passed at both corners.

Layout F15 and run S11
----------------------

Commit ``3206ca8`` lets the three flops hold their data's complement: the flag
takes an AOI21 in place of the OAI21, the status synchronizer reads the
flag's QN directly, and the echo needs two inverters where it had three. The
fix stage of that commit on T1's final database, which has F13's MD5 sum,
gave layout F15 (14 nets routed anew, no router violation). The checks that
the change concerns were run on it alone (run S11, ``signoff run
signoff/lpu_eco.toml --only rtl,equiv,crossings,frozen,structure``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  crossings    9 of 9 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  frozen       15 of 15 items passed, 433 s
   PASS  rtl          7 of 7 items passed, 874 s

On F15 the project's flow check passes at both corners (+19.2 ps setup and +5.6 ps hold at the slow corner, +0.0 ps hold at the fast one), scan
shift passes through all 17 chains and the floorplan and scan check passes.
A part run on F15 passed drc (one draw of 119 windows), lvs and routing. No whole sign-off run has judged F15, and neither F14 nor F15
had a release run (``--release``): the machine runs one whole sign-off at a
time, and S8, S9 and S10 took the session.

DRC draws
---------

``signoff run signoff/lpu_eco.toml --only drc --seed 2`` on F14 (run D17,
four threads beside S10) passed, and ``scripts/drc_windows.py`` counts the
windows over it and S10's draw:

.. code-block:: text

   drc_windows: S10: 119 clips, 115 distinct windows
   drc_windows: D17: 119 clips, 119 distinct windows
   drc_windows: D17: 81 windows not in S10
   drc_windows: at least 196 distinct windows over 2 runs

A draw with seed 3 was stopped to free the machine for S11. At least 196 of
the die's 594 windows (33%) are judged on F14, with no marker in a judged
rule, short of the 90% that the job asks for.
