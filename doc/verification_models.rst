Protocol models of the attribute buffer
=======================================

The ordering rules of the attribute buffer are checked by two Murphi models in
``model/``, written before the RTL and kept in step with it. The slot protocol
model follows the messages that move a slot between the upstream, setup, the
downstream and back. The group buffer model follows the write ingress and the
groups cycle by cycle, with the same registers as the RTL, and is run at two
sizes. Both models check ownership, data, order and deadlock at the smallest
size at which requests collide.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. From the top of
the checkout run::

   make -C model model BUILD=../build/attr/model

Each model is turned into C, compiled with ``-O2 -mcx16`` and run on two
threads under a limit of 300 seconds. The group buffer model is run once as
written (``group_buffer``) and once with the sizes that the Makefile sets for
``group_three_slots``. A run passes only when the verifier ends with no
error. A run that is cut off by the limit, or that cannot start, fails. To see that the checks still catch faults, run::

   make -C model mutants BUILD=../build/attr/model

Each mutant applies one edit to a copy of a model and must end with an error.
The target fails if an edit no longer applies or if a mutant passes.

Slot protocol model
-------------------

The model holds two slots of two beats with two data values. The upstream
writes any beat of a slot it owns, rewrites included, and offers a header
once every beat of the slot has been accepted. Setup takes headers in order,
holds a header while a beat of its slot is in the write path, and pairs strip
vertices into segments. A point, and a strip of one vertex, give one
primitive that retires its slot. The walker sends any number of fragments for
a primitive, and the last one carries the retire bits. The downstream reads
any beat of a slot that the fragment names, and sends one read with last for
every retired slot. The buffer serves reads in order and turns a read with
last into a credit, which gives the slot back to the upstream.

Every handler checks that its message is expected in the slot's state. The
model reports a write to a slot that the upstream does not own, a beat that
lands after its header has passed setup, a record or read that names a
released slot, a read whose data is not the newest accepted write of the
beat, and a credit for a slot that was not released. The liveness property
asks that from every state all slots can return to the upstream with every
queue empty.

The write path (the west ingress and the write bus) is one ordered channel of
two beats, and the write buffers and macros are one store, since a buffered
beat is forwarded to reads. Every other queue holds two messages.

Group buffer model
------------------

The model runs one clock edge per rule, with the port inputs of that cycle
chosen freely. Beat b of slot s goes to group (s + b) mod ``GROUPS`` at
address s, so each group holds one beat of each slot. The registers are those
of the RTL:

============================== ==============================================
Stage                          State in the model
============================== ==============================================
West ingress                   two entries in order, registered ready,
                               ``CREDITS`` credits a group, ``wr_pending``
Write bus middle station       one beat
Group                          write buffer of ``BUFFER_DEPTH`` entries,
                               macro contents, macro output and its slot,
                               ``held_valid`` and ``held_slot``, forwarding
                               flag and entry
Credit return middle station   one bit a group
Read request east ingress      slot, beat and last
Read request middle station    slot, group and last
Data station select            one a group, with the requested slot
Slot credit output             valid and slot, three cycles after the request
============================== ==============================================

``CREDITS`` equals ``BUFFER_DEPTH``, as in the RTL. A read at the group is a
reuse when ``held_valid`` is set, its slot equals ``held_slot`` and no buffer
entry holds its slot. A reuse leaves the macros alone and takes their held
output. Every other read takes the macros, and the oldest buffered beat drains
in any cycle in which the macros are not read, a reuse cycle included. A read
of a buffered beat takes the newest matching entry in the following cycle. A
macro read sets the hold to its slot, and a drain of the held slot clears it.
The drain puts its credit into the credit return middle station in the same
cycle, and the ingress counts it at the next edge.

The environment follows the slot protocol. The upstream may write a slot in
the cycle its credit appears, a header is offered at the earliest one cycle
after the last beat of its slot, and setup passes it in any later cycle in
which the slot's ``wr_pending`` bit is low. The downstream may read the slot
in that same cycle. A core reset can fall on any cycle.

The invariants are that every credit of a group is in the west, on the bus,
in the buffer or in the credit return station, and that no beat of a slot
that the downstream owns is still in the ingress or on the bus. At the data
station the model checks that the forwarded entry or the macro output holds
the requested beat and that the data is the newest accepted write. It also
checks that a macro never gets a read and a write in one cycle, that no
buffer overflows and that credits come back in the order of their releasing
reads. The liveness property asks that from every state the buffer can drain
and every slot can return.

Data values are replaced by a freshness tag. An accepted write marks every
older copy of its beat stale (in the ingress, on the bus, in the buffer, in
the macro and in the macro output), so a read passes only if it returns a
fresh copy. This keeps the check exact while the state count stays small. A
first version with two data values passed 43 million states in 30 minutes
without finishing. The macro output is dropped from the state when the hold
ends, because no station takes it again before a macro read sets it.

Sizes
-----

The model is run at two sizes:

================== ======= ===== ====== ============= =======
Run                Slots   Beats Groups Buffer depth  Credits
================== ======= ===== ====== ============= =======
group_buffer       2       2     2      2             2
group_three_slots  3       1     1      4             4
================== ======= ===== ====== ============= =======

At two slots no read ever finds its beat in the buffer. A beat is read at the
earliest two cycles after it enters the buffer, and the other slot of the
group can hold the macros for only one of those cycles, because its next read
is a reuse. Forwarding and a full buffer therefore need a third slot in the
group, which ``group_three_slots`` gives with the RTL's depth of four. With
three slots of two beats in two groups the model passed 17 million states in
13 minutes on eight threads and had not finished its liveness check after 28
minutes.

Results
-------

Every run uses two threads.

