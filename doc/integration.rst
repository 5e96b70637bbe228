Integration notes
=================

The LPU is delivered as one hard block, ``lpu``, for the raster stage. It is a
strip whose long edges abut the triangle rasterizer to the north and z-cull to
the south, so every signal pin sits on the west or the east edge and nothing
of the raster stage is routed across it. You place it as a macro, connect its
M9 supply straps, drive its two clocks and its two resets, and line up the
neighbouring blocks with its pin order. This guide and the views are all you
need for that: you do not need to read the block's flow. The bus plan of the
routed layout is handed over with them (see the bus plan document).

What you supply:

* a place for a 530.550 by 106.110 um block, with nothing of yours on M1 to M9
  over it;
* VDD and VSS to the M9 straps, through V9 from your Pad layer grid;
* ``clk`` at 709 ps and ``hclk`` at 1,250 ps, asynchronous to each other, and
  both at 5 ns for scan shift;
* ``rst_n`` and ``hresetn`` with the timing of section Resets;
* the outside part of every port path within its budget (section Port
  budgets), with input slews of at most 160 ps;
* the upstream's and the downstream's side of the slot credit protocol.

What you may assume:

* the outline, pin order, pin layers and supply straps of the views, which
  the read-back checks hold to the plan;
* the latencies of the interfaces: 3 cycles through the feedthrough, 6 cycles
  from an attribute read request to its data, 3 cycles from a releasing read
  to its credit;
* timing models that agree with the routed layout's own timing at every port
  within the tolerance of section Timing models, at both corners.

Views
-----

``make handoff`` writes every view from the final layout into
``build/handoff/`` and then reads each one back. It never starts the flow: the
final layout, its GDS and its netlist must exist, and the GDS and the netlist
must not be older than the layout.

======================= ===================================================
File                    Contents
======================= ===================================================
``lpu.gds``             The merged GDS of the final layout
``lpu.lef``             Abstract: outline, signal pins on their edges and
                        layers, supply pins on the M9 straps, and every
                        layer from M1 to M9 blocked over the whole die
``lpu_pins.txt``        Pin order: the die, the core, the signal pins edge
                        by edge and the supply straps
``lpu_slow.lib``        Timing model at SS, 0.63 V, 100 C
``lpu_fast.lib``        Timing model at FF, 0.77 V, 0 C
``lpu.v``               Netlist of the final layout, flat
``lpu_slow.spef``       Parasitics of the routed wires for the slow corner
``lpu_fast.spef``       Parasitics of the routed wires for the fast corner
``lpu_func.sdc``        Functional constraints, as loaded on the final
                        layout, without the port driving cell
``lpu_scan_shift.sdc``  Scan shift constraints, as loaded on the final
                        layout, without the port driving cell
``clocks_slow.txt``     Clock insertion delays at the slow corner
``clocks_fast.txt``     Clock insertion delays at the fast corner
``logs/``               One log for each step, and the port timing that the
                        checks compare
======================= ===================================================

Each corner's timing views are written in a session that loads only that
corner: with both corners loaded, the fast model would take the slow
clock-to-output delays and hide hold misses at the top. Every view is written
from constraints without ``set_driving_cell``, so that no arc of the models
counts a driver at the clock port into it. The constraints of each mode are
written in a session of their own, from the slow corner, on which the
reference pins of their port delays are chosen.

Writing the views takes about two minutes on three threads: a few seconds for
the abstract and the pin order, 40 to 50 s for each corner (extraction, clock
report and timing model) and some ten seconds for the constraints of each
mode. Reading them back takes about nine and a half minutes, most of it in
timing the routed layout at its ports, four and a half minutes a corner.

You can set these variables on the make command line:

======================== ============================== ======================
Variable                 Default                        Use
======================== ============================== ======================
``HANDOFF_LAYOUT``       ``build/pnr/6_final.odb``      Final layout, a
                                                        database or a DEF
``HANDOFF_GDS``          ``build/pnr/6_final.gds``      Merged GDS
``HANDOFF_NETLIST``      ``build/pnr/lpu_final.v``      Final netlist
``HANDOFF_SDC``          ``constraints/func.sdc``       Functional
                                                        constraints, beside
                                                        the files they source
``HANDOFF_SCAN_SDC``     ``constraints/scan_shift.sdc`` Scan shift
                                                        constraints, in the
                                                        same folder
