Macro clock pins and the first routed layout
============================================

With the stock tree, the macros' clock pins (25 fF each) were first hung on
the net above a register leaf buffer. Up to four macros landed on one BUFx4
net, which delayed every register below it by about 230 ps, put the macros
100 ps after their own input registers, and spread the east edge's port
registers 169.9 ps from the mean (the limit is 35.5 ps):

.. code-block:: text

   clk slow east edge: 910 port registers, mean 610.5 ps, worst 169.9 ps from the mean (window 35.5)

Each macro clock pin now gets a leaf buffer of its own at the pin, with the
master and input of the nearest free leaf buffer. The run then went from the
netlist of 113,738 cells (four lanes) to GDS in about 10 minutes:

=================== ========== ========== ============ ============ ======== ===== =======
Stage               WNS (ps)   TNS (ps)   Hold (ps)    Hold buffers Overflow DRC   Util
=================== ========== ========== ============ ============ ======== ===== =======
place (ideal)       -258.7     -39,978    -12.5        -            -        -     65.5%
cts                 +6.90      0          +9.44        10,132       -        -     67.1%
groute              +3.96      0          +8.50        4,075        0        -     67.5%
route (extracted)   +16.84     0          -29.29       -            -        0     -
eco (extracted)     +2.77      0          +8.56        4,109        -        0     67.9%
=================== ========== ========== ============ ============ ======== ===== =======

Timing here is the flow's own, at both corners, with the macros' typical
views derated by 10%, so it is an estimate. The tree wire fell from 129,065
to 79,467 um. Two misses remain:

* The east edge's port registers lie 76.8 ps from the mean at the slow
  corner: the single control registers of the read path sit on other
  branches than the data banks.
* The macros are 30 to 60 ps later than their registers, which costs hold at
  their inputs (-28.2 ps at the setup queue's macro before the ECO).

Not checked: sign-off's own timing and the measuring scripts on the routed
layout, which come with the netlist at two lanes.