================== ======================== ========== ============== ========
Run                Size                     States     Rules fired    Time (s)
================== ======================== ========== ============== ========
slot_protocol      2 slots, 2 beats,        295,889    1,075,344      6
                   2 values, queues of 2
group_buffer       2 slots, 2 beats,        140,867    1,398,892      23
                   2 groups, depth 2
group_three_slots  3 slots, 1 beat,         548,695    5,031,833      73
                   1 group, depth 4
================== ======================== ========== ============== ========

Neither model finds a fault in the design. Each mutant below is reported
within 15 seconds and 250,000 states, and its trace is a case for the
testbenches. The attribute buffer's unit testbench covers the group buffer
cases, and the top-level testbench the slot protocol cases.

========================== ================= ============================================= =====================================
Mutant                     Run               Change                                        Reported
========================== ================= ============================================= =====================================
slot_no_hold               slot_protocol     Setup does not hold a header                  Beat lands after its header has passed
                                                                                           setup
slot_no_null_record        slot_protocol     A one-vertex strip forms no primitive         Deadlock once both slots are held
slot_early_header          slot_protocol     Header offered before every beat is accepted  Read of a beat that was never written
group_pending_accept_only  group_buffer      ``wr_pending`` ignores beats in the ingress   Downstream slot with a beat in the
                                                                                           ingress, after a beat waits for credit
group_write_first          group_buffer      A buffered beat drains under a macro read     Read and write in one macro cycle
group_stale_hold           group_buffer      A drain of the held slot keeps the hold       Stale data when a slot is read,
                                                                                           rewritten and read again
group_reuse_any_slot       group_buffer      A reuse ignores ``held_slot``                 Macro output holds another beat
group_no_forward           group_three_slots Reads never take buffered data                Stale data when reads of two slots
                                                                                           hold the macros and the third is read
group_oldest_forward       group_three_slots The oldest matching entry is forwarded        Stale data after a rewrite of a
                                                                                           buffered beat
group_newest_drains        group_three_slots The newest entry drains first                 Stale data once two beats wait
group_extra_credit         group_three_slots One credit more than the buffer depth         Write buffer overflow while reads of
                                                                                           two slots hold the macros
group_reuse_over_buffer    group_three_slots A reuse ignores matching buffer entries       Forwarded entry moved by a drain on
                                                                                           the second read of a buffered beat
group_forward_frees_macros group_three_slots A read with a buffered copy leaves the macros Forwarded entry moved by a drain
                                                                                           under the read
========================== ================= ============================================= =====================================

A read whose slot has a buffered copy takes the macros in every cycle, so
that its entry stays in place for the data station. A downstream that reads
such a slot in every cycle therefore stops the group's drains for as long as
it reads. A run of ``group_three_slots`` with an added check found this case
in 4 seconds. Reads of slots 0 and 1 hold the macros while the beat of slot 2
waits in entry 0, after which slot 2 is read in every cycle. Each of these
reads takes the macros, slot 0 is rewritten behind it, and the ingress holds
a beat with no credit left. No data is wrong and the writes go on once the
reads stop, but the design plan expects a repeated read to stop no write.

Decisions
---------

The models settled these points of the RTL and the interface specification:

* Forwarded data is read from the buffer entry in the cycle after the read,
  not copied into a register of its own. The entry cannot drain in the read's
  cycle, because the read holds the macros, and an arriving beat goes to a
  free entry above it, so the entry is intact when the data station takes it.
  This saves a 256-bit register in every group. A read with a buffered copy
  must therefore take the macros, and a reuse must not be granted while the
  slot has a buffered copy.
* A reuse is safe without comparing the held data with the ingress or the
  write bus. A beat of the held slot is accepted only after the slot's credit,
  and it drains into the macros, which ends the hold, or is still buffered when
  the slot is next read.
* With two matching entries the one nearer the tail is forwarded, because it
  was accepted later.
* The slot credit leaves three cycles after the read with last is presented.
  Even if the upstream writes the slot in that cycle, the beat reaches its
  group three cycles later, after the read's macro access and after the data
  station has taken any forwarded entry.
* ``wr_pending`` sets for a beat in the cycle after it is accepted and stays
  set while the beat is in the ingress. Beats that wait there for a group
  credit are the case that needs it. The term for the beat accepted in the
  cycle before is a cycle of margin: without it the model still passes,
  because a header is offered at least one cycle after its last beat and
  setup sees it one cycle later. The RTL keeps the term, because the
  specification requires that the bit never sets late.
* The data check names the beat, for a forwarded entry and for the macro
  output. The first version of the group model only tested freshness, and a
  buffer that drained under a read passed it.
* With the credit returned in the cycle of the drain, as many credits as
  buffer entries never overflow the buffer, and one more does.

What the models leave out
-------------------------

The slot protocol model has no timing. It merges the ingress and the write
bus into one channel and the buffers and macros into one store, and it omits
lists and reserved headers, which retire slots as strips do.

The group buffer model has at most two groups instead of eight and a mapping
of (s + b) mod ``GROUPS`` instead of (3s + b) mod 8. The run with two groups
has two buffer entries and two credits a group, and the run with four entries
has one group and slots of one beat. No run therefore fills a buffer of four
entries while a beat for another group waits behind it in the ingress, and no
group holds more than three slots. The model takes it that the macro output
holds through writes and idle cycles, as the macro models do, and the
production macros must confirm this. It leaves out the stations after the
nearest data station (the middle or east station and the east output
register), which only delay a checked result by a fixed two cycles, the
256-bit data and its clock gates, the split of the read data path into a west
and an east half, and ``idle``. The ingress and the buffer are modelled as
ordered queues, as the RTL builds them, and a core reset takes effect in one
cycle on every register at once, as the three reset branches do.
