Protocol models of the attribute buffer
=======================================

The ordering rules of the attribute buffer are checked by two Murphi models in
``model/``, written before the RTL and kept in step with it. The slot protocol
model follows the messages that move a slot between the upstream, setup, the
downstream and back. The group buffer model follows one pair of groups cycle
by cycle, with the same registers as the RTL. Both check ownership, data,
order and deadlock at the smallest size at which requests collide.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. From the top of
the checkout run::

   make -C model model BUILD=../build/attr/model

Each model is turned into C, compiled with ``-O2 -mcx16`` and run on two
threads under a limit of 300 seconds. A run passes only when the verifier
ends with no error. A run that is cut off by the limit, or that cannot start,
fails. To see that the checks still catch faults, run::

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
chosen freely. It has two slots of two beats, and beat b of slot s goes to
group (s + b) mod 2 at address s, so each group holds one beat of each slot.
The registers are those of the RTL:

============================== ==============================================
Stage                          State in the model
============================== ==============================================
West ingress                   two entries in order, registered ready, two
                               credits a group, ``wr_pending``
Write bus middle station       one beat
Group                          two-entry write buffer, macro contents, macro
                               output, forwarding flag and entry, freed credit
Credit return middle station   one bit a group
Read request east ingress      slot, beat and last
Read request middle station    slot, group and last
Data station select            one a group, with the requested slot
Slot credit output             valid and slot, three cycles after the request
============================== ==============================================

A read owns its group's macros in its cycle and the oldest buffered beat
drains in a cycle without a read. A read of a buffered beat takes the newest
matching entry in the following cycle. The environment follows the slot
protocol. The upstream may write a slot in the cycle its credit appears, a
header is offered at the earliest one cycle after the last beat of its slot,
and setup passes it in any later cycle in which the slot's ``wr_pending`` bit
is low. The downstream may read the slot in that same cycle. A core reset can
fall on any cycle.

The invariants are that every credit of a group is in the west, on the bus,
in the buffer or on its way back, and that no beat of a slot that the
downstream owns is still in the ingress or on the bus. At the data station the
model checks that the forwarded entry holds the requested beat and that the
data is the newest accepted write. It also checks that a macro never gets a
read and a write in one cycle, that no buffer overflows and that credits come
back in the order of their releasing reads. The liveness property asks that
from every state the buffer can drain and every slot can return.

Data values are replaced by a freshness tag. An accepted write marks every
older copy of its beat stale (in the ingress, on the bus, in the buffer and in
the macro), so a read passes only if it returns a fresh copy. This keeps the
check exact while the state count stays small. A first version with two data
values passed 43 million states in 30 minutes without finishing.

Results
-------

Both models run on two threads.

============== ======================== ========== ============== ========
Model          Size                     States     Rules fired    Time (s)
============== ======================== ========== ============== ========
slot_protocol  2 slots, 2 beats,        295,889    1,075,344      6
               2 values, queues of 2
group_buffer   2 slots, 2 beats,        184,683    1,754,220      27
               2 groups
============== ======================== ========== ============== ========

Neither model finds a fault in the design. Each mutant below is reported, and
its trace is a case for the testbenches. The attribute buffer's unit
testbench covers the group buffer cases, and the top-level testbench the slot
protocol cases.

========================= ============================================= =====================================
Mutant                    Change                                        Reported
========================= ============================================= =====================================
slot_no_hold              Setup does not hold a header                  Beat lands after its header has passed
                                                                        setup
slot_no_null_record       A one-vertex strip forms no primitive         Deadlock once both slots are held
slot_early_header         Header offered before every beat is accepted  Read of a beat that was never written
group_pending_accept_only ``wr_pending`` ignores beats in the ingress   Downstream slot with a beat in the
                                                                        ingress, after a beat waits for credit
group_no_forward          Reads never take buffered data                Stale data from a starved group
group_oldest_forward      The oldest matching entry is forwarded        Stale data after a rewrite of a
                                                                        buffered beat
group_three_credits       Three credits a group                         Write buffer overflow while reads
                                                                        hold the group
group_write_first         A buffered beat drains under a read           Read and write in one macro cycle
group_newest_drains       The newest entry drains first                 Stale data after a rewrite
========================= ============================================= =====================================

Decisions
---------

The models settled these points of the RTL and the interface specification:

* Forwarded data is read from the buffer entry in the cycle after the read,
  not copied into a register of its own. The entry cannot drain in the read's
  cycle, because the read holds the macros, and an arriving beat goes to the
  other entry, so the entry is intact when the data station takes it. This
  saves a 256-bit register in every group.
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
* The data check names the beat. The first version of the group model only
  tested freshness, and a buffer that drained under a read passed it.

What the models leave out
-------------------------

The slot protocol model has no timing. It merges the ingress and the write
bus into one channel and the buffers and macros into one store, and it omits
lists and reserved headers, which retire slots as strips do.

The group buffer model has two groups instead of eight and a mapping of
(s + b) mod 2 instead of (3s + b) mod 8. It leaves out the stations after the
nearest data station (the middle or east station and the east output
register), which only delay a checked result by a fixed two cycles, the
256-bit data and its clock gates, the split of the read data path into a
west and an east half, and ``idle``. The ingress and the buffer are modelled
as ordered queues, as the RTL builds them, and a core reset takes effect
in one cycle on every register at once, as the three reset branches do.
