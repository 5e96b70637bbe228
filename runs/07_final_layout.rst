The final layout at 5:1
=======================

Run F6 is the final layout, built in a clean checkout with an empty build
folder, from synthesis to GDS, at five threads. The checkout started at commit
``a22f462`` and was brought forward as the touch-up stages were added, each
stage starting from the last one whose inputs were unchanged, up to commit
``c5e7da7``, whose inputs every stage of F6 has. ``make signoff`` at that
commit then found the layout up to date and started the whole sign-off run
S3. It repeats run H3 exactly up to the ECO stage (the same slacks,
+4.46 and -5.27 ps before the ECO's repair, +9.16 and +7.60 ps after it),
and adds the touch-up and the second touch-up.

Touch-up repairs
----------------

Sign-off on H3 found one input path 0.2 ps short and two pins over the
160 ps slew limit, on nets that the router had taken round congestion after
the ECO's repair had timed them. The touch-up extracts the ECO's layout with
the open extractor, repairs slew, capacitance, setup and hold, and routes the
touched nets again. On its layout (run F5) sign-off passed slack in both
modes and at every corner (+3.0 ps setup, +7.5 ps hold), but found six pins
over the slew limit, again on nets that its own routes had changed and that
the router's extraction did not show:

.. code-block:: text

   electrical slew/func/SS 6 pins over; worst u_attr_buffer._18430_/C2 0.2605 ns (at most 0.16), load_slew67651/A 0.2314 ns (at most 0.16)

The second touch-up repeats the repair on the open extractor's reading of
F5, where it found seven slew violations, and ends at +13.2 ps setup and
+7.6 ps hold by the router's own reading.

A first version of the touch-up also moved the port registers that were
still late a clock buffer up. It moved 329 registers, and after routing the
east feedthrough registers' new clock nets read 802 ps of slew, with output
paths 149.8 ps short, so the step was taken out again.

Project's own scripts on F6
---------------------------

================================ ==================================================
Script                           Result on F6
================================ ==================================================
Utilization                      68.6% placed (55.9% at the start), pass
SLVT share                       14.2%, pass
Floorplan and scan               35,490 scan flops on 17 chains, pass
Scan shift                       pass
Four-state run after reset       pass
Flow check                       pass at both corners
Hand-off views and read-back     pass
Skew and insertion (SS)          ``clk`` 398.9 ps mean, 66.5 ps skew; ``hclk``
                                 119.8 ps, 1.8 ps; east port registers up to
                                 35.8 ps from the mean (window 35.5), fail
Bus plan                         every segment positive; 8 members beyond the
                                 50 um reach, fail
================================ ==================================================

These ran from the head's scripts on F6's files, beside the sign-off run,
not as the steps of ``make signoff``.

Sign-off run S3
---------------

S3 is ``signoff run signoff/lpu.toml -j 4 --record`` on F6, started by
``make signoff SIGNOFF_ARGS=--record``. The session that ran it ended before
it did. By then it had reported:

.. code-block:: text

   PASS  size, structure, design, placement, grid, equiv, crossings, coverage, lvs, rtl
   FAIL  electrical   7 of 13 items passed, 3807 s
           fail slew/func/SS: 3 pins over; worst load_slew67651/A 0.2404 ns (at most 0.16), load_slew71646/Y 0.1848 ns (at most 0.16)
   PASS  parasitics, slack (45 of 45 items), corners, bench (14 of 14), macros, power
   PASS  ir           2 of 2 items passed, 7177 s   (VDD 1.41 %, VSS 1.08 %)
   N/A   rebuilt, frozen, lock (no ../shared/lock in a clean checkout), antenna

drc, clocks, gatesim, mutants, routing, sdc, constrained,
exceptions, goals, faults and record had not finished, so no verdict was
given, ``runs/signoff.csv`` was not written, and ``make signoff`` did not
reach its own steps (those in the table above ran beside it).

The slew pin that S3 reads worst, ``load_slew67651/A``, read 231 ps on F5
and 240 ps on F6: the second touch-up's extraction did not show it over the
limit, so it was left, while the seven pins that it did show were mended.
