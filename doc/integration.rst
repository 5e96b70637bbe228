Integration notes
=================

The LPU is delivered as one hard block, ``lpu``, for the raster stage. It is a
strip whose long edges abut the triangle rasterizer to the north and z-cull to
the south, so every signal pin sits on the west or the east edge and nothing
of the raster stage is routed across it. You place it as a macro, connect its
M9 supply straps, drive its two clocks and align the neighbouring blocks with
its pin order. The views below are all you need for that. The bus plan of the
routed layout is handed over with them.

Views
-----

``make handoff`` writes every view from the final layout into
``build/handoff/`` and then reads each one back. It never starts the flow: the
final layout, its GDS and its netlist must exist, and the GDS and the netlist
must not be older than the layout.

==================== ======================================================
File                 Contents
==================== ======================================================
``lpu.gds``          The merged GDS of the final layout
``lpu.lef``          Abstract: outline, signal pins on their edges and
                     layers, supply pins on the M9 straps, and every layer
                     from M1 to M9 blocked over the whole die
``lpu_pins.txt``     Pin order, edge by edge, and the supply straps
``lpu_slow.lib``     Timing model at SS, 0.63 V, 100 C
``lpu_fast.lib``     Timing model at FF, 0.77 V, 0 C
``lpu.v``            Netlist of the final layout, flat
``lpu_slow.spef``    Parasitics of the routed wires for the slow corner
``lpu_fast.spef``    Parasitics of the routed wires for the fast corner
``lpu.sdc``          Functional constraints of the block, as loaded on the
                     final layout, without the port driving cell
``clocks_slow.txt``  Clock insertion delays at the slow corner
``clocks_fast.txt``  Clock insertion delays at the fast corner
``logs/``            One log for each step
==================== ======================================================

A whole run takes about five minutes on three threads. Writing the views takes
about 70 s: the abstract and the pin order need a few seconds, and each corner
(extraction, constraints, clock report and timing model) about 30 s. Reading
them back takes about three minutes, most of it in linking the netlist and
reading the parasitics at each corner.

Each timing view is written in a session that loads only its own corner.
With both corners loaded, the fast model would take the slow clock-to-output
delays and hide hold misses at the top.

You can set these variables on the make command line:

==================== ============================== ==========================
Variable             Default                        Use
==================== ============================== ==========================
``HANDOFF_LAYOUT``   ``build/pnr/6_final.odb``      Final layout, a database
                                                    or a DEF
``HANDOFF_GDS``      ``build/pnr/6_final.gds``      Merged GDS
``HANDOFF_NETLIST``  ``build/pnr/lpu_final.v``      Final netlist
``HANDOFF_SDC``      ``constraints/func.sdc``       Functional constraints,
                                                    beside the files they
                                                    source
``HANDOFF_DIR``      ``build/handoff``              Folder of the views
``HANDOFF_THREADS``  3                              Threads of each session
==================== ============================== ==========================

``make handoff-check`` reads back the views that stand in ``HANDOFF_DIR``
without writing them again, so you can also run it on a delivery that you
received. It fails on the first view that does not pass:

* The abstract must read in OpenROAD with the outline of the die, class
  BLOCK, exactly the pins of the pin order on the same edge, layer and
  position, and one supply pin shape for each strap.
* Each timing model must read in OpenSTA with a port for every pin and an arc
  at every pin except the unread inputs.
* The netlist must link with the kit's libraries and have the same ports. The
  parasitics of each corner must annotate every net that has a load, and the
  constraints must read on the linked netlist.
* The GDS must have ``lpu`` as its only top cell, with the die as its outline.

Pins
----

Every signal pin is on the west or the east edge, on M4 or M6, and the layers
alternate along each edge. The pins are grouped by interface in the order of
the port table of the interface specification, with ``clk`` and ``rst_n`` at
the middle of the west edge and ``hclk`` and ``hresetn`` at its north end.

====== ======= ===================================================
Edge   Pins    Interfaces
====== ======= ===================================================
West   845     Clocks and resets, headers, attribute writes, slot
               credits, AHB-Lite, feedthrough input, scan inputs,
               scan enable, test mode and the fabric scan output
East   931     Fragments, attribute reads, feedthrough output and
               the core scan outputs
North  none
South  none
====== ======= ===================================================

``lpu_pins.txt`` is written from the layout on every run. Its ``die`` line
gives the outline in um (558.954 by 111.240 in the current layout). Then each
edge lists its pins from south to north, one line a pin, with the edge, the
distance of the pin's centre from the south edge in um, the layer, the
direction and the name::

   west     55.644  M4  input   rst_n
   west     55.760  M6  input   clk

