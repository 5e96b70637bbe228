The hand-off timing model on F8
===============================

The hand-off views of the release 1.1 layout F8 hold one timing model of the
block for each corner. The read-back check times every port of the model
against the routed layout and allows the model to be at most 10 ps more
optimistic. On F8 the slow model failed at one port, ``attr_rreq_beat[1]``
setup fall against ``clk``, by 12.9 ps at 0 ps slew and 4 fF and by 13.8 ps at
80 ps and 20 fF. The record The station fences in the release, section The
hand-off model check, placed the gap in the data path from the port to the
read request station's target register at the east edge. This record covers
two further attempts on F8's database and parasitics. The first traces the
edges through the full adder on that path, and the second replaces the adder
in a copy of the layout. Together they find the cause in the router's model
writer, and a change to the writer script clears the check at both corners.

The path
--------

The port drives an inverter, which drives the B input of the full adder
``u_attr_buffer._14143_`` (FAx1). From the adder, the path leaves through
SN, through two hold buffers, to ``rreq_east_target[1]``. The adder's CON
output also drives an XNOR2 on the way to ``rreq_east_target[2]``. In the
kit's library the SN output has arcs from A, B and CI and also from the
cell's own output CON, so that a path from B can reach SN directly or by
way of CON. The half adder (HAxp5) has the same arc from CON to SN. F8
contains 4,440 full adders and no half adders.

The edges through the adder
---------------------------

The writer's session on F8 (slow libraries, F8's slow extraction, the
functional constraints as the writer reads them) reported each way through
the adder from the port at 0 ps input delay against ``clk``. The slack of the
worst path of each way is:

================= ============ =========== =========== ============
Way from the port Port edge    0 ps        80 ps       Endpoint
================= ============ =========== =========== ============
B, CON, SN        rise         768.17 ps   751.11 ps   target[1]
B, CON, XNOR2     rise         774.82 ps   757.69 ps   target[2]
B, CON, SN        fall         765.27 ps   747.18 ps   target[1]
B, SN             fall         778.18 ps   760.94 ps   target[1]
================= ============ =========== =========== ============

The worst path at both port edges goes from B to CON and on through the arc
from CON to SN. The next path at a falling port edge leaves B directly for
SN, and the next at a rising edge leaves CON for the XNOR2. The model's
slacks at this port, as the read-back check times them, are exactly those
second paths:

============ ======= ============== ============== ==========================
Port edge    Slew    Layout, check  Model, check   Session without CON to SN
============ ======= ============== ============== ==========================
rise         0 ps    768.0 ps       774.8 ps       774.82 ps
rise         80 ps   751.2 ps       757.9 ps       757.69 ps
fall         0 ps    765.1 ps       778.1 ps       778.18 ps
fall         80 ps   747.2 ps       761.1 ps       760.94 ps
============ ======= ============== ============== ==========================

With the adder's arc from CON to SN disabled in the same session, the port's
slacks fall on the model's within 0.2 ps at both edges and both slews, and
the model written afterwards has the same setup tables at every port, value
for value. Only the hold table of a rising port edge changed (222.50 to
221.89 ps at 0 ps). The writer thus takes the arc from one output to another
on the early side and leaves it out on the late side. The sense of the arc
is right (negative unate), the edges through the adder are the ones the
path report takes, and since the writer's value matches the session's own
timing without the arc at both slews, it does not take the other edge's slew
at the adder's input either. Neither the router's setting for inputs that
switch together nor its sign-off aim moved the port's arcs, and neither did a
copy of the library in which the arc from CON to SN kept only its
unconditional table.

Timing every data input with and without the arcs of all 4,440 adders moved
eight slacks, at the two ports ``attr_rreq_beat[0]`` and ``[1]``. These are
the eight most optimistic values of F8's slow check:

=================== ========== ====== ================= =====================
Port                Edge       Slew   Optimism on F8    Slack the arcs take
=================== ========== ====== ================= =====================
attr_rreq_beat[1]   fall       80 ps  13.8 ps           13.76 ps
attr_rreq_beat[1]   fall       0 ps   12.9 ps           12.91 ps
attr_rreq_beat[0]   fall       80 ps  8.4 ps            9.43 ps
attr_rreq_beat[0]   fall       0 ps   7.7 ps            8.79 ps
attr_rreq_beat[1]   rise       0 ps   6.7 ps            6.65 ps
attr_rreq_beat[1]   rise       80 ps  6.7 ps            6.58 ps
attr_rreq_beat[0]   rise       80 ps  5.5 ps            6.58 ps
attr_rreq_beat[0]   rise       0 ps   5.2 ps            6.65 ps
=================== ========== ====== ================= =====================

Every other slack of the slow model is within 5 ps of the layout on the
optimistic side. The fast model, which passed with 7.8 ps, misses the same
arcs at the same ports.

A copy of the path on its own (inverter, adder, hold buffer, flip-flop,
ideal clock, no wires) shows why the four-cell copy of the first attempt came
out pessimistic. There the writer's setup value of the falling port edge is
1.5 ps above its own path report with CON driving an XNOR2, and 11.7 ps above
it with CON left open, and it is the same 136.56 ps in both cases and with
the arc disabled. The missing arc is hidden there behind pessimism of
another kind, whose cause was not found.

The adder replaced in a copy of the layout
------------------------------------------

In a scratch copy of F8's database the adder was replaced on its own spot by
a MAJIxp5 for CON and an XOR2xp5 and XNOR2xp5 for SN, which compute the
same functions with no arc between two outputs. F8's slow extraction was
reused, so the one new net and the new cells' pins carry no wire. The writer
then agreed with its own session at every value of the port:

============== ======= ================ ================
Table          Slew    Session          Model
============== ======= ================ ================
setup rise     0 ps    -82.56 ps        -82.55 ps
setup rise     80 ps   -65.76 ps        -65.93 ps
setup fall     0 ps    -70.10 ps        -70.02 ps
setup fall     80 ps   -54.28 ps        -54.40 ps
hold rise      0 ps    220.57 ps        220.57 ps
hold fall      0 ps    223.72 ps        223.72 ps
============== ======= ================ ================

A setup value of the session is the 709 ps period less the 21 ps setup
uncertainty and less the port's slack at 0 ps input delay, and a hold value
is the negative hold slack less the 8 ps hold uncertainty. This confirms the cause from the other side, but it changes
the design, so it is no fix for the hand-off step.

As a different way to write the view, the open timer's model writer was run
on F8's netlist and slow parasitics. It does take the arc from CON to SN
(-105.98 ps at this port, the path report's value without derates), but it
writes one value per arc with no slew tables and leaves the derates out, and
the read-back check failed it at many ports by up to 142.5 ps.

The change
----------

The writer script (``flow/handoff_timing.tcl``) now raises the setup tables
that the writer leaves short. After the model is written, the session finds
every cell whose library has an arc from one output to another, times every
data port against each clock at 0, 40, 80 and 160 ps slew with these arcs and
again with them disabled, and raises the setup table of each port, clock and
edge that loses time by the largest loss over the four slews. An output that
loses time would need its clock-to-output arc raised, so the step stops with
an error instead. It also stops if the model has no such pin or table. On a
model of the small copy with its setup tables renamed it stopped so:

.. code-block:: text

   Error: lpu_slow.lib has no rise setup table of a against clk

The slow and fast timing views were rebuilt from F8's final database with the
new script in a separate build folder, and read back with the layout and
model checks of the flow. The extractions came out byte for byte as F8's, and
the layout's port timing is the same as F8's in all 6,320 lines of each
corner. The step printed:

.. code-block:: text

   handoff: found 4440 cells with an arc between two outputs (76 s)
   handoff: timed the ports with and without these arcs (93 s)
   handoff: raised the rise setup table of attr_rreq_beat[0] against clk by 7.26 ps
   handoff: raised the fall setup table of attr_rreq_beat[0] against clk by 9.71 ps
   handoff: raised the rise setup table of attr_rreq_beat[1] against clk by 7.26 ps
   handoff: raised the fall setup table of attr_rreq_beat[1] against clk by 14.31 ps
   handoff: wrote lpu_slow.lib with 4 setup tables raised (93 s)

Both model checks passed:

.. code-block:: text

   handoff: 12028 slacks compared; the model is at most 17.0 ps more pessimistic than the layout (attr_wr_data[232] hold fall against clk at 80 ps and 20 fF)
   handoff: and at most 0.7 ps more optimistic (scan_en setup fall against clk at 0 ps and 4 fF)
   PASS: lpu_slow.lib agrees with the layout at every port, at most 20 ps more pessimistic and 10 ps more optimistic
   handoff: 12028 slacks compared; the model is at most 8.9 ps more pessimistic than the layout (ahb_hsel hold fall against hclk at 80 ps and 20 fF)
   handoff: and at most 0.2 ps more optimistic (scan_in[9] setup fall against clk at 80 ps and 20 fF)
   PASS: lpu_fast.lib agrees with the layout at every port, at most 20 ps more pessimistic and 10 ps more optimistic

The model minus the layout at the two ports, before and after (positive is
optimistic):

=================== ======= ======= ========== ========== ========== ==========
Port                Edge    Slew    Slow, F8   Slow, new  Fast, F8   Fast, new
=================== ======= ======= ========== ========== ========== ==========
attr_rreq_beat[1]   fall    0 ps    +12.9 ps   -1.4 ps    +7.5 ps    -0.6 ps
attr_rreq_beat[1]   fall    80 ps   +13.8 ps   -0.5 ps    +7.8 ps    -0.2 ps
attr_rreq_beat[1]   rise    0 ps    +6.7 ps    -0.5 ps    +4.5 ps    -0.0 ps
attr_rreq_beat[1]   rise    80 ps   +6.7 ps    -0.6 ps    +4.5 ps    -0.1 ps
attr_rreq_beat[0]   fall    0 ps    +7.7 ps    -2.0 ps    +4.4 ps    -1.5 ps
attr_rreq_beat[0]   fall    80 ps   +8.4 ps    -1.3 ps    +5.1 ps    -0.8 ps
attr_rreq_beat[0]   rise    0 ps    +5.2 ps    -2.0 ps    +3.5 ps    -1.0 ps
attr_rreq_beat[0]   rise    80 ps   +5.5 ps    -1.7 ps    +3.9 ps    -0.7 ps
=================== ======= ======= ========== ========== ========== ==========

Every other table of both models is the same as F8's. The step adds 17 s to
the slow session and 11 s to the fast one.

What is open
------------

* The raise assumes that the writer's setup value equals the session's own
  timing without the arcs. That holds on F8 at both ports and corners, but
  in the small copy of the path the writer was already 1.5 to 11.7 ps
  pessimistic, and the raise added up to 15.2 ps on top. On another layout
  the raise can therefore cost pessimism, which the check bounds at 20 ps.
* Because each table is raised by its largest loss over the four slews, it
  is up to 1.4 ps pessimistic at the low end (``attr_rreq_beat[1]`` fall at
  0 ps).
* The writer's omission itself is unchanged. Keeping the full and half
  adders out of synthesis would avoid the arc in the layout, at some cost in
  area and delay, and was not tried.
* The rebuilt views were written and checked by running the scripts by hand
  with the make flow's environment, two threads each, not by
  ``make handoff``. The GDS, LEF, constraint and self-test checks were not
  rerun, because the change touches only the two timing models, and no
  sign-off run was made on them.
