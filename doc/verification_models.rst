Protocol models of the attribute buffer
=======================================

The ordering rules of the attribute buffer are checked by two Murphi models in
``model/``, written before the RTL and kept in step with it. The slot protocol
model follows the messages that move a slot between the upstream, setup, the
downstream and back. The group buffer model follows the write ingress, the
write bus middle station and the groups cycle by cycle, with the same
registers as the RTL, and is run at three sizes. Both models check ownership,
data, order and deadlock at the smallest size at which requests collide.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. From the top of
the checkout run::

   make -C model model BUILD=../build/attr/model

Each model is turned into C, compiled with ``-O2 -mcx16`` and run under a
limit of 300 seconds, on two threads unless the Makefile gives the run a
count of its own. The group buffer model is run as written (``group_buffer``)
and with the sizes that the Makefile sets for ``group_three_slots`` and
``group_four_slots``. A run passes only when the verifier ends with no error.
A run that is cut off by the limit, or that cannot start, fails. To see that
the checks still catch faults, run::

   make -C model mutants BUILD=../build/attr/model

Each mutant applies one edit to a copy of a model and must end with an error.
The target fails if an edit no longer applies or if a mutant passes. The two
targets take about four minutes each.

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
West ingress                   two entries in order, ``STATION_CREDITS``
                               credits for the middle station, ``wr_pending``
Write bus middle station       two entries in order, ``CREDITS`` credits a
                               group (``wcred_mid``)
Group                          ring of ``BUFFER_DEPTH`` entries with valid
                               bits, write pointer and drain pointer, macro
                               contents, macro output and its slot,
                               ``held_valid`` and ``held_slot``, forwarding
                               flag and entry
Read request east ingress      slot, beat and last
Read request middle station    slot, group and last
Data station select            one a group, with the requested slot
Slot credit output             valid and slot, three cycles after the request
============================== ==============================================

The ingress sends its oldest beat in any cycle in which it holds a station
credit. Entry 0 of the station drives the bus, and the beat is written into
its group in any cycle in which the station holds a credit for that group. In
that cycle the station spends the group credit and returns the entry's credit
to the ingress. A beat from the ingress fills the lowest station entry that
is free after the departure. Every credit is counted at the next edge.

A read at the group matches every valid entry of its slot, and it is a reuse
when ``held_valid`` is set and its slot equals ``held_slot``. A read with a
match is answered in the next cycle from the newest matching entry, and a
reuse from the macros' held output. Every other read takes the macros, sets
the hold to its slot and gets the macro output in the next cycle. In every
cycle in which the macros are not read, the entry at the drain pointer is
written into them and returns its group credit. Its valid bit falls, but its
data stays in the register until a beat from the bus fills the entry at the
write pointer. A read may therefore take the copy of an entry that is written
into the macros in the read's own cycle. A drain of the held slot clears the
hold.

The environment follows the slot protocol. The upstream may write a slot in
the cycle its credit appears, a header is offered at the earliest one cycle
after the last beat of its slot, and setup passes it in any later cycle in
which the slot's ``wr_pending`` bit is low. That bit is registered from the
beat at the pins, the ingress entries and the station entries, not from the
ring. The downstream may read the slot in the cycle its header passes. A core
reset can fall on any cycle.

The invariants are that every station credit is in the ingress or held by a
station entry, that every group credit is in the station or held by a valid
ring entry, that the entry at the drain pointer is valid whenever any entry
is, and that no beat of a slot that the downstream owns is still in the
ingress or the station. At the data station the model checks that the
forwarded entry or the macro output holds the requested beat and that the
data is the newest accepted write. It also checks that a macro never gets a
read and a write in one cycle, that no queue, ring or credit count overflows,
and that slot credits come back in the order of their releasing reads. A
further invariant asks that a read of the slot that the group read in the
cycle before, with a copy of it in the ring, leaves the macros to a drain.
The liveness property asks that from every state the buffer can drain and
every slot can return.

Data values are replaced by a freshness tag. An accepted write marks every
older copy of its beat stale (in the ingress, in the station, in the ring, in
the macro and in the macro output), so a read passes only if it returns a
fresh copy. This keeps the check exact while the state count stays small. A
first version with two data values passed 43 million states in 30 minutes
without finishing. The data of a ring entry that has been written into the
macros is dropped from the state unless a read has just selected it, and the
macro output is dropped when the hold ends, because nothing can read either
of them before it is set again.

The ring overflow check looks at the entry after the drain of the same edge.
A beat may therefore refill an entry in the cycle in which that entry drains,
and only the data check sees a forwarded copy lost that way. The RTL's
assertion ``buffer_overflow`` is stricter and rejects such a refill as well.

