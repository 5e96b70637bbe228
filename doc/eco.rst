Metal fixes
===========

A release's layout carries spare cells, so that a change of its function
after release can be made in the metal and via masks alone, on the released
base. Release 1.3.1 is such a fix on release 1.3. This note describes the
spares and the scripted stage that uses them, for the next metal fix.

Spare cells
-----------

The flow places 102 spare groups after the first global placement, before
the scan stitch and the clock tree (``flow/spares.tcl``). Each group holds 16
cells in two rows, 1.92 um2 in all:

============ ===== =====================================================
Cell         Count Use in a fix
============ ===== =====================================================
SDFHx1       2     A register: on the ``clk`` port's net, so the tree
                   gives it a leaf, and stitched into a chain, so a fix
                   that uses it keeps full scan
NAND2x1      2     Gating, decoding
NOR2x1       2     Gating, decoding
INVx1        3     Polarity, a register's true output (the flops have
                   only QN), the select of a mux
BUFx2        1     Delay for hold, a repeater
AOI22x1      1     A 2:1 mux with an inverter (the library has no mux)
XOR2x1       1     Compare, parity, toggle
AOI21x1      1     And-or logic, set and clear terms
OAI21x1      1     Or-and logic, set and clear terms
TIELOx1      1     Holds the flops' data and the inputs of XOR2, NOR2,
                   INV and BUF low
TIEHIx1      1     Holds the inputs of NAND2, AOI22, AOI21 and OAI21 high
============ ===== =====================================================

The groups are chosen greedily so that every register lies within 20 um of
one at placement, and then spread farthest first to 1% of the cells' area at
placement. None stands in the router's crowded columns at x 158 to 177. The
cells are fixed, and every spare but the flops is dont_touch from its
creation. The flops become dont_touch once the tree has given them their
leaves, because the tree builder stops on a dont_touch sink. On release 1.3
every register lies within 19.7 um of a group.

A spare flop is clocked from ``clk`` only. A fix that needs a register on
``hclk`` must take a spare flop off its leaf and wire it to an ``hclk`` leaf,
which changes the clock tree and the masks of its layers.

Each sign-off check treats the spares as follows:

=============== ==========================================================
Check           Treatment
=============== ==========================================================
equiv, rtl      The spare flops are registers whose data is a tie cell, so
                they hold 0 in functional mode and drive nothing that the
                functional logic reads. The gates' outputs have no net.
                The checks need no entry.
structure       A gate output without a net is no unread net, and the tie
                nets have one driver each. No entry.
crossings       The spare flops are on ``clk`` and receive nothing from
                ``hclk``.
scan            The flops are on the 16 core chains, which the scan shift
                run shifts through.
clocks          The flops are sinks of the ``clk`` tree, counted in its
                insertion and skew. They are not port registers.
power           The flops' clock pins and every spare's leakage count in
                the power check.
placement       Fixed cells, placed legally like any other.
=============== ==========================================================

The floorplan check (``make pnr-floorplan-check``) counts the groups, their
cells, their area and the farthest register from a group, and fails if a
group lacks a cell, a spare is not fixed, a register lies more than 25 um
from a group, or the spares take less than 0.5% or more than 2% of the
cells' area.

The fix stage
-------------

``make eco`` builds release 1.3's layout from its commit
(``ECO_BASE_COMMIT``) in ``build/base`` with that commit's own flow, and then
makes the fix in ``build/eco`` in three router sessions:

#. ``flow/eco.tcl`` loads the base's final database and makes the patch,
   written as a list of steps: take the nearest free spare of a kind, move a
   pin to a net, rename a net. A spare whose tie or output net has a wire
   above M4 is taken only where no other is free, because rerouting that net
   would change those masks. The wires of every net that gained or lost a pin
   are taken off, and the patched layout is written as a DEF.
#. ``flow/eco_route.tcl`` reads that DEF and turns the other nets' wires
   within 5 um of the patch into obstructions on M1 to M4, takes those nets
   out of the router's view, closes the rest of the core, and routes the
   patched nets on M2 to M4. On the whole database the router counts every
   older wire above a lowered top layer as a violation, and with the full
   stack it moves vias on M5 and M6.
#. ``flow/eco_splice.py`` puts the routed nets into the patched DEF, and
   ``flow/eco_final.tcl`` writes the final database, DEF and netlist, and
   times every path through a used spare at both corners.

Then make the GDS (``make eco`` does) and sign off with ``make signoff-eco``,
which runs the sign-off command on ``signoff/lpu_eco.toml``. Its ``[frozen]``
section compares the fix with the base: the same cells in the same places,
the same pins and outline, the same clock tree, and unchanged wires and vias
from V4 up. Its equivalence check proves the layout against the
resynthesized RTL, and its rtl check against the RTL.

For the next fix:

* Synthesize the changed RTL and compare its netlist with the base's around
  the change, to find the new registers and the gates that feed them.
* Write the patch with the spare kinds above. The spare flops have only a
  QN output, so let each new register's flop hold its data's complement and
  name its QN net as the RTL names the register. The rtl check pairs
  registers by that net's name and reads the net as the register's value;
  named QN nets of flops that held their data's own polarity failed it
  (run S10), where the equivalence check, which pairs by function, passed.
  The crossing list names the register the same way.
* Time every new path at both corners on the sign-off extraction, and run
  the flow check, which uses it.
* Keep ``ECO_BASE_COMMIT`` at the released base, and change the masks that
  ``[frozen]`` keeps only with the layers that the fix really needs.
