Anole-LWAFTR update engine
==========================

The update engine ``lwaftr_engine`` is the slice's configuration port. It
takes one configuration packet at a time, carries the command out against
the table with LOOKUP, READ and WRITE operations, and answers with one
response packet. Next to the table it keeps the shadow, one 39-bit word per
slot with the slot's state and the entry's buckets in the other three
banks. The shadow lets the engine find free slots and cuckoo paths without
spending table operations, which are paced at one per 32 cycles. The
packet formats and the outcome of every command are in the interface
document, and the protocol rules that the engine follows are in the update
protocol document.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``lwaftr_engine``
     - command sequencer, pacer, status counters, op and response fields
   * - ``lwaftr_cfg_rx``
     - beat assembly, room for one whole packet, length check, the
       ``cfg_in_ready`` flop
   * - ``lwaftr_cfg_tx``
     - the response register, one packet of up to two beats
   * - ``lwaftr_shadow``
     - the two shadow SRAMs, their (39,32) code and the clear after reset
   * - ``lwaftr_search``
     - free-slot choice and cuckoo path search over the shadow
   * - ``lwaftr_settle``
     - batch marks and the settle scan with its queue
   * - ``lwaftr_sram_2048x39``
     - wrapper of the kit's ``fakeram7_2048x39``

The engine sits in the top's east strip next to the two shadow SRAMs. All
its outputs to the top come from flops, except ``op_key`` and
``op_buckets``, which are the command's own key registers. These hold
still from the LOOKUP's request until the next command starts.

Packets and responses
---------------------

``lwaftr_cfg_rx`` collects beats into a header and two data beats and
counts them, so we never need more than three 64-bit registers for a
packet. A packet is complete at its ``last`` beat. It is malformed
when its opcode is unknown or its beat count differs from the command's
length, and beats past the third are counted but dropped. The receiver
holds one complete packet while the engine runs the previous command, so
we can start the next command as soon as the previous response has left.
``cfg_in_ready`` is a flop loaded with ``rst_n & core_rst_n & clear_done``
and the room for another beat. The room is computed for the state after
the coming edge, which is why a packet that completes at an edge drops
``cfg_in_ready`` at that same edge.

A command starts only when the response register is empty. While
``cfg_out_ready`` is low the response waits and no further command starts,
but the receiver still takes the next packet. Every command and its
response pass through the same states in order, so responses follow the
commands one for one.

Table operations and the pacer
------------------------------

A sequencer step loads the op fields. One cycle later, when the check bits
of a WRITE have been computed from the registered entry, the op becomes
pending. The pacer turns the pending op into the one-cycle ``op_start``
pulse when at least 32 cycles have passed since the previous ``op_start``,
counted from pulse to pulse. A second counter, the op age, gives the cycles since the last
``op_start`` and decides both view switches of a commit.

With ``op_start`` in cycle t, the op is at T0 at edge t + 5, at the SRAMs
at edge t + 7, and a LOOKUP or READ answer is in the engine's inputs in
cycle t + 11. The engine waits for ``lk_valid`` or ``rd_valid`` rather than
counting cycles. Each WRITE also writes the slot's shadow word in the cycle
that the WRITE is requested, so the shadow runs up to 38 cycles ahead of the
table. This is safe because the next command's LOOKUP starts at least 32
cycles after the WRITE, when the table has caught up, and its shadow reads
already see the new word.

.. list-table:: Status counters
   :header-rows: 1

   * - counter
     - width
     - counts
   * - table operations
     - 32
     - every ``op_start``, settle included
   * - slots lost in settle
     - 16
     - settled 10 slots with a half uncorrectable in both copies
   * - commands refused as damaged
     - 16
     - adds and deletes refused for an uncorrectable candidate, and adds
       stopped by an unreadable victim

All three wrap and are cleared by reset. A status read takes them when the
command starts, and no operation is pending then, so the table operation
count always equals the holes that the ingress has made.

Shadow
------

Each lane of ``lwaftr_shadow`` is one SRAM. Lane 0 holds banks 0 and 1,
lane 1 banks 2 and 3, and the address in the lane is
``{bank[0], bucket, slot}``. The data bits are those of the specification
(section "Shadow"), and the check bits are word bits 38:32. A request
takes one read or write per lane and cycle. It is registered at the macro
pins, the read word is captured in the next cycle, and the syndrome and
correction follow in the cycle after, so a read requested in cycle k returns
in cycle k + 4 with its tag. A word with an uncorrectable error is
returned with an error flag. The search then treats the slot as neither
free nor movable, and the settle scan skips it.

After reset both lanes write the all-zero word, which is a valid codeword
of a free slot, at every address. This takes 2,048 cycles. ``clear_done``
rises with the last write and stays high. In simulation ``cfg_in_ready``
rises 2,050 cycles after the first cycle without reset. The chip enables
are held off while ``scan_en`` is high.

