Trial synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at the slow corner (SS, LVT, RVT and SLVT
flavours, 709 ps) with the keep-register policy, first at the planned four
lanes and then at two.

======= ======== ========== ============ ==================================
LANES   Cells    Registers  Area (um2)   Estimated slack after layout
======= ======== ========== ============ ==================================
4       122,247  46,319     34,291       -121 ps (queue tail of 48)
4       119,172  42,351     32,800       -75 ps (queue tail of 32)
2       97,372   35,493     29,354       -65 ps
======= ======== ========== ============ ==================================

The first count was 44% over the planned 85,000 cells. The largest single
item was the setup queue's flop tail, sized at 48 descriptors for a credit
loop assumed at 40 clocks, which alone held 12,288 flops. Setup's real
latency is 23 clocks, so the loop is about 28 clocks, and 32 credits and a
tail of 32 keep one primitive a clock (0.991 in the workload run). Each lane
came to about 10,200 cells, of which about 3,100 are inverters behind the
library's inverted-output flops.

Two lanes come nearest 85,000 within the accepted range, so the design uses
``LANES = 2``. The bench passes all ten runs at two lanes. The estimated
slack is synthesis's own estimate of the layout with ideal clocks, and its
worst paths (the lanes' divider steps, the walker's partial products, setup's
square root) are judged on the placed design instead.

Not checked here: timing with real wires, which the placement runs give.
