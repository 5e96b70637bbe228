The clock arrival of the skew script
====================================

The skew script gives the insertion delay and skew of ``clk`` and ``hclk``
and holds every register on a port path within the window of the mean clock
arrival (5% of the period or 30 ps, so 35.5 ps for ``clk``), at the slow and
the fast corner. On F8 it read the arrivals about 30 ps later than the clocks
check of run S5 (mean 417.8 against 388.4 ps at SS, skew 56.5 against
53.6 ps), although both named ``u_raster.u_frag_output.stall`` as the worst
port register. This record gives the cause and the change to the script.

Cause
-----

The two read the same layout in the same way. The SPEF that the script
extracts from F8 is identical to S5's SS parasitics below the header (same
rules, same via resistances, one set for every corner). Both load the same
Liberty, except that the check's copy of the sequential library drops a
``when`` condition on the clock gate arcs, and both read
``constraints/func.sdc``, with its 5% derates, the BUFx2 drive on ``clk`` and
no source latency. Both take the rising edge at the clock pins of the same
35,377 registers and leave the macros out.

They differ only in which arrival they take. The script took the late
arrival. The clocks check takes the midpoint of the early and the late
arrival at each register, which is also the mean arrival that
``at_mean_arrival`` passes to the port budgets of the SDC. At SS the late
arrivals lie 58.8 ps above the early ones on the mean. About 40 ps of that
comes from the derates. The other 20 ps remains without derates, because the
ASAP7 Liberty gives every input pin a capacitance range and the early
analysis takes its low end, so every net of the tree is lighter and every
stage faster (the ``clk`` port drives 2.64 fF early and 3.25 fF late). Half
of the spread is the 29.4 ps offset.

Sessions
--------

Each session read F8's DEF and the script's own SS extraction in OpenROAD,
and changed one thing against the script:

============================== ========== ============== ======= =========== ==========
Session (F8, SS)               clk mean   clk range      clk     ``stall``   hclk mean
                               (ps)       (ps)           skew    from mean   (ps)
============================== ========== ============== ======= =========== ==========
Late arrival (the old script)  417.8      400.4 to 456.9 56.5    +13.9       111.2
Early arrival                  359.0      342.7 to 393.3 50.6    +11.4       92.3
Midpoint                       388.4      371.6 to 425.1 53.6    +12.7       101.8
Late, derates set to 1         397.9      381.3 to 435.2 53.8    +13.2       105.9
Early, derates set to 1        377.9      360.7 to 414.0 53.3    +12.1       97.2
Midpoint, derates set to 1     387.9      371.0 to 424.6 53.6    +12.6       101.5
Clocks check, S5               388.4      371.6 to 425.1 53.6    +12.7       101.8
============================== ========== ============== ======= =========== ==========

A path report from ``stall``'s clock pin showed the same buffers on both
sides, with smaller loads and edges on the early one:

.. code-block:: text

   late    3.25   29.62   12.73   12.73 ^ clk (in)
   late                    3.33  431.71 ^ u_raster.u_frag_output.stall$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   early   2.64   25.19    9.42    9.42 ^ clk (in)
   early                   2.40  370.41 ^ u_raster.u_frag_output.stall$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)

The change
----------

The script measured the late arrival, a setup bound, where it reports the
insertion delay and the mean arrival of the specification. It now takes the
midpoint of the early and the late rising arrival at every register clock
pin, and a pin that lacks either counts as unclocked as before. The set of
port registers, the window and the failure on a register outside it are
unchanged.

``make pnr-skew PNR_CHECK_DEF=<copy of F8's 6_final.def> PNR_CHECK_ROUTED=1
PNR_THREADS=2`` ran both corners in 19 minutes:

.. code-block:: text

   clk slow: 35377 registers, insertion 371.6 to 425.1 ps, mean 388.4, skew 53.6 ps
   clk slow west edge: 1186 port registers, mean 387.7 ps, worst 9.3 ps from the mean at u_attr_buffer.u_write_ingress.g_entry\[1\].data_q\[150\]$_DFF_P_ (window 35.5)
   clk slow east edge: 725 port registers, mean 391.6 ps, worst 12.7 ps from the mean at u_raster.u_frag_output.stall$_DFF_P_ (window 35.5)
   hclk slow: 115 registers, insertion 101.0 to 102.3 ps, mean 101.8, skew 1.2 ps
   PASS: port registers within the window at the slow corner
   clk fast: 35377 registers, insertion 230.3 to 268.8 ps, mean 245.1, skew 38.4 ps
   clk fast east edge: 725 port registers, mean 253.0 ps, worst 10.7 ps from the mean at u_feedthrough.east_data\[45\]$_DFF_P_ (window 35.5)
   hclk fast: 115 registers, insertion 62.1 to 63.4 ps, mean 62.8, skew 1.3 ps
   PASS: port registers within the window at the fast corner

================================== ========================= ========================= =========================
Figure on F8                       Script before             Script now                Clocks check, S5
================================== ========================= ========================= =========================
``clk`` mean arrival, SS           417.8 ps                  388.4 ps                  388.4 ps
``clk`` skew, SS                   56.5 ps                   53.6 ps                   53.6 ps
Worst port register, SS            13.9 ps at ``stall``      12.7 ps at ``stall``      12.7 ps at ``stall``
``hclk`` mean arrival, SS          111.2 ps                  101.8 ps                  101.8 ps
``clk`` mean arrival, FF           262.5 ps                  245.1 ps                  245.1 ps
``clk`` skew, FF                   41.2 ps                   38.4 ps                   38.4 ps
Worst port register, FF            11.6 ps at                10.7 ps at                10.7 ps at
                                   ``east_data[45]``         ``east_data[45]``         ``east_data[45]``
``hclk`` worst port register, FF   not recorded              0.7 ps at                 0.7 ps at
                                                             ``request_entry[2]``      ``request_entry[2]``
================================== ========================= ========================= =========================

A failing layout
----------------

A copy of F8's DEF got two dangling stubs on ``clknet_leaf_306_clk``, the
leaf net that clocks ``stall`` and 23 other registers: 494 um of M6 and
499 um of M4, both running west from the net's own wires. The script failed
at SS with exit code 1:

.. code-block:: text

   clk slow east edge: 725 port registers, mean 391.7 ps, worst 72.6 ps from the mean at u_raster.u_frag_output.stall$_DFF_P_ (window 35.5)
   FAIL: clk port registers at the east edge stand 72.6 ps from the mean

A first copy with a single 300 um M6 stub moved ``stall`` to 30.6 ps, inside
the window, and passed.

Open
----

* The failing layout was run by hand. No make target or CI step runs it.
* The script still loads the sequential library without the check's
  correction of the clock gate arcs. On F8 every figure agrees without it.
* The script measures the functional mode at SS and FF only. TT and the
  scan shift mode were not compared.
* The README's status table and the record of F8 and S5 still give the
  script's old figures.
