The station fences in the release
=================================

Run S4 passed the sign-off command on F7, but two of the project's own
scripts missed there: the skew script read one east port register 35.8 ps
from the mean clock arrival (window 35.5 ps), and the bus plan found eight
station registers beyond its 50 um reach. Trial T1 cleared both by fencing
every station at its pins or its place in the channel (see the record The
polish stage and the release run). This record covers taking those fences
into the flow, the rebuild F8 from a clean checkout, its whole sign-off
run S5, and the release run R2.

The change
----------

Two commits changed the flow:

* ``491dd80`` fences every station: the west, ingress, east, request east,
  read output and fragment output stations at their pins, the descriptor
  setup and path stations between the pin channels of groups 2 and 3, and
  the middle station with the write credit register ``wcred_mid``. Each
  station's clock gate joins its fence.
* ``3521bce`` makes four the router's default thread count. The layout is a
  function of the thread count, and T1 was built at four threads, so the
  rebuild at the default repeats T1.

No RTL, constraint or limit changed.

Rebuild F8
----------

F8 was built in a clean clone of commit ``3521bce`` with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--record``. Synthesis gave the same
netlist as T1's, and every stage's database and DEF, from the floorplan to
the final stage, has the same MD5 sum as T1's, so F8 is T1's layout and
T1's figures at global route stand for F8:

.. code-block:: text

   stage        F8 database    T1 database
   1_floorplan  05d35c4e1fc1   05d35c4e1fc1
   2_place      441951ed7ce1   441951ed7ce1
   3_cts        2ec3139167ae   2ec3139167ae
   4_groute     66e9e419ce12   66e9e419ce12
   5_route      c4e78f48aff1   c4e78f48aff1
   6_eco        ff80f60c5fea   ff80f60c5fea
   6_polish     bd2967fc3441   bd2967fc3441
   6_final      ec86b1aa1fa5   ec86b1aa1fa5

The build from synthesis to GDS took about 40 minutes.

Run S5
------

``make signoff`` ran the whole sign-off command on F8 at six jobs with
``--record`` (run S5) and the project's own scripts beside it. The command
took 9,066 s, longer than S4's 7,576 s because short diagnostic timing
sessions of the hand-off check ran beside it, and gave SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3773 s
   PASS  slack        45 of 45 items passed, 3814 s
   PASS  ir           2 of 2 items passed, 5357 s
   PASS  drc          3 of 3 items passed, 6190 s
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
           note: 182552 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 8158 s
   PASS  routing      6 of 6 items passed, 9066 s
   SIGNOFF PASS lpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

================================ ====================================== ======================================
Check                            S4 (F7)                                S5 (F8)
================================ ====================================== ======================================
Setup (SS, func)                 +3.6 ps at ``attr_rreq_beat[0]``       +24.7 ps, group 3 to the near west
                                                                        read station
Hold (FF, func)                  +7.5 ps                                +6.3 ps, ``rdata_east_data[238]`` to
                                                                        a scan input
Slew, worst pin (SS)             136 ps                                 141 ps at ``load_slew74009/A``
                                                                        (limit 160)
Port registers (SS, ``clk``)     31.4 ps at ``frag_data[88]``           12.7 ps at ``u_frag_output.stall``
                                                                        (limit 35.45)
Clock mean arrival, skew (SS)    370.6 ps, 61.3 ps                      388.4 ps, 53.6 ps
Static drop                      VDD 1.41%, VSS 1.08%                   VDD 1.75% at a lane divider register
                                                                        at x 489 um, VSS 1.47%
Power (TT, workload)             255.2 mW                               255.2 mW
Wire length                      1.867 m                                1.872 m
Mutants                          28 of 30 caught                        28 of 30 caught (the same two
                                                                        survivors)
================================ ====================================== ======================================

The static drop on VDD rose from 1.41% to 1.75%, below the 2% limit and
close to the margin of about 1.8% that the plan keeps for later ECOs. Its
worst point moved to the east end of lane 1, where the fragment output
fence now holds 587 registers beside the east edge. The cause of the rise
has not been analysed further.

Nine of the ten own steps passed beside it:

.. code-block:: text

   cells 23275 um2, taps 191 um2, macros 13347 um2, core 53565 um2
   PASS: utilization within 70%                                     (68.7%)
   RVT 113631, LVT 14659, SLVT 28049 of 156339 cells
   PASS: SLVT share within 35%                                      (17.9%)
   clk slow: 35377 registers, insertion 400.4 to 456.9 ps, mean 417.8, skew 56.5 ps
   clk slow west edge: 1186 port registers, mean 417.3 ps, worst 9.5 ps from the mean (window 35.5)
   clk slow east edge: 725 port registers, mean 421.1 ps, worst 13.9 ps from the mean at u_raster.u_frag_output.stall (window 35.5)
   clk fast: 35377 registers, insertion 246.8 to 288.0 ps, mean 262.5, skew 41.2 ps
   clk fast east edge: 725 port registers, mean 270.8 ps, worst 11.6 ps from the mean at u_feedthrough.east_data[45] (window 35.5)
   hclk slow: 115 registers, insertion 110.4 to 111.8 ps, mean 111.2, skew 1.4 ps
   PASS: port registers within the window at the slow corner
   PASS: port registers within the window at the fast corner
   PASS: the flow checks passed at the slow corner                  (+24.7 ps setup, +22.4 ps hold)
   PASS: the flow checks passed at the fast corner                  (+192.8 ps setup, +6.3 ps hold)
   PASS: floorplan and scan targets met
   SCAN SHIFT PASS                                                  (17 chains)
   XCHECK PASS
   PASS: every segment of every bus has positive setup and hold slack, every station lies within 50 um of its median, and every repeater has a known origin

