Anole-LWAFTR interface
======================

The slice answers one upstream and one downstream lookup per cycle on a
single clock ``clk`` with a synchronous, active-low reset ``rst_n``. This
document gives what can be seen at the ports of ``lwaftr_top`` and of the
bank partition ``lwaftr_bank``, and the outcome wherever two requests meet
on one address or resource. A testbench written from it needs no other
document, apart from the hash matrices of the RTL package
``lwaftr_h3_pkg``, which are data.

Conventions
-----------

A transfer on a valid/ready port takes place at a rising edge of ``clk``
when both ``valid`` and ``ready`` are high in the cycle before that edge.
That edge is the accepting edge. A valid may fall before its transfer, and
nothing is taken then. On ``cfg_out`` the slice holds each beat until it is
taken, apart from a reset (see Reset). Cycle counts below count rising
edges. "Edge n + 11" is the eleventh edge after the accepting edge n. An output
that is "loaded at edge m" changes just after edge m and is sampled by a
receiver at edge m + 1.

Bit 0 is the least significant bit of every field. A 64-bit configuration
beat is written ``[63:0]``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low
   * - ``us_req_valid``, ``us_req_ready``
     - 1, 1
     - in, out
     - upstream request handshake
   * - ``us_req_ip6_src``
     - 128
     - in
     - outer IPv6 source address
   * - ``us_req_ip4_src``
     - 32
     - in
     - inner IPv4 source address
   * - ``us_req_port``
     - 16
     - in
     - inner source port
   * - ``us_req_tag``
     - 16
     - in
     - returned with the verdict
   * - ``ds_req_valid``, ``ds_req_ready``
     - 1, 1
     - in, out
     - downstream request handshake
   * - ``ds_req_ip4_dst``, ``ds_req_port``, ``ds_req_tag``
     - 32, 16, 16
     - in
     - IPv4 destination address, destination port, tag
   * - ``us_vdt_valid``
     - 1
     - out
     - verdict valid, one cycle per accepted upstream request
   * - ``us_vdt_code``
     - 2
     - out
     - 00 forward, 01 no binding, 10 spoofed, 11 table error
   * - ``us_vdt_tag``
     - 16
     - out
     - the request's tag
   * - ``ds_res_valid``
     - 1
     - out
     - result valid, one cycle per accepted downstream request
   * - ``ds_res_b4``
     - 128
     - out
     - B4 address: ``{prefix[index], interface ID}``, zero without a hit
   * - ``ds_res_hit``
     - 1
     - out
     - a live binding was found
   * - ``ds_res_tag``
     - 16
     - out
     - the request's tag
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - 1, 1
     - in, out
     - configuration packets to the slice
   * - ``cfg_in_data``, ``cfg_in_last``
     - 64, 1
     - in
     - one beat, and the packet's final beat
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - 1, 1
     - out, in
     - response packets from the slice
   * - ``cfg_out_data``, ``cfg_out_last``
     - 64, 1
     - out
     - one beat, and the packet's final beat
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains

``us_vdt_*`` and ``ds_res_*`` have no ready. Every output is driven from a
flip-flop.

Lookups
-------

Latency
~~~~~~~

A request accepted at edge n gives its verdict or result from the output
register loaded at edge n + 11, in both directions, whatever the table
holds and whether or not a rule maps the request. Outputs appear in the
order of acceptance. ``us_vdt_valid`` and ``ds_res_valid`` are low in every
cycle that carries no answer, and the data outputs are then don't-care.

Port-set map
~~~~~~~~~~~~

The slice holds 16 port-set rules. A rule has a valid bit, a 32-bit IPv4
prefix, its length L (0 to 32), the PSID offset a (0 to 15) and the PSID
length k (0 to 16). For the request's IPv4 address (``us_req_ip4_src`` or
``ds_req_ip4_dst``) and port p (``us_req_port`` or ``ds_req_port``):