``HANDOFF_DIR``          ``build/handoff``              Folder of the views
``HANDOFF_THREADS``      3                              Threads of each
                                                        session
``HANDOFF_SELFTEST_DIR`` ``build/handoff-selftest``     Scratch folder of the
                                                        self-test
``HANDOFF_TOLERANCE_PS`` 20                             How much more
                                                        pessimistic than the
                                                        layout a model may be
``HANDOFF_OPTIMISM_PS``  10                             How much more
                                                        optimistic
======================== ============================== ======================

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff-check`` reads back the views that stand in ``HANDOFF_DIR``
without writing them again, so you can also run it on a delivery that you
received. It runs the checks below in this order and stops at the first that
does not pass; ``make handoff-check-NAME`` runs one of them. A check passes
only if it ends with a ``PASS`` line, no ``FAIL`` line and status 0, so a
check that cannot run (a missing file, a line that it does not understand, a
crash) fails.

``views``
   Every view of the table above is there and not empty.

``lef``
   The pin order's die is the planned 530.550 by 106.110 um and its core
   2.160 um inside it on every side, and each edge lists its pins from south
   to north. The abstract reads in OpenROAD as class ``BLOCK`` with the same
   size; every signal pin is one shape on the west or the east edge that
   touches neither the north nor the south edge, on the pin order's edge,
   layer and position (to 1 nm); each edge holds its pins in the pin order;
   every supply pin shape is on M9 at a strap of the pin order (place, ends
   and width); and M1 to M9 are blocked over the whole die.

``gds``
   ``lpu`` is the only top cell, its outline is the planned die, and every
   signal pin has one label on its layer, edge and position (to 1.5 nm), with
   the supply labels on M9.

``sdc-func`` and ``sdc-scan_shift``
   Each mode's constraints define the clocks and the case analysis of the
   source constraints with the same periods and values, set no driving cell,
   give every data port a minimum and a maximum port delay (or, for
   ``rst_n`` in the functional mode, a ``set_max_delay``), and read in OpenSTA
   on the linked netlist with every pin, port, clock and library cell that
   they name.

``layout-slow`` and ``layout-fast``
   The netlist links with the kit's libraries of the corner and has the pin
   order's ports and directions, and the corner's parasitics annotate every
   net with a load. Then OpenSTA times the routed block at its ports (see
   Timing models) and writes the slacks to ``logs/ports_CORNER_layout.txt``.

``model-slow`` and ``model-fast``
   The model has a port for every pin and an arc at every pin except the
   unread inputs. OpenSTA times it at its ports in the same way, inside a
   wrapper, and every slack must agree with the layout's within the
   tolerance of section Timing models.

``make handoff-selftest`` shows that each check can fail. It copies the views
of ``HANDOFF_DIR`` into case folders under ``HANDOFF_SELFTEST_DIR`` (links to
the views, with the damaged view as a file of its own, so the views stay as
they are), runs every check on the good copy, where it must pass, and each
check on its damaged copies, where it must fail: the scan shift constraints
left out, a driving cell added, a clock period changed or a port's delays left
out of the constraints; a pin moved to the north edge, two pins swapped in the
abstract or in the pin order, the old outline in the abstract or in the pin
order, the VDD pins moved to M8, the M5 blockage left out, a line that no
reader knows; the GDS left out, its top cell renamed, a shape outside the die
or a pin label on the north edge; a port renamed in the netlist or a net's
parasitics left out; a setup arc or a hold arc shifted by 1.5 times the
tolerance, a clock-to-output arc shifted by 1.5 times the optimistic margin,
a port's arcs left out, a model cut off, the slow model in place of the fast
one, and the layout's port timing not measured. It ends with a line ``N
passed, N failed`` and passes only with none failed; the lines stand in
``selftest.txt`` of the scratch folder. It takes about seventeen minutes,
most of it in the two layout checks on the good copy.

Outline and pins
----------------

The die is 530.550 by 106.110 um (5:1), 9,825 placement sites of 0.054 um by
393 rows of 0.270 um, with its origin at the south-west corner. The core, the
placement area, lies 2.160 um inside the die on every side, from (2.160,
2.160) to (528.390, 103.950) um. ``lpu_pins.txt`` gives both on its ``die``
and ``core`` lines, and the checks hold the views to them.