Commands
--------

Rule, prefix, raw write and status read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule write with L of 32 or less pulses ``rule_wr_valid`` for one cycle
and answers at once. A prefix write waits ten cycles before it pulses
``pfx_wr_valid`` and answers in the cycle after. A request accepted with the
packet's last beat reads the prefix table at T7, ten edges later, and must
still see the old prefix, while a request accepted at or after the edge
that loads the response must see the new one.

A raw write with a slot below ``SLOTS`` and at least one replica starts one
WRITE with the given word and replicas and answers after its ``op_start``.
It does not touch the shadow, so a raw write that changes a slot's key or
state leaves the engine's records wrong, as the interface says. A status
read answers at once with the view and the three counters.

Binding read and delete
~~~~~~~~~~~~~~~~~~~~~~~

Both commands begin like an add. The header's key is hashed as the packet
is taken, and a LOOKUP with the key and its four buckets is requested in the
next cycle.

A read that hits is followed by a READ of the hit slot. Each half is kept
from the first READ that returns it without an uncorrectable error. If a
half is still missing, a second READ with ``op_swap`` = 1 takes each half
from the other replica. A LOOKUP hit means that the slot's downstream copy
has no uncorrectable error, so the two READs always complete the entry.
The response carries the state and prefix index of the key half, the slot
of the LOOKUP and the interface ID. A read that misses answers not found
with zero fields, also when ``lk_err`` is set. A read therefore never
answers damaged.

A delete that hits a 11 entry writes the same key, prefix index and
interface ID from the LOOKUP answer back with state 01. A delete that hits
a 10 entry writes the all-zero word. A miss with ``lk_err`` set answers
damaged, and any other miss not found.

Binding add
~~~~~~~~~~~

The search starts in the same cycle as the LOOKUP, so the shadow reads of
the 16 candidate slots overlap the LOOKUP's flight. The LOOKUP answer then
chooses one of four cases.

.. list-table::
   :header-rows: 1

   * - LOOKUP answer
     - what the engine does
   * - hit, state 10
     - cancels the search and rewrites the slot in place with the new
       prefix index and interface ID, still 10
   * - hit, state 11
     - resumes the search with the hit slot excluded at every hop, then
       places the new entry and marks the old slot 01
   * - miss, ``lk_err`` set
     - cancels the search and answers damaged
   * - miss
     - resumes the search and places the new entry

A placement with m moves runs these operations, each at the pacing limit:

1. READ every victim of the path, first to last. A victim with a half
   uncorrectable in both replicas ends the add with status damaged, before
   anything is written.
2. WRITE the last victim's copy into the free slot, then each earlier
   victim's copy into the slot that the next victim has just been copied
   from. A victim keeps its state, and its shadow word gets its buckets
   relative to its new bank.
3. WRITE the new entry as 10 into the first slot of the path, or into the
   free slot when there are no moves.
4. For a replace, WRITE the old slot as 01, with the key and the data of
   the LOOKUP answer.

The new entry goes in before the old one is marked, as the protocol
models checked (decision P4). Lookups in view 01 see the old entry
throughout, and the engine itself never looks the key up in between.

For example, an add with two moves to a key K with a live old entry
runs LOOKUP K, READ of victim 1, READ of victim 2, WRITE of victim 2
into the free slot, WRITE of victim 1 into victim 2's old slot, WRITE of K
as 10 into victim 1's old slot and WRITE of the old slot as 01. That is
seven operations, or 224 cycles at the pacing limit, plus the search.

Search
------

``lwaftr_search`` looks for the shortest path, and among paths of equal
length for the first in bank and slot order. The new key's 16 candidate
slots are read first, eight per lane in eight cycles, and the first free
one in the order of banks 0 to 3 and slots 0 to 3 takes the entry.
Otherwise the search runs depth first with a depth limit of one, then two,
then three moves. A node is an occupied slot on the path. Its children
are the slots of its entry's own buckets in the three other banks, twelve
slots read in eight cycles. A node at the depth limit is only checked for
a free child. A node above it keeps a 16-bit mask of its children that may
be moved and descends into the lowest one. A child may be moved when it is
occupied, its shadow word is correct, it is not already on the path and
it is not the replaced key's old slot.

We keep no visited marks beyond the path itself, at most three slots with
their bucket vectors, plus one mask per level. Only a 00 slot counts as
free, so a 01 slot stays taken until the commit (decision P3).

The cycle counts per step follow from the RTL.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - expand a node, with eight cycles of reads, four of latency and one
       to decide
     - 13
   * - descend, which selects a child, reads its shadow word again and
       waits for it
     - 6
   * - backtrack, or find a mask empty
     - 1 each

The worst case is a table in which every reachable slot is taken and every
child can be moved, with 16 children at the root and 12 at every other
node. A node at the depth limit then costs 20 cycles (6 + 13 + 1), and a
node above it 21 cycles plus its children.