1. The rule is the lowest-numbered valid rule whose first L bits equal the
   address's first L bits. L = 0 matches every address.
2. The request is a map miss when no rule matches, when the rule has
   a + k > 16, or when a > 0 and p >> (16 - a) = 0 (the system ports of
   RFC 7597 section 5.1).
3. Otherwise the PSID is (p >> (16 - a - k)) & (2^k - 1), and the key is
   ``{address, PSID}`` with the PSID zero-extended to 16 bits, so that the
   address is key bits 47 to 16.

Example: a = 6, k = 6, p = 0x1234. p >> 10 = 4 is not zero, so the port is
not a system port, and the PSID is (0x1234 >> 4) & 63 = 0x23. With p = 53,
p >> 10 = 0 and the request is a map miss.

Rules exist twice, as a current and a staged set. Each request is stamped
with the slice's view at its accepting edge. A request stamped
with view 01 is mapped by the current set and sees the current table. A
request stamped with view 10 is mapped by the staged set and sees the
staged table. The view is 01 except between a commit and the end of its
settle (see Commit).

Hash and table
~~~~~~~~~~~~~~

The table has four banks of 256 buckets of four slots. The bucket of key K
in bank b is the XOR of the rows ``h3_row(b, i)`` for every i where K[i]
is 1. The slot word is 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - key
   * - 53:48
     - B4 prefix index
   * - 117:54
     - B4 interface ID
   * - 119:118
     - state ``{staged, current}``: 11 live, 10 added in the open batch,
       01 deleted in the open batch, 00 free
   * - 127:120
     - check bits

The check bits are a (128,120) Hsiao SEC-DED code. Data bit i has column
c(i), where c(0) to c(55) are the 56 8-bit values of weight 3 in
increasing order, c(56) to c(111) the 56 values of weight 5 in increasing
order, and c(112) to c(119) the 8 values of weight 7 in increasing order.
Check bit j (word bit 120 + j) is the XOR of the data bits whose column
has bit j set. The all-zero word is a free slot. On a read the syndrome is
the recomputed check byte XOR the stored one. A syndrome of odd weight
names one bit (a data column, or check bit j for the value 1 << j), which
is corrected. A nonzero syndrome of even weight is an uncorrectable error.

Every lookup key is stored in both replicas of each bank, upstream and
downstream, which the configuration keeps equal. Upstream lookups read the
upstream replica and downstream lookups the downstream replica.

A slot hits when it has no uncorrectable error, its corrected key equals
the request's key and its state ANDed with the request's view is not zero.
A slot with an uncorrectable error never hits, whatever field is damaged.
The answer takes the hit in the lowest-numbered bank. Two banks can both
hit only during a move, when both copies are equal.

Upstream verdict
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - ``us_vdt_code``
   * - hit, and ``{prefix[index], interface ID}`` equals ``us_req_ip6_src``
     - 00 forward
   * - hit, and the address differs
     - 10 spoofed
   * - no hit, and some candidate slot of the key (any of the 16) is
       uncorrectable
     - 11 table error
   * - no hit otherwise, or a map miss
     - 01 no binding

Downstream result
~~~~~~~~~~~~~~~~~

With a hit, ``ds_res_hit`` is 1 and ``ds_res_b4`` is
``{prefix[index], interface ID}``. Otherwise ``ds_res_hit`` is 0 and
``ds_res_b4`` is zero. The prefix table entry is read at the tenth edge after
the accepting edge, so a prefix write and a lookup whose read falls in the
same window may see either value (see Ordering).

Throughput
~~~~~~~~~~

Each request port can accept one request per cycle. Apart from reset and
the clear after it, ``us_req_ready`` is low for exactly one cycle for each
table WRITE or READ, and ``ds_req_ready`` for exactly one cycle for each
table operation of any kind (LOOKUP, READ or WRITE). Table operations start
at most once in any 32 cycles, so each port accepts at least 968.75
requests per 1,000 cycles while the configuration keeps the table busy.
``cfg_in_ready`` does not affect the request ports.