To line up a neighbouring block, take its pins from the same lines. A line
that ends in ``unread`` is an input that the block does not read (the
reserved header bits, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and
``ahb_htrans[0]``). It has no timing arc, and you can tie it to either level.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block's
grid, listed at the end of ``lpu_pins.txt`` with their x position, net and
ends. Most are 0.8 um wide, in ``VDD`` and ``VSS`` pairs 2.2 um apart about
every 13.4 um, and end 0.2 um inside the north and south edges. A few pairs
near the memories are shorter, and the power ring adds one 0.48 um pair at
each short edge. Connect the straps from the Pad layer through V9. Because
the abstract blocks M9 over the whole die, your own grid must not run M9
straps across the block.

Clocks
------

``clk`` (709 ps) enters at the middle of the west edge and ``hclk``
(1,250 ps) at its north end. The two are asynchronous to each other. Each has
its own tree inside the block, which the timing models include: their
arcs count from the clock pin, and ``clk`` and ``hclk`` carry the minimum and
maximum clock tree path as arcs of their own.

The table gives the insertion delays of the current layout, and
``clocks_slow.txt`` and ``clocks_fast.txt`` give them for the layout that you
receive. Each sink counts with the middle of its early and late
arrival, and the figures include the 5% on-chip variation derate.

====== ========= ========== ========= ========= =========
Clock  Corner    Sinks      Earliest  Mean      Latest
====== ========= ========== ========= ========= =========
clk    slow      registers  306.6     349.2     427.8
clk    slow      macros     295.2     348.4     399.2
clk    fast      registers  189.7     225.3     268.9
clk    fast      macros     190.5     220.9     255.2
hclk   slow      registers  78.0      85.2      92.5
hclk   fast      registers  52.0      56.7      61.5
====== ========= ========== ========= ========= =========

The delays are in ps from the clock pin. Balance your tree so that the
registers that talk to the block see ``clk`` about the mean delay before its
pin, or use the timing models, which do that arithmetic for you.

Port budgets
------------

Each budget is a delay outside the block, counted from the mean clock arrival
at the block's registers, and ``lpu.sdc`` names a register near that mean as
the reference pin of each port delay. Your side of a port must meet the
budget, and must hold every input until at least the mean clock arrival, since
every minimum delay is 0.

================================================== ===== ======== =========
Ports                                              Clock Input ps Output ps
================================================== ===== ======== =========
``hdr_valid``, ``hdr_data``, ``attr_wr_*``          clk   280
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

The block was closed with a load of 4 fF on every output and with slews up to
160 ps at every pin, so drive each input with a slew no greater than that. In
the functional mode ``scan_en`` and ``test_mode`` are held low. In scan shift
both clocks run at 5 ns with both pins high, and every port has 1,000 ps in
and out.

``rst_n`` has no budget of its own. It is asserted asynchronously and reaches
only the reset synchronizer, through at most 709 ps from its pin, and has no
hold check.

Reset release
-------------

Hold ``rst_n`` low for at least 8 cycles of ``clk`` with ``clk`` running. You
can release it at any time. Call E1 the first rising edge of ``clk`` at which
``rst_n`` is sampled high. The core accepts its first transfer on any core
port in the cycle after edge E5, sampled at E6. ``hdr_ready`` and
``attr_wr_ready`` stay low up to E5, and a transfer on ``attr_rreq`` or
``ft_in`` presented before the cycle after E5 is ignored.

``hresetn`` can be asserted asynchronously but must be released synchronously
to ``hclk``, inside its 280 ps budget, and held low for at least three cycles of
``hclk``. The AHB-Lite slave takes a transfer whose address phase is in the
first cycle after ``hresetn`` rises. Either reset can be asserted alone: the
interface specification, section Clocks and resets, gives what each leaves
running.

Estimates and limits
--------------------

The kit's three memories (the 128x64 and 64x256 SRAMs and the 64x64 register
file) have a typical Liberty view only. The constraints derate their arcs by
10% at both corners, so every figure on a path through a memory is an
estimate: the block's own slack, the hold repair at the memories' pins and the
clock insertion delays at the macros. No port arc of the timing models passes
through a memory, but a model is only as good as the layout's timing behind
it. The kit has no drawn view of the memories either, so the GDS holds their
LEF abstracts in place of their layout.

Know these limits of the views before you sign off a top with them:

* The kit's extraction rules hold one process model, so both SPEF files have
  the same resistance and capacitance. Only the cell delays differ between the
  corners.
* The timing models leave out exceptions with ``-through`` or ``-to``, which
  can make them slightly tight. In the block's constraints these are only the
  crossings between ``clk`` and ``hclk``, which stay inside the block.
* The timing models free ``scan_en`` and ``test_mode``, so that they hold
  arcs for the scan shift mode too. Hold both pins low in your functional
  mode.
* The abstract has no antenna values. Check the antenna rule of the nets into
  the block's pins in the merged GDS of the top.
* The netlist also holds the fill and tap cells, which have no Liberty view.
  A timer reads them as black boxes, which changes no path.
* ``lpu.sdc`` names the block's own registers as reference pins. In a flat
  run of the top, prefix them with the instance path of the block.
* No top-level run has used the views. The read-back checks show that each
  view reads and agrees with the layout, not that the timing models match a
  flat analysis.
