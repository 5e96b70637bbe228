Design review
=============

The architecture was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below is a failing case that they worked through, with the fix now in the
specification and the bench run or layout run that covers it. Bench runs are
named by their plusargs (``test=workload`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An unpaired vertex (a one-vertex strip, the odd vertex of a list)
       forms no primitive, so its slot is never retired and after 128 of them
       the upstream has no slot left.
     - high
     - Setup turns every unpaired vertex into a null primitive that retires
       its slot (Primitive assembly).
     - ``test=shapes``; slot protocol model
   * - A read overtakes its own slot's write when reads keep a group busy and
       the write waits for credit in the west ingress.
     - high
     - The upstream offers a header only after its slot's beats are accepted,
       setup holds a header while a beat of its slot is in the ingress or on
       the write bus, and the group buffer forwards to reads.
     - ``test=attr``; group buffer model
   * - With group (s + b) mod 8, sequential three-beat slots meet one group
       three times in five clocks and two credits give 86% of the write port.
     - medium
     - Group (3s + b) mod 8, which visits a group at most twice in five clocks
       for sequential slots of one to eight beats.
     - ``test=workload`` (two- and three-beat slots, full slots)
   * - A synchronous reset misses registers behind a closed clock gate, so
       fragments held at a stalled output leave after the reset with stale
       retire bits.
     - high
     - Every clock gate is open while its domain's reset is asserted
       (``lpu_clock_gate`` ORs the reset into the enable).
     - ``test=core_reset`` (reset with ``frag_ready`` low)
   * - The first transfer after a reset is lost: a synchronized ``hresetn``
       keeps the slave in reset two more clocks, and ``attr_rreq`` and
       ``ft_in`` have no ready.
     - high
     - The fabric reset releases with ``hresetn`` itself, and the core's
       release time is stated (Clocks and resets).
     - ``test=fabric_reset``, ``test=core_reset``
   * - The single-port setup queue locks at half rate after a long line
       fills it.
     - high
     - Walker reads own the port, credits are withheld while the macro
       drains, a flop tail takes descriptors in flight, and an empty queue is
       bypassed.
     - ``test=workload`` (long line, then 2,000 short primitives)
   * - A registered ``frag_ready`` as the output enable drops one fragment
       and repeats another at every stall.
     - high
     - The pin holds the output bank directly, a two-entry skid sits behind
       it, and only the registered copy stalls the lanes.
     - ``test=ready``
   * - One header a clock cannot give one list segment a clock.
     - medium
     - Rates are stated per header: one list segment every two clocks.
     - ``test=workload``
   * - Stepping one row a clock leaves lanes idle on short wide lines and
       small sprites.
     - medium
     - The walker fills all lanes across row and column boundaries.
     - ``test=workload`` (``frags_per_lane_clock``, small sprites)
   * - The group logic did not fit the pin channels, and the macro rows did
       not fit the stated x range.
     - high
     - Only hold buffers and multiplexers in the pin channels, the group's
       registers fenced at the channel mouth, and the outline enlarged.
     - Placed floorplan: legal placement and the floorplan check
   * - The cross-section at the east end exceeded the usable tracks with the
       queue in the east band.
     - medium
     - Queue and walker moved to the middle, so about 800 wires cross the
       strip.
     - Global route congestion and the bus plan
   * - The cell-area estimate left out the fixed registers and the hold
       buffers on the macro inputs.
     - medium
     - Outline sized from trial synthesis with the hold buffers counted.
     - Trial synthesis area and placed utilization

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A stippled-off last fragment could take its retire bits with it if a
       lane cleared valid for stipple.
     - high
     - Every walked fragment is sent, stippled-off or uncovered ones with
       coverage 0 and their last and retire bits (Fragment stream).
     - ``test=shapes``
   * - Setup could not tell where a line list ends, so an odd vertex paired
       with the next list.
     - high
     - First and last are defined for lists too: first restarts the pairing
       and an unpaired vertex with last set is retired at once.
     - ``test=shapes``
   * - Fragments outside the 13-bit range wrapped to the far side of the
       screen.
     - high
     - Setup clips columns, lanes clip rows, and a clipped last fragment is
       sent as a null record.
     - ``test=shapes`` (sprites and wide lines at every edge)
   * - An asynchronous ``hresetn`` assertion inside a write's setup window
       could write the table entry of a corrupted address.
     - high
     - The fabric reset is the OR of ``hresetn`` and its two-flop copy, so
       it asserts on a clock edge and releases at once.
     - ``test=fabric_reset``
   * - The stipple phase carried over between independent list segments.
     - medium
     - The phase restarts at every segment except a connected strip segment
       of the same version.
     - ``test=shapes``