Configuration packets
---------------------

A packet is one or more 64-bit beats, the last marked by ``cfg_*_last``.
The first beat is the header. Its bits 63:56 are the opcode. Every command
packet gets exactly one response packet, and responses leave in the order
of the commands. The slice executes one command at a time, in order.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - beats
     - header fields, and further beats
   * - 0x01
     - rule write
     - 1
     - [55:52] rule index, [51] valid, [50:45] length L, [44:41] a,
       [40:36] k, [31:0] prefix
   * - 0x02
     - prefix write
     - 2
     - [53:48] prefix index; beat 1: the 64-bit B4 prefix
   * - 0x03
     - binding add
     - 2
     - [53:48] prefix index, [47:0] key; beat 1: interface ID
   * - 0x04
     - binding delete
     - 1
     - [47:0] key
   * - 0x05
     - binding read
     - 1
     - [47:0] key
   * - 0x06
     - raw write
     - 3
     - [21:20] bank, [19:18] replicas (bit 18 upstream, bit 19
       downstream), [15:8] bucket, [2:0] slot; beat 1: word bits 127:64;
       beat 2: word bits 63:0
   * - 0x07
     - commit
     - 1
     - none
   * - 0x08
     - status read
     - 1
     - none

Header bits that no field uses are ignored. The key of a binding command is
given directly, not through the port-set map.

Responses
~~~~~~~~~

The response header carries the opcode in bits 63:56 and the status in bits
55:48. Status codes: 0x00 ok, 0x01 not found, 0x02 table full, 0x03
malformed, 0x04 bad argument, 0x05 damaged.

.. list-table::
   :header-rows: 1

   * - command
     - beats
     - header bits 47:0, and further beats
   * - rule write, prefix write, raw write, commit
     - 1
     - zero
   * - binding add
     - 1
     - with status ok: [21:20] moves made, [17:16] bank, [15:8] bucket,
       [2:0] slot of the new entry
   * - binding delete
     - 1
     - with status ok: [17:16] bank, [15:8] bucket, [2:0] slot
   * - binding read
     - 2
     - with status ok: [25:24] state, [23:18] prefix index, [17:16] bank,
       [15:8] bucket, [2:0] slot; beat 1: interface ID (zero if not found)
   * - status read
     - 2
     - [1:0] view; beat 1: [63:32] table operations, [31:16] slots lost in
       settle, [15:0] commands refused as damaged
   * - malformed packet
     - 1
     - zero, with the received opcode in bits 63:56

Bits that no field uses are zero. For example, an add that answers table
full carries zero in header bits 47:0.

A packet is malformed when its opcode is unknown or its length differs
from the table above, whatever its fields hold. The slice then consumes its
beats up to ``last``, changes nothing and answers status 0x03. A rule write
with L > 32, or a raw write with a slot number of ``SLOTS`` or more or no
replica selected, answers status 0x04 and changes nothing.

Rule write
~~~~~~~~~~

Writes the staged rule set only. The change is seen by lookups after the
next commit.

Prefix write
~~~~~~~~~~~~

Writes the 64-bit B4 prefix at the index into the prefix table, for both
directions, at once. It is not staged. A prefix that bindings use is
changed by writing a free index and re-pointing the bindings in a batch.
Entries never written read as undefined data, so bindings must point only
at written prefixes.

Binding add
~~~~~~~~~~~

The slice looks the key up in the staged table (view 10).

* The key has an entry in state 10: the entry is rewritten in place with
  the new prefix index and interface ID, still 10. Status ok, 0 moves.
* The key has a live entry (11): a new entry is placed as below, the old
  slot being excluded from the search. With a place found, the new entry
  is written as 10 and the old one marked 01. The order of these two
  writes is not visible to lookups in the current view. Without a place,
  the status is table full and the old entry stays 11.