Sizes
-----

The ring has two entries with two credits and the station two entries with
two credits in every run, as in the RTL.

================== ===== ===== ====== ======= ========
Run                Slots Beats Groups Threads Liveness
================== ===== ===== ====== ======= ========
group_buffer       2     2     2      2       checked
group_three_slots  3     1     1      2       checked
group_four_slots   4     1     1      8       left out
================== ===== ===== ====== ======= ========

At two slots no read ever finds its beat in the ring. A read reaches the
group at the earliest four cycles after its beat was written into the ring,
and the ring drains unless the macros are read. The other slot of the group
can take the macros in only one of those cycles, because its next read is a
reuse. Forwarding therefore needs two more slots in the group, whose
alternate reads keep the macros busy, and ``group_three_slots`` gives them.
A forwarded entry that drains while the ring is full and a further beat
waits in the station needs a fourth slot, which the upstream writes while the
other three are read. Only ``group_four_slots`` reaches that case. Its
liveness pass proved about 4,000 states a second, which would take a quarter
of an hour for its 3.8 million states, so the run checks safety alone on
eight threads.

Results
-------

================== ======================== ========== ============== ========
Run                Size                     States     Rules fired    Time (s)
================== ======================== ========== ============== ========
slot_protocol      2 slots, 2 beats,        295,889    1,075,344      6
                   2 values, queues of 2
group_buffer       2 slots, 2 beats,        245,665    2,483,902      59
                   2 groups
group_three_slots  3 slots, 1 beat,         106,079    1,029,805      17
                   1 group
group_four_slots   4 slots, 1 beat,         3,800,745  57,654,446     127
                   1 group, no liveness
================== ======================== ========== ============== ========

Neither model finds a fault in the design. Each mutant below is reported, and
its trace is a case for the testbenches. The attribute buffer's unit
testbench covers the group buffer cases, and the top-level testbench the slot
protocol cases. The counts vary a little from run to run, because the
threads share the search.

========================== ================= ======================================= ========= ======== ======================================
Mutant                     Run               Change                                  States    Time (s) Reported
========================== ================= ======================================= ========= ======== ======================================
slot_no_hold               slot_protocol     Setup does not hold a header            442       0        Beat lands after its header has passed
                                                                                                        setup
slot_no_null_record        slot_protocol     A one-vertex strip forms no primitive   2,918     0        Deadlock once both slots are held
slot_early_header          slot_protocol     Header offered before every beat is     510       0        Read of a beat that was never written
                                             accepted
group_write_first          group_buffer      The ring drains under a macro read      11,924    1        Read and write in one macro cycle
group_reuse_any_slot       group_buffer      A reuse ignores ``held_slot``           125,773   8        Macro output holds another beat, when
                                                                                                        slot 0 is read after slot 1
station_extra_credit       group_buffer      One station credit more than the        88,128    3        Station overflow while a group's ring
                                             station depth                                              is full
group_pending_no_ingress   group_three_slots ``wr_pending`` ignores the ingress      29,851    0        Downstream slot with a beat in the
                                                                                                        ingress
group_pending_no_station   group_three_slots ``wr_pending`` ignores the station      57,313    2        Downstream slot with a beat in the
                                                                                                        station, behind a full ring
group_stale_hold           group_three_slots A drain of the held slot keeps the hold 105,964   7        Stale data when a slot is read,
                                                                                                        rewritten and read again
group_no_forward           group_three_slots Reads of buffered beats take the macros 72,847    3        Stale data when reads of two slots
                                                                                                        hold the macros and the third is read
group_oldest_forward       group_three_slots The oldest matching entry is forwarded  84,321    5        Stale data after a rewrite of a
                                                                                                        buffered beat
group_forward_takes_macros group_three_slots A read with a buffered copy takes the   93,457    5        Repeated read of a buffered slot
                                             macros                                                     stops the drains
group_extra_credit         group_three_slots One group credit more than the ring     29,982    1        Ring overflow while reads of two slots
                                             depth                                                      hold the macros
group_early_refill         group_four_slots  The station counts a group credit in    2,083,705 42       Forwarded entry holds another beat
                                             the cycle of its drain
========================== ================= ======================================= ========= ======== ======================================

A trace of the early refill shows the hazard that the next-edge credit avoids.
Slot 3 waits in ring entry 1 while reads of slots 0, 1 and 0 take the macros
in three cycles running. Slot 2 is written twice, so that its first copy
fills entry 0 and its second waits in the station with no group credit left.
The read of slot 3 then matches entry 1, which also drains in that cycle. The
early credit lets the station write slot 2 into entry 1 at the same edge, and
the data station takes slot 2's beat in the next cycle.

