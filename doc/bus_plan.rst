Bus plan
========

The bus plan describes the long buses of the routed layout. For each bus it
gives the width, the length and the layers of its wires, where each pipeline
station stands and how far its members spread, the repeaters and the repair
that added each one, the worst setup and hold slack of every segment from one
station to the next, and the nets that cross the strip every 50 um. Every
segment must have positive slack, every member of a station must lie within
the reach of the station's median, and every repeater must have a known
origin. The plan is generated from the final layout by
``scripts/bus_plan.tcl``, which runs in OpenROAD, and is handed over with the
GDS.

Running the plan
----------------

From the top of the checkout run::

   make bus-plan

The target reads ``build/pnr/6_final.def`` and writes the plan to
``build/busplan/bus_plan.rst``. It prints its progress as it runs, with the
seconds since the start, then one line for each bus with its width, length
and repeaters by origin, the verdict, and last the plan. It exits with 1 if
the plan fails. The full output of the session is kept in ``bus_plan.log``
beside the plan. You can change the inputs on the make command line:

==================== ============================ ============================================
Variable             Default                      Use
==================== ============================ ============================================
BUS_PLAN_LAYOUT      ``build/pnr/6_final.def``    Routed layout, a DEF or an OpenROAD database
BUS_PLAN_PLACED      ``build/pnr/2_place.def``    Placed layout, read for the repeater origins
BUS_PLAN_DIR         ``build/busplan``            Plan, log and extracted parasitics
BUS_PLAN_SDC         ``constraints/func.sdc``     Constraints of the functional mode
BUS_PLAN_ROUTED      1                            0 estimates the wires from the placement
BUS_PLAN_REACH       50                           Reach of a station in um
BUS_PLAN_THREADS     3                            Threads of the OpenROAD session
==================== ============================ ============================================

The router saves its database in a form that OpenROAD can't read, so give the
router's DEF, which every stage writes beside its database. The layout is not
a prerequisite of the target, so ``make bus-plan`` never starts the flow.

For example, to check a plan on the layout after routing, before the final
stage::

   make bus-plan BUS_PLAN_LAYOUT=build/pnr/5_route.def

Buses and stations
------------------

A station is found by the names of its registers, latches, clock gates and
macros in the layout, or by the names of the ports at the edge. A name pattern
often takes in more than the bus, such as the counters and flags beside a
station that read or drive it. Such a station is narrowed by the stations
listed with it. It keeps only the members that feed one of the stations it
feeds and that are fed by one of the stations it is fed by. Where both are
listed, a member must meet both, so the write ingress keeps the registers that
the write pins feed and that feed the middle station, and leaves out its
credit counters. Each attribute group is a station of its own, because the
groups stand along the whole strip. The positions are read from the layout,
not typed in.

================== ============ ========================================================
Bus                Width from   Stations, in the order of the data
================== ============ ========================================================
Feedthrough        middle       ``ft_in_valid`` and ``ft_in_data`` pins, ``u_feedthrough``
                                west, middle and east, ``ft_out_valid`` and
                                ``ft_out_data`` pins
Attribute write    middle       ``attr_wr_*`` pins other than the ready, the
                                ``u_write_ingress`` registers fed by them that feed the
                                middle station, ``wbus_mid_*``, the groups' registers
                                fed by it
Read request       east         ``attr_rreq_*`` pins, ``rreq_east_*``, ``rreq_mid_*``, the
                                groups' registers fed by either
Read data          middle       the groups' registers and macros that feed the near
                                stations, ``rsel_west_*``, ``rsel_east_*``,
                                ``rdata_near_west_*``, ``rdata_near_east_*``,
                                ``rdata_mid_*``, ``rdata_east_*``, the output registers
                                (``attr_rdata`` and ``rdata_out_*``), ``attr_rdata*`` pins