Every signal pin is on the west or the east edge, none on the north or the
south edge, on M4 or M6, and the layers alternate along each edge. A pin is
one shape at the edge: 0.084 by 0.024 um on M4 and 0.070 by 0.032 um on M6,
on the tracks of its layer (M4 at a 0.048 um pitch, M6 at 0.064 um). The pins
lie between 2.7 and 103.4 um from the south edge. Each edge lists its pins
from south to north, one line a pin, with the edge, the distance of the pin's
centre from the south edge in um, the layer, the direction and the name::

   west     53.052  M4  input   rst_n
   west     53.200  M6  input   clk

The pins are grouped by interface, north to south, in the order of the port
table of the interface specification, each bus from its top bit in the north
to bit 0 in the south:

====== ======= ==========================================================
Edge   Pins    Interfaces, north to south
====== ======= ==========================================================
West   845     ``hclk`` and ``hresetn`` at the north end; headers
               (``hdr_valid``, ``hdr_data``, ``hdr_ready``); attribute
               writes (``attr_wr_*``), with ``clk`` and ``rst_n`` among
               them at the middle of the edge (about 53 um); slot credits
               (``attr_cred_*``); AHB-Lite; the feedthrough input; scan
               enable, test mode, the scan inputs and, at the south end,
               the fabric scan output ``scan_out[16]``
East   737     Fragments (``frag_valid``, ``frag_data``, ``frag_ready``);
               attribute read requests and data (``attr_rreq_*``,
               ``attr_rdata_valid``, ``attr_rdata``); the feedthrough
               output; the core scan outputs ``scan_out[15:0]`` at the
               south end
North  none
South  none
====== ======= ==========================================================

The counts are those of the design's ``LANES`` = 2; the fragment ports, and
so the east edge, grow with the lanes, and ``lpu_pins.txt`` gives the count of
each edge on its heading line. To line up a neighbouring block, take its pins
from the same lines. A line that ends in ``unread`` is an
input that the block does not read (the reserved header bits, ``ahb_hburst``,
``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]``). It has no timing arc,
and you can tie it to either level.

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

The block uses M1 to M7 for its signals and M8 and M9 for its supply grid.
The abstract blocks every layer from M1 to M9 over the whole die, since the
neighbours abut the long edges and nothing is routed across. Reach the
signal pins on M4 and M6 from the west or the east, in the channel beside the
block, and put nothing of yours on M1 to M9 over it. The Pad layer and V9 are
not blocked: that is where you connect the supply.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block's
grid. ``lpu_pins.txt`` lists them at its end, from west to east, with the x
of each strap's centre, its layer, net, south and north ends and width; the
abstract has one pin shape for each. In the views of the final layout there
are 130 straps, 65 of each net: the grid's straps are 0.544 um wide, in
``VDD`` and ``VSS`` pairs 1.944 um apart from centre to centre, over each
macro, pin channel and band, and the power ring adds a 0.480 um pair at each
short edge. Almost all run from 0.2 um inside the south edge to 0.2 um inside
the north edge. Inside the block the M9 straps feed horizontal M8 straps,
stacked vias down to the M1 and M2 cell rails, and the macros' M4 supply
stripes.

Connect every strap from your Pad layer grid through V9, over its whole
length where your grid crosses it. Because the abstract blocks M9 over the
whole die, your own grid must not run M9 straps across the block.

The static drop must stay within 2% of the supply on each rail, from your
supply to the block's cell rails. Sign-off measured this block's own static
drop, from its M9 straps to its cell rails, at 0.89% of the supply on VDD and
0.79% on VSS on the final layout (run R6). That is the share of each rail's
2% budget that the block uses, so your grid, from the supply to the straps,
must stay within 1.11 points on VDD and 1.21 points on VSS. The figures rest on
the macros' power from their typical views and are estimates (section
Estimates and limits).

Clocks
------