* No entry: the new entry is placed as below and written as 10.
* No entry, but a candidate slot of the key is uncorrectable: the command
  is refused with status damaged and nothing changes, because the key may
  be stored in the damaged slot.

Placing an entry: the new entry takes a free slot (00) of one of its four
candidate buckets, trying banks 0 to 3 in order and slots 0 to 3 within
each. If none is free, the slice searches for a path of at most three
moves, in which each entry moves to its own bucket in another bank and the
last one into a free slot. The path is complete before any write. Each
move writes the entry's copy to its new slot before its old slot is
overwritten, so lookups find every entry at every cycle, in one bank or in
two. An entry keeps its state when it moves. If no path exists, the status
is table full and nothing changes. Every entry on the path is read before
the first write, each half again from the other replica if it is
uncorrectable. An entry lost in both copies makes the add answer damaged,
with nothing changed. The old slot of a key being replaced is excluded at
every hop of the search.

Binding delete
~~~~~~~~~~~~~~

Looks the key up in the staged table. An entry in state 11 is marked 01
and one in state 10 is cleared to 00. Without an entry the status is not
found (or damaged, as for add). The response gives the slot.

Binding read
~~~~~~~~~~~~

Looks the key up in the staged table and returns the entry, reading each
half from the other replica if the first has an uncorrectable error. A key
that is absent answers not found, with the other fields zero, even when a
candidate slot is uncorrectable. A read never answers damaged, because a
key whose downstream copy is uncorrectable is not found.

Raw write
~~~~~~~~~

A diagnostic write of the 128-bit word, check bits included and unchanged,
to the chosen replicas of one slot. It bypasses the engine's own records,
so a raw write that changes a slot's key or state leaves the table
inconsistent. It serves to plant ECC errors.

Commit
~~~~~~

Publishes the open batch. The slice waits until all earlier table
operations have passed the SRAMs and switches the view from 01 to 10
between two request cycles: every request is answered wholly from the old
generation or wholly from the new one. It then settles every slot of the
batch, 10 to 11 and 01 to 00, copies the staged rules to the current set
and switches the view back to 01 once the last settle write has passed the
SRAMs. The response is sent when the settle has ended. A settle that finds
both copies of a slot's half uncorrectable writes the slot 00 and counts it
in status, so a key added in the batch whose entry is lost this way is
absent after the commit. Commands after a commit wait
until its response has been sent.

Status read
~~~~~~~~~~~

Returns the view and three counters, which reset clears. Table operations
counts every LOOKUP, READ and WRITE that the configuration engine starts,
settle included, modulo 2^32.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a lookup and a write, read or move of the same slot
     - The table operation takes the place of one request cycle. Lookups
       accepted before that cycle see the table before the operation,
       lookups accepted after it see the table after it.
   * - lookups during a move
     - Between the copy and the overwrite of the old slot the entry is in
       two banks. The lower bank's copy answers, and both are equal.
   * - a commit between two requests
     - Each request sees one generation, rules and bindings together. The
       switch falls between the request accepted last before it and the
       one accepted first after it.
   * - a command while a settle runs
     - The command waits, and its response follows the commit's.
   * - rule write under traffic
     - No effect on lookups until the commit.
   * - prefix write under traffic
     - Lookups accepted up to its last beat see the old value, and those
       accepted at or after the edge that loads its response see the new
       one. In between the order is free.
   * - ``cfg_out_ready`` held low
     - The response waits. No later command starts. ``cfg_in_ready`` may
       stay high until the input buffer is full.
   * - malformed or truncated packet
     - Answered 0x03, no change. The next packet starts after ``last``.
   * - table full
     - Answered 0x02, no change.
   * - single ECC error
     - Corrected in lookups, reads and moves. The stored word keeps the
       error until the slot is written again.
   * - uncorrectable ECC error
     - The slot never hits. A lookup with no hit gives table error
       upstream and no hit downstream.
   * - two adds of one key in one batch
     - The second rewrites the first entry in place.