Slot credits       output       ``rreq_mid_valid``, ``rreq_mid_slot`` and
                                ``rreq_mid_last``, ``cred_out_valid`` and
                                ``attr_cred_slot``, ``attr_cred_*`` pins
Write credits      middle       the groups' registers that feed ``wcred_mid``,
                                ``wcred_mid``, the ingress registers fed by it
Descriptor path    path         the ``u_setup`` registers that feed the path, the
                                ``u_desc_path`` output registers (``out_*``) and station
                                gate, the ``u_setup_queue`` registers and macro fed by
                                the path
Descriptor credits path         the ``u_setup_queue`` registers that feed the path, the
                                ``u_desc_path`` credit register (``in_credit``), the
                                ``u_setup`` registers fed by it
Fragment stream    pins         the lane and word pipe registers that feed
                                ``u_frag_output``, the fragment output, ``frag_valid``
                                and ``frag_data`` pins
================== ============ ========================================================

A station stands at the median x of its members, so a few stray members do
not move it. Its farthest member must lie within ``BUS_PLAN_REACH`` of the
median. Port stations are not checked, and neither is the setup queue on the
descriptor path. That queue is a unit whose macro and flop tail are not meant
to stand in one place, so its spread is reported but not checked. On the
descriptor credits the queue keeps only the registers that feed the path, and
these are checked.

The segments are found from the connections. A pair of stations is a segment
when logic leads from the outputs of one to the data inputs of the other.
Clock, scan input and scan enable pins are not followed. A station that no
segment reaches or leaves fails the plan, so a renamed or removed register
shows up at once.

Timing
------

The routed wires are extracted with the platform's extraction rules. The
platform's wire settings are read first, because they hold the via
resistances that the rules lack. The parasitics are written to
``lpu.spef`` in the plan's folder and read for both corners, and the
functional constraints are then read with the clocks propagated.

The slack of a segment is the worst over the paths from the clock pins of one
station (or its input ports) to the data pins of the next (or its output
ports). Setup is taken at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast corner, with the derates and uncertainties of the constraints. A segment
that starts or ends at pins includes the port budget.

Repeater origins
----------------

The repeaters of a segment are the buffers and inverters (``BUF``, ``HB`` and
``INV`` cells) on its nets. Each is given an origin from its instance name:

=========== ================================================================
Origin      Instance names
=========== ================================================================
Hold        ``hold<n>``
Slew/cap    ``load_slew<n>``, ``wire<n>`` (long-wire repair), and the
            ``rebuffer<n>`` cells of the placed layout
Setup       the other ``rebuffer<n>`` cells, and ``remap<n>``
Port        ``port_buffer<n>``
Netlist     names with a hierarchy (a dot) or of the form ``_<n>_``, which
            come from synthesis
Other       ``scan_enable_buffer<n>``, ``reset_delay<n>``,
            ``macro_clock_buffer<n>``, ``port_clock_buffer<n>``,
            ``scan_in<n>_buffer``, ``scan_out<n>_buffer`` and ``clkbuf_*``
Unknown     any other name
=========== ================================================================

The timing-driven placement repairs slew and capacitance with cells of the
same ``rebuffer`` prefix that setup repair uses later, and the numbering runs
on over all stages. Only the cell list of the placed layout
(``BUS_PLAN_PLACED``) tells the two apart. Without that list every
``rebuffer`` cell is of unknown origin.

Reading the plan
----------------

The plan begins with the layout, parasitics and constraints it was made from,
the reach, and the placed layout used for the origins. Each bus then has a
heading, two lines, a list and up to five tables. The lines give:

* the width (the members of the station in the Width from column, ports
  counted and clock gates not), the length from the westmost to the eastmost
  station, and the repeaters and nets of all its segments
* the routed wire length of the bus and the share of each layer, vias left out

The station table has a row for each of the three members farthest from the
median. Port stations have one row without members, and a station that was not
found shows 0 members.

