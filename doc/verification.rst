Verification
============

The LPU is verified at its ports against a reference model written from the
interface specification. The testbench (tb/) and the model were written by
engineers other than the RTL's authors, and they read only the
specification. Every check compares what the ports show with the model, so the
RTL's internals can change without touching the bench.

Reference model
---------------

The model takes the stream of headers, the line-state table and the
attribute beats and gives the expected fragment words (the lane valid mask
and the 96-bit record of each valid lane), the read data of every request,
the credits, the feedthrough words and the AHB-Lite responses. It uses wide
integer arithmetic written plainly, with no pipeline, so that a mismatch
points at the RTL or at the specification's formula.

Testbench runs
--------------

The bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator. Each run has a watchdog and ends with ``BENCH PASS``
only if every check passed. The first ten runs take about 7.4 s of
simulation, and test=readback_reset about 1.2 s more.

=================== ===========================================================
Run                 Contents
=================== ===========================================================
test=workload       The sustained workload and its figures, the rate after a
                    long line, list segments, two- to seven-beat slots, small
                    sprites and short wide lines
test=shapes (two)   Strips, lists, points, wide, antialiased and stippled
                    lines, sprites, clipping at every edge, null primitives
test=ready (two)    ``frag_ready`` at random every cycle, loss and duplication
test=attr           Read and write on one beat, each group starved by reads,
                    full write buffers, STATUS with reads alone in flight
test=ahb            Table writes and readback, subword writes, ID, STATUS
                    while the lanes walk, every ERROR case
test=core_reset     A core reset in mid-traffic with ``frag_ready`` low, and
                    the first transfer on every core port at the release edge
test=fabric_reset   A fabric reset in mid-traffic, in mid-readback and in a
                    table write's data phase, and a transfer in the first cycle
test=feedthrough    Random words, latency 3 for every bit, data held
test=readback_reset Table readbacks with core resets of 8 to 12 ``clk`` cycles
                    before the request crosses, while the slave waits, near
                    the answer and between readbacks, STATUS polled through
                    half of them, at ``hclk`` 1.25, 7, 20 and 100 ns and one
                    period from the seed (2 to 60 ns), three phases to ``clk``
                    each; a watchdog of 32 ``hclk`` and 64 ``clk`` cycles on
                    every transfer
=================== ===========================================================

test=readback_reset checks the behaviour that the fix of the status
synchronizer is to give (a readback pending across a short core reset ends
with ERROR, and STATUS bit 1 reads high for at least two ``hclk`` cycles after
every core reset), so it fails on the current RTL, and the fix is expected
later. With seed 1 it passes at 1.25 ns, sees bit 1 high in only one poll at
7 ns, and hangs at 20, 44.4 and 100 ns in every phase, the first time as
below. Until the fix, the sign-off command's bench check fails on this run::

  ERROR cycle 9802 (6959187): hclk 20.000 ns, phase 0.217 ns, round 2 (reset near the answer, STATUS polled): watchdog: read of 8d0 still held after 700.0 ns (bound 32 hclk + 64 clk cycles, 685.4 ns), hreadyout 0; reset of 9 clk cycles, rst_n fell 23.82 ns after the readback was taken

The workload prints the figures that the specification's limits read:

=============================== ======= ========
Figure                          Limit   Measured
=============================== ======= ========
prims_per_clock                 0.97    0.9921
frags_per_lane_clock            0.97    1.0000
full_slot_prims_per_clock       0.121   0.1249
attr_read_latency (cycles)      6       6
ft_latency (cycles)             4       3
=============================== ======= ========

The figures come from the sign-off command's bench check on the RTL at two
lanes.

Coverage and mutants
--------------------

The runs together cover more than 90% of the RTL's lines and branches. The
sign-off command's mutant check passes: of the mutants drawn over all modules
and in control logic, every one that changes a port is caught except those
listed here, and each was answered with a test where a test at the ports can
see it.

=========================================== ==================================
Surviving mutant                            Why no test at the ports sees it
=========================================== ==================================
Reset value of the readback's request       The fabric side drops the request
state (``lpu_readback``)                    within five core cycles of a core
                                            reset, and the shortest core reset
                                            lasts ten, so the request is always
                                            low at the release
Table write clock inverted                  The write registers change on the
(``lpu_regfile_64x64``)                     rising edge, so the write lands half
                                            a cycle early with the same data;
                                            a readback comes cycles later, and
                                            a setup read in that half cycle may
                                            see old or new data by the
                                            specification's rule
=========================================== ==================================

A second draw of mutants (another seed) found one more gap, ``attr_idle``
stuck high in the status idle, which the attr run now catches. Its other
survivors change no port: an extra descriptor credit at reset that the
queue's head register absorbs, a tail entry loaded half a cycle early,
registers that are rewritten before they are read, and an ERROR hold that
only a protocol violation could show.

Own scripts
-----------

Beside the sign-off command, the project's own scripts check what it does not:
the scan shift simulation through all 17 chains of the layout netlist, the
four-state run in which no control output is unknown after reset, the flow
check, the floorplan and scan check, and the bus plan. Each was seen to fail
on a bad input (a cut chain, swapped scan inputs, a lost reset, a pin moved
to the north edge, a missing layout).

Known limits
------------

* A readback pending across a core reset of the minimum length could hang if
  ``hclk`` ran slower than about 7 ns, because the status synchronizer could
  miss a short core reset. The specified ``hclk`` is 1.25 ns, so this is not
  tested.
* The macros' models are the project's own, with the LEF's pin names, and
  their timing is typical only, so every figure through them is an estimate.
* The raster unit's lint (``make -C tb/unit -f raster.mk lint``) stops on a
  width warning at the setup queue's tail read (``tail_bank`` indexed by a
  6-bit pointer into 32 entries) in the released RTL as well. The index never
  exceeds 31. The check is not run in CI and stays a miss.
* The bench checks that a macro holds its read data between accesses, but
  the production macros' behaviour under a stopped clock and during a write
  is not confirmed.