Reset
-----

``rst_n`` is sampled at rising edges and may be low for a single cycle.
The ready outputs fall at the first edge that samples ``rst_n`` low, edge r.
Every request or beat in flight at edge r, including one accepted at that
edge, is dropped, and no output follows for it. An answer loaded at edge r
itself (for a request accepted at edge r - 11) still appears, because the
core takes the reset one edge later. A response beat on ``cfg_out`` at
edge r can still be taken at edge r + 1. A beat not taken by then is
dropped, so a response can be cut after its first beat, and the CPU port
must discard a partial response after a reset.

Reset clears the rules, the batch, the view (01) and the status counters,
and then the table: every slot of every bank and every shadow word is
written zero, which takes 2,048 cycles. ``us_req_ready``, ``ds_req_ready``
and ``cfg_in_ready`` stay low until the clear has ended, however short the
reset was. The prefix table is not cleared.

The first request accepted after the clear is answered normally, from an
empty table, as a map miss because no rule is valid.

Bank partition ports
--------------------

The bank is placed four times in the top and is tested where it stands.
Its ports are registered at both sides, with slot fields ``SLOT_W`` bits
wide (2 for four slots).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``up_req_valid``, ``up_req_key``, ``up_req_bucket``, ``up_req_view``
     - 1, 48, 8, 2
     - in
     - upstream lookup
   * - ``dn_req_valid``, ``dn_req_key``, ``dn_req_bucket``, ``dn_req_view``
     - 1, 48, 8, 2
     - in
     - downstream lookup
   * - ``wr_valid``, ``wr_read``, ``wr_swap``
     - 1, 1, 1
     - in
     - table operation, read instead of write, swap of the read halves
   * - ``wr_replica``, ``wr_bucket``, ``wr_slot``, ``wr_data``
     - 2, 8, ``SLOT_W``, 128
     - in
     - replicas written (bit 0 upstream, bit 1 downstream), address, word
   * - ``up_res_valid``, ``up_res_hit``, ``up_res_read``
     - 1, 1, 1
     - out
     - upstream result, hit, read answer
   * - ``up_res_slot``, ``up_res_err``, ``up_res_data``
     - ``SLOT_W``, 1, 72
     - out
     - hit slot, uncorrectable error, data
   * - ``dn_res_*``
     - as above
     - out
     - downstream result
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan chains

A request presented in the cycle before edge m is answered from the result
registers loaded at edge m + 4. The bank accepts a request every cycle.
A table operation uses both replicas in the same way as a request and must
not share a cycle with a lookup of a replica that it uses.

Lookup data is ``[71:70]`` state, ``[69:64]`` prefix index, ``[63:0]``
interface ID of the hit slot, and zero without a hit. ``err`` is set when
any slot of the bucket in that replica is uncorrectable.

A read (``wr_read`` = 1) reads the addressed slot of both replicas, and
each replica answers on its own result bus with ``res_read`` = 1 and
``res_hit`` = 0. One replica gives the key half, ``[71:70]`` state,
``[69:64]`` prefix index and ``[47:0]`` key, and the other the interface
ID half in ``[63:0]``. With ``wr_swap`` = 0 the upstream replica gives the
key half, with ``wr_swap`` = 1 the downstream replica does. Each bus's
``err`` is the uncorrectable flag of its own replica, and unused bits are
zero. Keeping each answer on its replica's bus means that no result bit
crosses between the two replicas inside the bank.

A write (``wr_read`` = 0) stores ``wr_data`` unchanged in the addressed
slot of the replicas that ``wr_replica`` selects.

After reset the bank writes zero to every address of its SRAMs, which
takes 256 cycles, and ignores requests until then. The bank's SRAM chip
enables are held off while ``scan_en`` is high.