Three mutants of the previous model are dropped:

* ``group_newest_drains`` has no counterpart, because the ring entries never
  move and the drain pointer steps in the order of the write pointer. The
  ring order invariant, which matches the RTL's assertion
  ``drain_in_order``, checks the pointer instead.
* ``group_forward_frees_macros`` gave a read with a buffered copy the
  macros' cycle for a drain, which is now the design's rule. Its reverse is
  ``group_forward_takes_macros``.
* ``group_reuse_over_buffer`` answered a reuse from the held output even when
  an entry matched. It passes all three runs, and it cannot fail with a ring
  of two entries. The hold lasts only while the group reads its macros for no
  other slot, so the ring drains in every cycle in which it holds an entry.
  A copy of the held slot, written after the slot's credit, therefore leaves
  the ring within two cycles, and the slot's next read reaches the group four
  cycles after the write at the earliest. The RTL still answers such a read
  from the ring, which costs nothing and does not rest on the ring's depth.

``group_pending_accept_only`` is split into ``group_pending_no_ingress`` and
``group_pending_no_station``, one for each place where a beat can wait.

Reads of one slot in every cycle no longer stop a group's writes. The
invariant ``repeated read of a buffered slot stops no drain`` holds in every
run, because a read with a buffered copy leaves the macros to the ring. With
the rule of the previous design (``group_forward_takes_macros``) the check
fails within a few seconds. Reads of slots 0 and 1 take the macros while
slot 2 is written twice, and slot 2 is then read in two cycles running with
both copies in the ring and no drain. Reads of one group at changing slots in
every cycle still stop its writes for as long as they last, as the design
plan states, and the model does not check that case.

Decisions
---------

The models settled these points of the RTL and the interface specification:

* Forwarded data is read from the ring entry in the cycle after the read, not
  copied into a register of its own, which saves a 256-bit register in every
  group. The entry may be written into the macros in the read's cycle. Its
  data stays intact because the station counts the group's credit at the next
  edge, so the entry is refilled at the end of the following cycle at the
  earliest, when the data station has already taken it.
* A reuse is safe without comparing the held data with the ingress, the
  station or the ring. A beat of the held slot is accepted only after the
  slot's credit. Until it drains into the macros, which ends the hold, a read
  of the slot matches the buffered copy.
* With two matching entries the one written later is forwarded. Going round
  the ring from the drain pointer to the write pointer, it is the last match.
* The slot credit leaves three cycles after the read with last is presented.
  Even if the upstream writes the slot in that cycle, the beat enters its
  ring three cycles later, after the read's macro access and after the data
  station has taken any forwarded entry.
* ``wr_pending`` sets for a beat in the cycle after it is accepted and stays
  set while the beat is in the ingress or the station. A beat waits in the
  ingress while the station is full and in the station while its group has
  no credit, and each of the two terms is needed there. The term for the
  beat at the pins is a cycle of margin. Without it ``group_buffer`` and
  ``group_three_slots`` still pass, because a header is offered at least one
  cycle after its last beat and setup sees it one cycle later. The RTL keeps
  the term, because the specification requires that the bit never sets late.
* The data check names the beat, for a forwarded entry and for the macro
  output. A check of freshness alone lets a wrong entry with fresh data
  pass.
* With every credit counted at the next edge, two credits fill a ring of two
  entries and a station of two entries, and one more overflows either.

What the models leave out
-------------------------

The slot protocol model has no timing. It merges the ingress and the write
bus into one channel and the buffers and macros into one store, and it omits
lists and reserved headers, which retire slots as strips do.

The group buffer model has at most two groups instead of eight and a mapping
of (s + b) mod ``GROUPS`` instead of (3s + b) mod 8. The run with two groups
has two slots, so no read in it finds a buffered copy. The runs with three
and four slots have a single group, so no beat waits in the station behind a
beat for a group with no credit while a ring is read from, and no group holds
more than four slots. The run with four slots checks no liveness. The model
takes it that the macro output holds through writes and idle cycles, as the
macro models do, and the production macros must confirm this. It leaves out
the stations after the nearest data station (the middle or east station and
the east output register), which only delay a checked result by a fixed two
cycles, the 256-bit data and its clock gates, the registered copies of the
move and drain selects, the split of the read data path into a west and an
east half, and ``idle``. The ingress and the station are modelled as ordered
queues and the group buffer as a ring with its own pointers, as the RTL
builds them, and a core reset takes effect in one cycle on every register at
once, as the three reset branches do.