``clk`` (709 ps, the core clock) enters at the middle of the west edge and
``hclk`` (1,250 ps, the clock of the AHB-Lite port, ``hresetn``, the fabric
scan chain and the line-state table's write port) at its north end. Every
other port is timed on ``clk``. Each has its own tree inside
the block, which the timing models include: their arcs count from the clock
pin, and ``clk`` and ``hclk`` carry the minimum and maximum clock tree path as
arcs of their own.

The table gives the insertion delays from ``clocks_slow.txt`` and
``clocks_fast.txt`` of the views of release 1.3.1's layout (run F14); the same files come with
every delivery. Each sink counts with the middle of its early and late
arrival, and the figures include the 5% on-chip variation derate.

====== ========= ========== ======= ========= ========= =========
Clock  Corner    Sinks      Count   Earliest  Mean      Latest
====== ========= ========== ======= ========= ========= =========
clk    slow      registers  35,581  308.4     355.9     417.1
clk    slow      macros     34      297.5     342.4     398.1
clk    fast      registers  35,581  196.6     229.7     276.2
clk    fast      macros     34      187.0     221.1     263.1
hclk   slow      registers  115     74.6      81.9      89.5
hclk   fast      registers  115     47.4      52.0      57.2
====== ========= ========== ======= ========= ========= =========

The delays are in ps from the clock pin, and the registers include the 204
spare flops. Balance your tree so that the
registers that talk to the block see ``clk`` about the mean delay before its
pin, or use the timing models, which do that arithmetic for you.

The two clocks are asynchronous to each other: declare them so at the top
(``set_clock_groups -asynchronous``), and time no path between them. Inside the
block the table readback's request and acknowledge, with its address and data,
the two STATUS bits and the echo of STATUS bit 1 back to ``clk`` cross between
the clocks through two-flop synchronizers; the block bounds each crossing path
to one core period, so the held address and data settle well before the
synchronized strobe reads them, and checks no hold between the clocks. The line-state table is written on
``hclk`` and read on ``clk``, and the interface specification's rule covers
that crossing: change an entry only while no header in flight uses its
version.

Scan shift
~~~~~~~~~~

In scan shift both clocks come from the tester at 5 ns, with ``scan_en`` and
``test_mode`` high: every flip-flop takes its scan input, every clock gate is
open, and ``test_mode`` bypasses the core reset synchronizer, so that
``rst_n`` drives the reset tree directly. Sixteen core chains on ``clk``
run from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east
edge, and one fabric chain on ``hclk`` runs from ``scan_in[16]`` to
``scan_out[16]``, both on the west edge. Each chain stays in its clock's
domain, and the two clocks stay asynchronous. ``lpu_scan_shift.sdc`` gives
every port 1,000 ps in and out from the mean clock arrival. ``scan_en``
reaches every flip-flop: the slow model gives it a setup time of about 2.8 ns
to ``clk``, which the 5 ns period covers, so change it at least that long
before the edge that must see it. In the functional mode hold ``scan_en`` and
``test_mode`` low.

Each macro's clock passes a gate of its own, which its access opens in the
functional mode and ``scan_en`` opens in scan shift. A scan test therefore
clocks every macro with enables, addresses and data from the chains: the
attribute buffer, the setup queue and the line-state table hold unknown
contents afterwards. Reset the block after a scan test and write the
line-state table again before any header uses it.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` resets the core (every port but the AHB-Lite port). You may assert
it asynchronously and release it at any time: it passes a two-stage
synchronizer with asynchronous assertion and then a three-stage reset tree,
so the core's registers, which are all reset synchronously, see the reset
three ``clk`` edges after the synchronizer. Hold ``rst_n`` low for at least 8
cycles of ``clk`` with ``clk`` running. Call E1 the first rising edge of
``clk`` at which ``rst_n`` is sampled high. The core accepts its first
transfer on any core port in the cycle after edge E5, sampled at E6.
``hdr_ready`` and ``attr_wr_ready`` rise at E5, and a transfer on
``attr_rreq`` or ``ft_in`` presented before the cycle after E5 is ignored.

``rst_n`` has no budget of its own. Inside the block it reaches only the
reset synchronizer, bounded to 709 ps from its pin, with no hold check. The
timing models give it a setup check to ``clk`` and no hold check; since the
block synchronizes it, you can leave the path to the pin untimed.

Fabric reset
~~~~~~~~~~~~

``hresetn`` resets the AHB-Lite slave. You may assert it asynchronously, but
you must release it synchronously to ``hclk``, inside its 280 ps budget, and
hold it low for at least three cycles of ``hclk``. Once you release it, keep
it high for at least two cycles of ``hclk``. The fabric registers are reset
from the OR of ``hresetn`` and its two-flop synchronized copy
(``rtl/lpu_fabric_reset.sv``), so the reset takes effect on the second
``hclk`` edge after ``hresetn`` falls, once the copy is low too, and resets
the registers at the third, while it ends as soon as ``hresetn`` rises. For
two edges after a release the copy is still low, so a new fall in that time
would reach the registers at once, between edges, and could cut a table write
taken in the first cycle after the release. The slave takes a transfer whose
address phase is in the first cycle after ``hresetn`` rises.

The fabric reset does not reset the STATUS synchronizer or the core's reset
flag behind STATUS bit 1. A core reset that meets a fabric reset therefore
still reads as bit 1 high after ``hresetn`` rises, and the flag clears as soon
as ``hclk`` has carried it across, whether ``hresetn`` is low or not. The flag
needs ``hclk`` edges to clear. While ``hclk`` is stopped it stays set, which
holds up nothing in the core, and bit 1 shows the reset once ``hclk`` runs
again.

One domain alone
~~~~~~~~~~~~~~~~

Either reset can be asserted alone; the other domain keeps running. A core
reset alone does this at the ports:

* Up to the fourth ``clk`` edge after ``rst_n`` falls, where the core's
  registers are reset, the core ports work as usual, except that
  ``hdr_ready``, ``attr_wr_ready``, ``attr_rdata_valid`` and
  ``attr_cred_valid`` are already low in the cycle before that edge. Every
  queue, pipeline and buffer of the core is then emptied, so whatever the core
  has taken and not yet delivered is lost. A read request in flight gets no
  read data and no credit, and a feedthrough word in flight does not leave.
* From that edge until E5, ``hdr_ready``, ``attr_wr_ready``, ``frag_valid``,
  ``attr_rdata_valid``, ``attr_cred_valid`` and ``ft_out_valid`` are low.
  ``attr_rdata``, ``attr_cred_slot``, ``frag_data`` and ``ft_out_data`` may
  change with their valid bits low from the third ``clk`` edge after
  ``rst_n`` falls (the feedthrough's east station holds its last word), and
  their hold rules apply again from the cycle after E5.
* No credit comes back for the slots that the upstream had written: after the
  reset the upstream owns all 128 slots and no credit is owed. The line-state
  table and the beats that have reached the attribute buffer stay as they
  were. Beats still in the write path are lost, so write them again before a
  header uses their slot.
* After the reset no fragment, read word, credit or feedthrough word leaves
  until new traffic causes it.
* The AHB-Lite port keeps working. STATUS bit 1 rises at most three ``hclk``
  cycles after the core's registers are reset, and stays high for at least
  two ``hclk`` cycles and until the core has left reset. A reset that starts
  while bit 1 is still high from the one before can show as a shorter high or
  within the earlier one's high, as the interface specification says in
  section Core reset. Every core reset shows, however short, so the minimum
  core reset stays 8 ``clk`` cycles at any ``hclk`` period. The interface specification, section
  Core reset, bounds the time until bit 1 falls (5 ``clk`` plus 3 ``hclk``
  cycles after E1 at 1.25 ns). A table read taken while bit 1 is high gets
  the two-cycle ERROR response, and one still pending when bit 1 rises ends
  with ERROR, so wait for bit 1 to fall before you read the table after a
  core reset. Table writes, ID and STATUS complete as usual.

A fabric reset alone does this at the ports:

* The slave returns to idle with ``ahb_hreadyout`` high, ``ahb_hresp`` low
  (OKAY) and ``ahb_hrdata`` zero. A table write whose data phase ends at the
  third ``hclk`` edge after ``hresetn`` falls or later is dropped, and one
  whose data phase ended earlier is written. The table contents stay.
* A table readback in flight is dropped on the fabric side; the core side
  finishes its handshake without effect.
* The core ports are not affected: the core keeps taking headers, beats and
  read requests and sending fragments, read data, credits and feedthrough
  words.

Port budgets
------------

Each budget is a delay outside the block, counted from the mean clock arrival
at the block's registers, and the constraints of each mode name a register
near that mean as the reference pin of each port delay. Your side of a port
must meet the budget, and must hold every input until at least the mean clock
arrival, since every minimum delay is 0. The budgets come from the
specification's port entries (``signoff/lpu.limits.toml``, ``[[timing.port]]``)
and are set in ``constraints/func.sdc``:

================================================== ===== ======== =========
Ports                                              Clock Input ps Output ps
================================================== ===== ======== =========
``hdr_valid``, ``hdr_data``, ``attr_wr_*`` inputs   clk   280
``hdr_ready``, ``attr_wr_ready``, ``attr_cred_*``   clk            320
``ft_in_valid``, ``ft_in_data``                     clk   250
``ft_out_valid``, ``ft_out_data``                   clk            250
``frag_ready``                                      clk   280
``frag_valid``, ``frag_data``                       clk            320
``attr_rreq_*``                                     clk   250
``attr_rdata_valid``, ``attr_rdata``                clk            390
``scan_en``, ``test_mode``, ``scan_in[15:0]``       clk   280
``scan_out[15:0]``                                  clk            320
AHB-Lite inputs                                     hclk  560
AHB-Lite outputs                                    hclk           560
``hresetn``, ``scan_in[16]``                        hclk  280
``scan_out[16]``                                    hclk           320
================================================== ===== ======== =========

The time left inside the block is the period less the budget and the 21 ps
setup uncertainty. The block was closed with every input driven by a
``BUFx2_ASAP7_75t_R``, a load of 4 fF on every output and slews up to 160 ps
at every pin, so drive each input with a slew no greater than that and load
each output lightly; the timing models give the delays at other slews and
loads. In scan shift every port has 1,000 ps in and out.

Interfaces
----------

Feedthrough
~~~~~~~~~~~

The triangle path's 256-bit plane-equation bus and its valid bit cross the
strip from ``ft_in`` on the west edge to ``ft_out`` on the east edge through
three register stations, at the west edge, the middle and the east edge. A
word presented in cycle n leaves in cycle n + 3, every bit with the same
latency, whatever else the unit does. ``ft_out_data`` holds while
``ft_out_valid`` is low. The feedthrough has no flow control: nothing can
stall it, and your receiver must take a word in every cycle in which
``ft_out_valid`` is high.

Attribute reads
~~~~~~~~~~~~~~~

A request on ``attr_rreq_*`` presented in cycle n returns the beat on
``attr_rdata`` with ``attr_rdata_valid`` in cycle n + 6, for every slot and
beat, with no other condition. The request has no ready: the block takes one
in every cycle. ``attr_rdata`` holds while ``attr_rdata_valid`` is low.

Slot credits
~~~~~~~~~~~~

The attribute buffer holds 128 slots of 8 beats of 256 bits, and a credit
protocol passes them between the upstream (west) and the downstream (east):

* After a core reset the upstream owns all 128 slots. It may write a slot's
  beats (``attr_wr_*``, valid and ready) only while it owns the slot, and it
  must offer a header only after every beat of its slot that the downstream
  will read has been accepted.
* The downstream reads a slot only after it has received a fragment of a
  primitive that uses the slot, and before it releases the slot. It releases
  each slot once, with ``attr_rreq_last`` on its last read of the slot, and
  only for a slot that a fragment record's retire bit named.
* The release returns the slot to the upstream as ``attr_cred_valid`` with
  ``attr_cred_slot`` exactly 3 cycles after the releasing request (a request
  in cycle n gives the credit in cycle n + 3), one credit a cycle, in the
  order of the releasing reads. ``attr_cred_slot`` holds while
  ``attr_cred_valid`` is low.
* The downstream's fragment and slot state is reset with ``rst_n``, so that
  after a core reset it reads and releases no slot named before it. The core
  reset can come alone, and a release of such a slot would return a credit
  for a slot that the upstream already owns and may be using again, so the
  upstream could hand it out twice.

Timing models
-------------

Load ``lpu_slow.lib`` with the kit's SS libraries and ``lpu_fast.lib`` with
the FF libraries, each in its own corner, with the parasitics of your top.
Each model holds, for every input, a setup and a hold check against its
clock pin; for every output, an early and a late arc from its clock pin
(the early ones in the timing groups with an ``sdf_cond``); and both tables
across input slew and output load. The setup and hold checks already include
the block's on-chip variation derates (5%, and 10% on the memories). The
clock-to-output arcs are nominal: time the block with your own derates on
cell delays, as for any cell (``set_timing_derate`` without ``-cell_check``),
and at the block's 5% they give the block's own delays.

The read-back checks hold each model against the routed layout of the same
corner. OpenSTA times the flat netlist with its SPEF and the functional
constraints, without their port delays, test pin cases and ``set_max_delay``
bounds, with the clocks asynchronous, and every data port at 0 ps from one
clock at a time, at 0 ps input slew with 4 fF on every output and at 80 ps with
20 fF. It then times the model in a wrapper with the same ports in the same
way, with the global derates of the constraints. At each port, edge, clock and
point, the setup and hold slacks must agree: **a model's slack may be at most
20 ps worse than the layout's (the model more pessimistic) and at most 10 ps
better (the model more optimistic)**, and the model must time exactly the
ports and clocks that the layout does. On the views of release 1.2's layout
(run F12) the slow model was at most 16.8 ps more pessimistic and 0.3 ps
more optimistic than the layout, and the fast model at most 9.1 ps more
pessimistic and 0.1 ps more optimistic, so both passed. On those of releases
1.3 and 1.3.1 (runs F13 and F14) the slow model was at most 0.2 ps more
optimistic but 23.5 ps more pessimistic, at the hold of ``attr_wr_beat[2]``
against ``clk``, and missed the bound on the safe side; the fast model of F13,
compared afterwards, was 13.9 ps more pessimistic at the same hold. Two gates
on that port's path have two inputs on one net. The router times such inputs
as switching together, which hastens their early edges, and OpenSTA times
them one by one. The views' timing sessions now time them one by one too, as
the block's sign-off does: written again from F13, the slow model is at most
4.4 ps more pessimistic and 0.2 ps more optimistic than the layout, and the
fast one 2.8 and 0.3 ps. The models' writer also leaves the full adder's arc
from one output to the other out of its setup tables, which made the slow
model of release 1.1 13.8 ps optimistic at ``attr_rreq_beat[1]``; the views
now raise each setup table that the arc would lower (nine in the slow model
of F12, by up to 14.8 ps, and ten in the fast one), by what the same
session's timing of the port loses with the arc (see the run record The
hand-off timing model on F8).

Know these limits of the models:

* They leave out the exceptions with ``-through`` or ``-to``, which can make
  them slightly tight; in the block's constraints these are only the
  crossings between ``clk`` and ``hclk``, which stay inside the block. Keep
  the two clocks asynchronous at the top.
* They free ``scan_en`` and ``test_mode``, so that they hold arcs for the
  scan shift mode too. Hold both pins low in your functional mode.
* They model the block's clock trees at the ports only. Use
  ``clocks_slow.txt`` and ``clocks_fast.txt`` to balance your tree.
* They time the inputs of a gate that share one net one by one, as the
  block's sign-off does. Where such inputs switch together their early edges
  come sooner; on F13 that was up to 13 ps a gate, at two gates on the hold
  path of ``attr_wr_beat[2]``. Keep some hold margin at the top's inputs.

Estimates and limits
--------------------

The kit's three memories (the 128x64 and 64x256 SRAMs and the 64x64 register
file) have a typical Liberty view only. The constraints derate their arcs by
10% at both corners, so every figure that rests on a path through a memory or
on a memory's power is an estimate:

* the block's own slack, and the hold repair at the memories' pins;
* the clock insertion delays at the macros (the ``macros`` rows of
  ``clocks_slow.txt`` and ``clocks_fast.txt``);
* the block's power and its static drop (section Supply), which take the macros' power from their typical views (1.2 mW for
  each 128x64, 2.5 mW for the 64x256 and 1.0 mW for the 64x64).

No port arc of the timing models passes through a memory: every port path
starts or ends at a register, so the models' arcs, the port budgets and the
insertion delays at the registers do not rest on the typical views. A model is
still only as good as the layout's timing behind it. The kit has no drawn
view of the memories either, so the GDS holds their LEF abstracts in place of
their layout.

Know these limits of the views before you sign off a top with them:

* The kit's extraction rules hold one process model, so both SPEF files have
  the same resistance and capacitance. Only the cell delays differ between the
  corners.
* The abstract has no antenna values. Check the antenna rule of the nets into
  the block's pins in the merged GDS of the top.
* The netlist also holds the fill and tap cells, which have no Liberty view.
  A timer reads them as black boxes, which changes no path.
* The constraints name the block's own registers as reference pins. In a flat
  run of the top, prefix them with the instance path of the block.
* No top-level run has used the views. The read-back checks show that each
  view reads and agrees with the layout, and that the models agree with the
  layout's timing at the ports, not that a top that uses them is met.