.. list-table::
   :header-rows: 1

   * - pass
     - derivation
     - cycles
   * - candidates
     - 13 + 1
     - 14
   * - depth limit 1
     - 16 x 20 + 2
     - 322
   * - depth limit 2
     - 16 x (21 + 12 x 20) + 2
     - 4,178
   * - depth limit 3
     - 16 x (21 + 12 x (21 + 12 x 20)) + 2
     - 50,450
   * - search
     - sum
     - 54,964

The same bound holds for a table full answer. The worst-case add adds its
operations to the search. A three-move replace with every victim read
twice needs one LOOKUP, six READs and five WRITEs, which is 12 x 32 = 384
cycles, so the worst-case add takes about 55,400 cycles (55 us at
1.0 GHz). On a real table the path and the old slot remove children, so
these figures are upper bounds.

We checked them in a simulation of the engine against a behavioral table.
Random keys filled all 4,096 slots before the first table full answer, and
the adds needed 0, 1, 2 and 3 moves 3,787, 263, 42 and 4 times. The
longest add took 27,380 cycles from the command to its response, and the
longest table full answer on the full table 54,984 cycles, which is the
search bound plus the LOOKUP.

An ordinary add finds a free candidate. The candidate reads end 13 cycles
after the LOOKUP is requested and the LOOKUP answer arrives 11 cycles after
its ``op_start``, so the WRITE is requested 14 cycles after the LOOKUP's
``op_start`` and leaves at the next pacing slot. An add without moves
therefore costs exactly two operations, 64 cycles.

Commit and settle
-----------------

Every shadow write with state 10 or 01 marks its group of 32 lane
addresses (64 slots) in a 64-bit register of ``lwaftr_settle``. A commit
runs these steps, and new commands wait until its response has left.

1. The settle scan starts as the commit is taken. It reads both lanes at
   the same address, one address per cycle, through the marked groups
   only, and queues every slot whose shadow state is 10 or 01.
2. When the op age reaches 8, so that the last operation has passed T2,
   the view switches to 10.
3. Each queued slot is settled at the pacing limit. A 01 slot gets the
   all-zero word. A 10 slot is read, with a second READ from the other
   replica for a missing half, and written back as 11. A 10 slot with a
   half lost in both replicas is written zero and counted as lost.
4. When the queue is empty and the scan has ended, ``rule_publish`` is
   pulsed for one cycle.
5. When the op age reaches 12, the view returns to 01, which is 8 cycles
   after the last settle operation's T0 and after its T2. The shadow
   cannot decide this, because it is written six edges ahead of the table
   (protocol decision P8).
6. The commit answers, and the marks are cleared.

The queue has four entries. When two scan results do not fit, the scan
returns to their address and reads it again, so the scan can read every
cycle without counting credits. A batch of 64 adds settles in 128
operations.

The scan reads all 32 addresses of every marked group, whether the group
holds one batch slot or many. With a sparse batch the scan can fall
behind, and a settle operation then starts more than 32 cycles after the
previous one. For example, a batch that deletes two live keys, one at the
first address of a marked group and one at the last address of the next
marked group, leaves the queue empty while the scan crosses the second
group.

Throughput
----------

Every command that changes the table keeps the pacer busy. An add without
moves is a LOOKUP and a WRITE, a delete likewise, and the commit's settle
runs its READs and WRITEs back to back while its queue holds a slot.
Decode, the hash, the candidate reads and the response all fit in the 32
cycles between two operations. The commit's wait for the view switch (8
cycles) and for the switch back (12 cycles) overlap the next operation's
spacing. A sparse batch can leave the pacer idle during its settle, as
described under Commit and settle. In the same simulation, 12 batches
of 64 random adds, replaces and deletes, each with its commit, ran 3,742
table operations in 119,748 cycles, which is 31.25 per 1,000 cycles, the
pacing limit.

Errors
------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - add or delete, LOOKUP miss with ``lk_err``
     - status damaged, no operation after the LOOKUP, counted
   * - add, a victim with a half lost in both replicas
     - status damaged, nothing written, counted
   * - settle, a 10 slot with a half lost in both replicas
     - slot written zero, counted as lost
   * - single error in a READ or LOOKUP answer
     - corrected by the bank, and every write stores a clean word
   * - uncorrectable shadow word
     - the slot is not free and not movable, and the settle skips it

A shadow word lost this way would leave its slot in state 10 or 01 after
a commit. The shadow has no other copy, and its SRAMs are written only by
the engine, so this needs a fault in the shadow SRAM itself.

Reset
-----

``core_rst_n`` resets the sequencer, the pacer, the counters, the view
(01), the batch marks, the receiver and the response register, and starts
the shadow clear. A command or response in flight is dropped. The
``cfg_in_ready`` flop also takes ``rst_n`` directly, so it falls at the
first edge that samples reset and stays low until ``clear_done``.