The skew script and the clocks check now name the same register,
``u_frag_output.stall``, as the worst of the east edge at the slow corner;
the script still reads the arrivals about 30 ps later than the check (mean
417.8 against 388.4 ps), as on F7, and the cause of that offset has not
been found. The bus plan of ``runs/bus_plan.rst`` is the one that S5's
``make signoff`` wrote from F8.

The hand-off model check
------------------------

The tenth own step, the hand-off views, failed at the read-back check of the
slow timing model. The model times ``attr_rreq_beat[1]``'s setup against
``clk`` better than the routed layout does, by more than the 10 ps of
optimism that the check allows:

.. code-block:: text

   handoff: 12028 slacks compared; the model is at most 17.0 ps more pessimistic than the layout (attr_wr_data[232] hold fall against clk at 80 ps and 20 fF)
   handoff: and at most 13.8 ps more optimistic (attr_rreq_beat[1] setup fall against clk at 80 ps and 20 fF)
   FAIL: attr_rreq_beat[1] setup fall against clk at 0 ps and 4 fF: the model's slack is 778.1 ps, the layout's 765.1 ps (+12.9 ps)
   FAIL: attr_rreq_beat[1] setup fall against clk at 80 ps and 20 fF: the model's slack is 761.1 ps, the layout's 747.2 ps (+13.8 ps)

The port has 747 ps of slack, so no path of a top is at risk, but the check
holds every port to the same margin, and the step stands as a miss. On F7
the widest optimism was 7.5 ps.

The path runs from the port through an inverter, a full adder from its B
input to CON and on through its SN output, and two hold buffers to the read
request station's target register at the east edge: 224 ps of data against
353 ps of clock latency to that register, before derates. Diagnostic timing
sessions on F8's netlist and slow parasitics read:

============================================= ===================================
Session                                       Setup value of the fall arc at 0 ps
                                              (data + setup - clock)
============================================= ===================================
Path report, no derates                       -106.0 ps (both timers)
Path report, with the constraints' derates    -77.1 ps
Model from the router, no derates             -118.7 ps
Model, late derate only                       -107.7 ps
Model, early derate only                      -101.1 ps
Model, both derates (the hand-off view)       -90.1 ps
Path report, ideal clocks, no derates         +256.9 ps
Model, ideal clocks, no derates               +243.3 ps
============================================= ===================================

The model carries both derates in full (10.96 ps from the late data and
17.64 ps from the early clock, 5% of each), but its value without derates
lies 12.7 ps below the same session's own path report for the same port,
edge and slew, so the optimism comes from the model writer, not from the
derates or the check. With ideal clocks the gap stays (13.6 ps), so it lies
in the data path from the port to the register, not in the clock latency. A four-cell copy of the path (inverter, full adder,
two hold buffers, flop) gave a model 7 ps more pessimistic than its
netlist, so the full adder's arc from CON to SN alone does not explain it.
The cause inside the writer has not been found. The miss stands in the
pending list as ``handoff_model``; the rest of the hand-off checks (views,
LEF, GDS, both SDC files) passed. The fast layout and model checks, which
the step had not reached, ran after S5 in the same build folder and passed:

.. code-block:: text

   handoff: 12028 slacks compared; the model is at most 8.9 ps more pessimistic than the layout (ahb_hsel hold fall against hclk at 80 ps and 20 fF)
   handoff: and at most 7.8 ps more optimistic (attr_rreq_beat[1] setup fall against clk at 80 ps and 20 fF)
   PASS: lpu_fast.lib agrees with the layout at every port, at most 20 ps more pessimistic and 10 ps more optimistic

Release run R2
--------------

After S5 the pending list took the hand-off row in place of the two rows
that F8 closes, and ``signoff run signoff/lpu.toml --release -j 8`` ran on
F8 in the same clone with its own output folder. It took 7,571 s and
compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2868 s
   PASS  ir           2 of 2 items passed, 4633 s
   PASS  drc          3 of 3 items passed, 5016 s
   PASS  clocks       16 of 16 items passed, 7391 s
   PASS  routing      6 of 6 items passed, 7571 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command does not judge the project's own pending rows, so the hand-off
row stays open after it.