================ ===============================================================
Column           Meaning
================ ===============================================================
Station          Station name
Members          Number of members, on the station's first row only
Median x         Median x of the members in um, on the first row only
Span um          Largest x less smallest x of the members, on the first row only
Farthest members Instance name of the member
x um             Its x
Off um           Its distance from the median
================ ===============================================================

The list below it names the members of each station. Names that differ only
in their indices are grouped, with the group's size in parentheses. An index
that the whole group shares is kept, and any other is shown as ``[*]``. The
cell type that synthesis appends to a register's name is left out.

The segment table has one row for each segment:

=========== ==================================================================
Column      Meaning
=========== ==================================================================
Segment     From station and to station
Span um     Distance between the two stations' median x
Endpoints   Members of the second station reached from the first
Repeaters   Repeaters on the segment's nets, hold buffers included
Wire um     Routed wire length of the segment's nets
Setup ps    Worst setup slack at the slow corner
Hold ps     Worst hold slack at the fast corner
Status      ``ok``, ``negative`` or ``no path``
=========== ==================================================================

A net or repeater shared by two segments, such as a write bus net that reaches
several groups, is counted in each segment's row and once in the bus's totals.

The origin table counts the repeaters of each segment by origin, with a last
row for all segments that counts a shared repeater once. The sentence above it
gives the hold buffers' share of the bus's repeaters and the origin with the
largest share, and notes when hold buffers dominate.

The hold table splits the worst hold path of each segment at the fast corner,
in ps:

======================== ======================================================
Column                   Meaning
======================== ======================================================
Launch                   Clock arrival at the first register, or data arrival
                         at the input port
Capture                  Clock arrival at the capturing register
Skew                     Capture less launch
Data                     Delay from the launch to the data pin, hold cells
                         included
Hold cells               Delay through the ``hold<n>`` cells on the path
Slack                    Hold slack
Slack without hold cells Slack less the delay of the hold cells
======================== ======================================================

A negative slack without hold cells shows a segment that meets hold only
because of its hold buffers. It is an estimate, because removing the cells
would also change the loads around them.

On a routed layout the last table counts the nets of each segment whose
horizontal wires cross a vertical line at x, for every multiple of 50 um
inside the die, with a row for all segments that counts a shared net once.

The plan of a routed layout ends with the cross-section of all the buses. At
the same cuts it counts the nets of each bus, under a short name of the bus,
and the nets of all the buses together (a net on two buses, such as a read
request that also carries a release, is counted once there). Compare the worst
cross-section with the free horizontal tracks of the channel to see how much
room the buses leave. The plan closes with a paragraph that lists the
failures, or states that every check passed.

Failures
--------

The plan stops at once, without writing a plan, when the layout is missing,
when ``BUS_PLAN_REACH`` is not a positive number, or when the layout has no
routed wire while ``BUS_PLAN_ROUTED`` is 1. Otherwise it fails, and its last
paragraph lists why, when:

* the placed layout is missing or its cell list can't be read
* a station has no member
* a station is on no segment
* the farthest member of a checked station lies more than the reach from its
  median
* a segment has no timed path at either corner
* a segment has a setup or hold slack of zero or less
* a bus has repeaters of unknown origin (up to three are named)

Note that without the placed layout every ``rebuffer`` cell is of unknown
origin, so every bus with such cells fails as well.

An error in the session, such as a layout that can't be read, also ends the
run with a non-zero exit code, so a plan that could not be made never passes.

Placed layouts
--------------

With ``BUS_PLAN_ROUTED=0`` the wires are estimated from the placement. The
layers, the wire lengths and the crossing counts are left out. Use this to
look at the stations and the segments of a layout that is not routed yet, for
example the layout after clock tree synthesis::

   make bus-plan BUS_PLAN_LAYOUT=build/pnr/3_cts.def BUS_PLAN_ROUTED=0

Hold slack before hold repair is not meaningful, and such a plan is not the
one to hand over.
