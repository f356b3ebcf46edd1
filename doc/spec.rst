Anole-LWAFTR specification
==========================

Anole-LWAFTR is the lightweight 4over6 softwire lookup slice of the carrier
border ASIC. It holds 4,096 softwire bindings and answers one upstream and
one downstream lookup every cycle at 1.0 GHz in ASAP7. What the ports show
is in the interface document. This document describes how the slice is
built.

The slice is hardened at two levels. The bank partition ``lwaftr_bank``
holds a quarter of the table in eight SRAMs and is placed four times
(``u_bank0`` to ``u_bank3``). The top ``lwaftr_top`` holds everything else
and four SRAMs of its own, so the slice places 4 x 8 + 2 + 2 = 36 macros.
Every size, delay and power in this document is planned or estimated
unless it names the run in ``runs/`` that measured it.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``lwaftr_top``
     - the slice: reset register, ingress, port-set map, hashes, crossbar,
       four banks, merge, prefix table, update engine
   * - ``lwaftr_ingress``
     - U0 to T0 of both directions, the ready flops, the holes for table
       operations, the tag and IPv6 delay lines
   * - ``lwaftr_portset``
     - current and staged rule sets, rule match and PSID extraction for
       both directions
   * - ``lwaftr_hash``
     - the four H3 buckets of one key
   * - ``lwaftr_merge``
     - T6: lowest-bank merge of the four banks' results, and the routing
       of the engine's results, with the swap of a read's halves undone
   * - ``lwaftr_prefix``
     - T7 and T8: the two prefix register files, B4 address, spoof compare,
       output registers
   * - ``lwaftr_engine``
     - configuration packets, responses, shadow, cuckoo search, commit and
       settle, status counters, the table operations
   * - ``lwaftr_cfg_rx``, ``lwaftr_cfg_tx``
     - the engine's packet receiver, with room for one whole packet, and
       its response sender
   * - ``lwaftr_shadow``
     - the engine's two shadow SRAMs, their code and their clear after
       reset
   * - ``lwaftr_search``
     - the engine's cuckoo path search over the shadow
   * - ``lwaftr_settle``
     - the engine's scan for the batch's slots at a commit
   * - ``lwaftr_bank``
     - the partition: two replicas and the write port
   * - ``lwaftr_bank_replica``
     - ``SLOTS`` SRAMs, capture, syndrome, correction, key compares, slot
       select
   * - ``lwaftr_secded128_enc``, ``lwaftr_secded128_fix``
     - (128,120) code: check bits, and correction from a syndrome
   * - ``lwaftr_secded39_enc``, ``lwaftr_secded39_fix``
     - (39,32) code of the shadow
   * - ``lwaftr_sram_256x128``, ``lwaftr_sram_2048x39``,
       ``lwaftr_regfile_64x64``
     - wrappers of the kit's macros

The sizes, field positions, codes and opcodes common to these modules are
in the package ``lwaftr_pkg``, and the hash matrices in ``lwaftr_h3_pkg``.

Size
~~~~

The first plan put the slice at about 96,000 cells, 20,000 for each bank
and 16,000 for the top. Synthesis gives about 67,500:

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - run
   * - bank, each of four
     - about 20,000
     - 10,124
     - ``bank-band-pins``
   * - top
     - about 16,000
     - 26,975
     - ``top-place-bank-views``
   * - slice
     - about 96,000
     - 67,471 (4 x 10,124 + 26,975)
     -

The bank came out at half its estimate. Its logic is mostly the 16 SEC-DED
syndrome and correction blocks and the capture registers (run
``bank-synth``). The top came out larger, mostly in its two rule sets
(1,536 flops), the IPv6 delay line and the engine. The top's count is that
of the synthesis before ``synth -nofsm -nordff``, which took its flops from
7,447 to 7,429 (run ``logic-synth-rtl``).

The size is set by ``SLOTS`` = 4, and the 36 macros fix that value. With
five slots each bank would need ten SRAMs and the shadow a third 2048x39,
45 macros in all. ``SLOTS`` therefore stays 4, and no logic is added to
reach the planned count.

Pipeline
--------

A request accepted at edge n moves through these registers. Every stage is
one cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
     - work in the cycle before the edge
   * - n
     - U0
     - ingress
     - input register, view stamped
   * - n + 1
     - U1
     - portset
     - rule match: 16 prefix compares and priority
   * - n + 2
     - U2
     - portset
     - PSID extraction, key formed
   * - n + 3
     - T0
     - ingress
     - hash register: key, four buckets, view, valid (cleared on a map
       miss)
   * - n + 4
     - T1
     - bank
     - port register
   * - n + 5
     - T2
     - bank
     - SRAM access of all slots of the bucket
   * - n + 6
     - T3
     - bank
     - capture register of the read words and their syndromes
   * - n + 7
     - T4
     - bank
     - corrected slots, uncorrectable flags, key compares, view rule
   * - n + 8
     - T5
     - bank
     - slot select, result register at the port
   * - n + 9
     - T6
     - merge
     - lowest-bank merge
   * - n + 10
     - T7
     - prefix
     - prefix register file read
   * - n + 11
     - T8
     - prefix
     - B4 address, spoof compare, output register

The tag, the IPv6 source and a map-miss flag travel beside the lookup in
the ingress delay line from U0 to T6 and in the prefix unit to T8.

Latency
~~~~~~~

The latency is the same in both directions and does not depend on the
table. We count it in three parts. Forming the key takes three edges (U0 to
T0, edge n + 3), the bank access takes six (T6 at edge n + 9), and the
prefix table and the output stage take two (T8 at edge n + 11). That gives
3 + 6 + 2 = 11 edges from the accepting edge to the output register. The
downstream direction has no spoof compare, but it reads the prefix table
too, so it keeps T7 and T8 and comes out at the same edge. A map miss runs
down the same pipeline with its valid cleared at T0, so its answer also
leaves at n + 11 and the outputs stay in order.

Bank access
~~~~~~~~~~~

The bank access runs from the top's hash register (T0) to its merged
result register (T6) and takes six cycles for every bank. One cycle is the
crossing out over the crossbar (T0 to the bank's port register T1), four
are inside the bank (T1 to its result register T5) and one is the crossing
back (T5 to T6). The crossbar has no register of its own, so each crossing
must fit in one cycle over the longest route, which is about 275 um with
the current bank (see Crossbar routes).

If a crossing cannot fit, a register is added on the crossbar and the bank
gives the cycle back by merging T3 and T4, so the access stays at six
cycles. The four banks are one hardened design, so the merge would apply to
all of them and the near banks would get the added register as well. The
merge is not cheap. By the estimates below, SRAM read, syndrome,
correction and compare together need about 1,030 ps against the 970 ps
that the cycle leaves after uncertainty, so we measure the crossings in the
placed trial of the bank before anything is added (see Risks).

.. list-table:: Stage estimates at SS, 0.63 V, 100 C (first estimates)
   :header-rows: 1

   * - path
     - available
     - estimate
   * - T0 to T1, out over up to 300 um of M6
     - 600 ps outside the bank, 400 ps inside
     - about 250 ps outside
   * - SRAM read, read data to the capture flops, syndrome (T3)
     - 970 ps
     - about 580 ps
   * - correction, 48-bit key compares, view rule (T4)
     - 970 ps
     - about 450 ps
   * - T5 to T6, back to the merge
     - 450 ps inside the bank, 550 ps outside
     - about 400 ps outside

The SRAM figure rests on the macro's typical-only view (218 ps from clock
to read data, 240 ps with the 10% derate), so it is an estimate until the
first run with real parasitics. The crossing figures assume repeated M6
wire at the platform's estimate of 11.9 ohm/um and 0.18 fF/um.

The routed bank of run ``bank-pin-edge`` times its own stages, T1 to T5,
with extracted parasitics. They meet setup at SS with +8.0 ps and hold at
FF with +10.9 ps, so T3 and T4 stay apart. The SRAM delays in that timing
still come from the typical-only view with its derate, so these figures
are estimates too. The crossings are timed only across both levels (see
Flat timing).

Tables
------

Slot word
~~~~~~~~~

A table slot is one 128-bit SRAM word. Its fields and its (128,120) Hsiao
code are given in full in the interface document (section "Hash and
table"). The bank stores and returns words as they are, and check bits are
computed by the engine (``lwaftr_secded128_enc``) before a write, so a raw
write can plant any error.

Two properties of the code matter for the design. The all-zero word is a
valid codeword with state 00, so a cleared slot reads as free. The
all-ones word is also a valid codeword (each check bit covers 63 data bits,
an odd number), and it decodes as a live entry. Gate-level simulation
and silicon start the SRAMs at all ones or at random, so we clear the
table after every reset (see Reset and clear).

As an example, the entry for key ``0xC000_0201_0023`` with prefix index 5,
interface ID ``0x0000_C000_0201_0023`` and state 10 has check byte ``0x0D``
and is stored as the word ``0x0D80_0030_0000_8040_08C5_C000_0201_0023``.

Hash
~~~~

Each bank has its own H3 hash of the 48-bit key to one of 256 buckets. The
bucket bit j of bank b is the XOR of the key bits i whose row
``h3_row(b, i)`` has bit j set, so each bucket bit is an XOR tree of at
most 48 inputs with no carry. Each direction has its own ``lwaftr_hash``,
which computes the key's four buckets between U2 and T0.

The four 48 x 8 matrices are data, generated by ``scripts/gen_h3.tcl``
into ``rtl/lwaftr_h3_pkg.sv``. The script draws nonzero rows from a 32-bit
xorshift generator with a fixed seed, so the package is the same on every
run. The reference model and the testbench read the same package. To
regenerate it::

   tclsh scripts/gen_h3.tcl rtl/lwaftr_h3_pkg.sv

Any change to the matrices moves every entry, so it is a change of the
design and never of the configuration.

Example: key ``0xC000_0201_0023`` (address 192.0.2.1, PSID 0x23) has ones
at bits 0, 1, 5, 16, 25, 46 and 47. In bank 0 those rows are 5f, 3a, ff,
1d, 86, cf and 07, whose XOR is c9. The key's four buckets are:

.. list-table::
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
   * - bucket
     - 0xc9
     - 0xfb
     - 0x3a
     - 0xdc

Port-set map
~~~~~~~~~~~~

The rule format, the match order, the PSID and the example of a system
port are in the interface document (section "Port-set map"). Each rule is
a ``rule_t`` of 48 bits. The portset unit keeps two sets of 16, current and
staged, in 1,536 flops in the west strip.

At U1 every rule of the set that the request's view selects compares the
first L bits of its prefix with the address, and a priority encoder takes
the lowest-numbered valid match. At U2 the port is shifted right by
16 - a - k and masked to k bits. Three cases give a map miss instead of a
key: no rule matched, the rule has a + k > 16, or a > 0 and the first a
bits of the port are zero. The last case is the exclusion that RFC 7597,
section 5.1, requires. With a > 0 the ports whose first a bits are zero
(0 to 1023 when a = 6) belong to no port set.

Example: rule 0 is 192.0.2.0/24 with a = 6 and k = 6. An upstream request
from 192.0.2.1, port 0x1234, has PSID 0x23 and key ``0xC000_0201_0023``,
the key of the hash example above. The same address with port 53 is a map
miss.

Shadow
------

The shadow holds one 39-bit word for each of the 4,096 slots, a (39,32)
Hsiao code whose data columns are the first 32 weight-3 values of 7 bits
in increasing order. Data bits 7:0, 15:8 and 23:16 are the entry's bucket
in the three other banks in increasing bank order, bits 25:24 the slot's
state, and bits 31:26 zero. The slot of bank b, bucket u and slot s is
shadow word ``b * 1024 + u * 4 + s``. Words 0 to 2047 (banks 0 and 1) are
in the first 2048x39 SRAM and words 2048 to 4095 in the second.

The check bits are word bits 38:32. Example: if the entry of the hash
example is placed in bank 2, bucket 0x3a, slot 1, its shadow word is
number 2 x 1024 + 0x3a x 4 + 1 = 2,281, address 233 of the second SRAM.
Its data are 0x02DCFBC9 (buckets c9, fb and dc of banks 0, 1 and 3, state
10) and its check bits 0x20.

Generations and views
---------------------

Every slot carries a state ``{staged, current}``, and every request carries
a view stamped at U0. A slot can hit only when its state ANDed with the
view is not zero, which gives the table below.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - seen with view 01 (current)
     - seen with view 10 (staged)
   * - 11
     - live
     - yes
     - yes
   * - 10
     - added in the open batch
     - no
     - yes
   * - 01
     - deleted in the open batch
     - yes
     - no
   * - 00
     - free
     - no
     - no

Outside a commit the slice stamps view 01, so lookups see the current
generation while the engine builds the next one. The engine itself looks
keys up with view 10, so it sees the next generation, including what the
open batch has already done. The rules follow the same view, so a request
is mapped by the rule set of the generation that it searches, and a rule
change and the bindings that it re-keys are published together.

A commit flips the stamped view to 10 between two request cycles, which
publishes the whole batch at once. The flip waits until the batch's last
table operation has passed T2, so that no request stamped 10 can read the
table ahead of that write. The engine then settles the batch by rewriting
10 as 11 and 01 as 00, which changes nothing that view 10 sees, copies the
staged rules to the current set and flips the view back to 01.

The view can only return to 01 when no 10 or 01 slot is left, and it
waits in the same way for the settle's last write to pass T2. The shadow
alone cannot tell, because it is updated when a write is started, six
edges before the SRAM. Because every later change waits for the view, the
settle must end even when a slot is lost. A slot whose two copies of one
half are both uncorrectable is therefore written 00 and counted.

The commands, their answers and the ordering against lookups are in the
interface document (sections "Commit" and "Ordering"). The search, the
settle and their worst-case times are in the update engine document. The
update protocol models document gives the model checks behind these rules
and the case that showed each one.

Reset and clear
---------------

The slice has one clock and one reset, so a reset always covers the whole
slice. The ready flops take ``rst_n`` directly and fall at the first edge
that samples it low. Everything else takes the registered copy
``core_rst_n`` (see Internal interfaces), so every request, beat and
response in flight is dropped one edge later, including a request
accepted on the edge that lowered the readies.

The clear follows the reset. Each bank writes zero to its eight SRAMs at
all 256 addresses in parallel (256 cycles), and the shadow writes zero to
both of its SRAMs at all 2,048 addresses (2,048 cycles). Both start from
the same reset, so the shadow clear always ends last, and its
``clear_done`` releases the readies. Because the ready flops also take
``rst_n`` and ``core_rst_n``, a reset of a single cycle holds them low
until the clear has ended. Reset clears the rules, the batch, the view
(01) and the status counters. The prefix table is not cleared, so the
configuration software must write every prefix that a binding will use
(see the integration notes).

Internal interfaces
-------------------

Reset
~~~~~

``lwaftr_top`` registers ``rst_n`` once into ``core_rst_n``, which resets
the ingress, the portset, the merge, the prefix unit, the engine and the
four banks (their ``rst_n`` ports) in the same cycle. The ready flops take
both: each is loaded with ``rst_n & core_rst_n & clear_done & ...`` so a
reset of one cycle still holds them low until the clear has ended.

Engine to top
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``clear_done``
     - 1
     - the shadow clear has ended; the banks' clear, 256 cycles from the
       same reset, has always ended by then
   * - ``view``
     - 2
     - the view stamped at U0, 01 or 10
   * - ``rule_wr_valid``, ``rule_wr_index``, ``rule_wr_data``
     - 1, 4, ``rule_t``
     - write one rule of the staged set
   * - ``rule_publish``
     - 1
     - copy the staged set to the current set in one cycle
   * - ``pfx_wr_valid``, ``pfx_wr_index``, ``pfx_wr_data``
     - 1, 6, 64
     - write one prefix into both register files
   * - ``op_start``
     - 1
     - one-cycle pulse that starts a table operation; at most one in any
       32 cycles
   * - ``op_kind``
     - 2
     - 1 LOOKUP, 2 READ, 3 WRITE
   * - ``op_key``, ``op_buckets``
     - 48, 4 x 8
     - LOOKUP key and its bucket in each bank
   * - ``op_bank``, ``op_replica``, ``op_swap``
     - 2, 2, 1
     - READ and WRITE target bank, replicas written, read halves swapped
   * - ``op_bucket``, ``op_slot``, ``op_data``
     - 8, ``SLOT_W``, 128
     - READ and WRITE address and the word to write

The op fields are valid in the cycle of ``op_start``. The top copies them
into a hold register at the next edge. The ready flops loaded at that edge
are 0 for ``ds_req_ready`` always and for ``us_req_ready`` unless the op is
a LOOKUP, so no request is accepted at the edge after, and the ingress
passes an empty slot marked as a hole from U0 to T0. The edge that loads
the hole into T0 loads the held op instead: a LOOKUP into the downstream
T0 register with view 10 and an engine mark, a READ or WRITE into the
write-port register with the ``wr_valid`` of the target bank. With
``op_start`` in the cycle before edge c, the op is at T0 at edge c + 4 and
its result at T6 at edge c + 10.

Top to engine
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lk_valid``, ``lk_hit``, ``lk_bank``, ``lk_slot``
     - 1, 1, 2, ``SLOT_W``
     - the engine's LOOKUP at T6: hit, lowest bank that hit, its slot
   * - ``lk_err``, ``lk_data``
     - 1, 72
     - an uncorrectable candidate in any bank, and the hit slot's data
   * - ``rd_valid``, ``rd_key_half``, ``rd_key_err``
     - 1, 72, 1
     - a READ at T6: the key half, from the upstream result bus, or from
       the downstream bus when the held ``wr_swap`` is 1
   * - ``rd_iid_half``, ``rd_iid_err``
     - 72, 1
     - the interface ID half, from the other bus

A LOOKUP result never reaches the downstream outputs, and a READ result
reaches neither output.

Floorplan
---------

Bank partition
~~~~~~~~~~~~~~

The bank places its two replicas side by side, upstream in the west half
and downstream in the east half. Each replica has a vertical logic channel
with a column of two SRAMs on each side, and every SRAM's pin edge faces
its channel. The kit's SRAMs have all their signal pins on the west edge
(M4), so the west column of each replica is placed MY and the east column
R0, and the two middle columns stand back to back. A band along the south
edge carries the port registers and the write bus to both channels.

::

   +------+---------+------+------+---------+------+
   | SRAM |         | SRAM | SRAM |         | SRAM |
   |  MY >| channel |< R0  |  MY >| channel |< R0  |
   +------+   up    +------+------+  down   +------+
   | SRAM |         | SRAM | SRAM |         | SRAM |
   |  MY >|         |< R0  |  MY >|         |< R0  |
   +------+---------+------+------+---------+------+
   | south band: port registers, write bus         |
   +-----------------------------------------------+
    wr low   up_*           clk        dn_*    wr high

The band is needed because the SRAMs block M1 to M4 and M5 is vertical in
this kit. Nothing can cross an SRAM horizontally below M6, and the bank
routes only up to M5, so the two channels can only meet below the SRAMs.
The data flow in each channel is vertical. Requests rise from the band to
the address pins at the top of each SRAM's pin edge, read data leave the
lower 37 um of the edge into the capture flops and correctors beside it,
and results fall back to the port.

The first outline follows from the 56% utilization that the
specification sets for die cost, and from the SRAM height.

.. list-table:: First bank outline (planned)
   :header-rows: 1

   * - item
     - derivation
     - value
   * - SRAM area
     - 8 x 16.72 x 84 um
     - 11,236 um2
   * - logic area
     - about 20,000 cells at about 0.14 um2, scan flops included
     - about 2,800 um2
   * - outline at 56%
     - (11,236 + 2,800) / 0.56
     - about 25,060 um2
   * - height
     - south band 8 um and two SRAMs of 84 um
     - 176 um
   * - width
     - four SRAM columns of 16.72 um and two channels of 38 um
     - 142.88 um
   * - outline
     - 142.88 x 176 um (143 x 176 in round figures)
     - 25,147 um2
   * - utilization
     - 14,036 / 25,147
     - 55.8%
   * - aspect
     - 176 / 142.88, against the limit of 1.3
     - 1.23

The height is fixed by the SRAMs, so the channel width is what is left
for the area, and 25,060 / 176 = 142.4 um gives channels of about 38 um.

Bank outline as built
~~~~~~~~~~~~~~~~~~~~~

The placed trials of the bank changed two of these figures. In the first
(run ``bank-crossings``) about 310 nets crossed between the replicas,
among them the two read halves that ``wr_swap`` exchanged, and they can only
cross in the band. With an 8 um band, global routing overflowed in 9,693
gcells over the back-to-back middle columns, where only M5 crosses an SRAM,
so that run took an 11 um band. Each replica now answers a table read on its
own result bus, and the top's merge undoes the swap with the held
``wr_swap`` (interface document, section "Bank partition ports"). That
brought the crossings down to 186 nets, mostly the write bus, and the band
back to the planned 8 um (run ``bank-band-pins``). The band keeps a buffer
per replica for each write bit at the foot of its channel. Below the middle
columns it has only the clock, reset, scan enable and two chains' scan
pins, and no rows except the lowest, which runs through to join the two
halves of the supply grid and takes no cells (run ``bank-grid-row``).

The logic also came out smaller than the first estimate (10,124 cells and
1,377 um2 after synthesis), so the outline is no longer set by
utilization. The height is fixed by the SRAM stack and the band, and the
aspect limit of 1.3 then sets the narrowest width.

.. list-table:: Bank outline as built (runs ``bank-band-pins`` and ``bank-port-delay``)
   :header-rows: 1

   * - item
     - derivation
     - value
   * - core height
     - 2 x 84 + 0.048 + 7.99 um, rounded up to 652 rows of 0.27 um
     - 176.04 um
   * - die height
     - one row of margin at the north and south edges, so that the outer
       rails and their vias lie inside the die
     - 176.58 um
   * - channels
     - the narrowest that keeps the aspect at or below 1.3
     - 2 x 34.48 um
   * - die width
     - 66.88 + 68.96 um, rounded up to 2,516 sites of 0.054 um
     - 135.864 um
   * - aspect
     - 176.58 / 135.864
     - 1.2997
   * - core area
     - 135.864 x 176.04 um
     - 23,917 um2
   * - utilization at placement
     - (2,088 um2 of cells and taps + 11,236 um2 of SRAMs) / 23,917 um2
     - 55.7%
   * - utilization, routed
     - with the clock tree and 166 hold buffers (run ``bank-port-delay``)
     - 56.3%

The two SRAMs of a column stand one M4 pitch (0.048 um) apart, because
abutted stacks left a spacing error at every joint, so the band is 7.99 um
and still holds 22 rows.

The routed bank has one clock trunk at the foot of each channel, scan
chains ordered by clock gate and a delay cell on every input port (bank
floorplan document). In run ``bank-port-delay`` that left 166 hold
buffers, 15 of them in the band, where run ``bank-grid-row`` had 824 and
238. Its detailed route kept 3 markers on one SRAM pin
(``u_dn.g_sram[0].u_sram.read_data[4]`` at x 84.6, y 17.1 um), where the
only free track was the M5 track over the SRAM's edge. Run
``bank-pin-edge`` stops the rows 3.5 um from every pin edge, obstructs that
track for the global route and repairs hold to 12 ps of margin at global
route. It needs 44 hold buffers (43 at the tree and 1 at global route),
global routing at the kit's layer adjustment of 0.25 has no overflow, and
the detailed route leaves no marker. A hold ECO at FF then swaps 4 cells
to a slower Vt flavour. The bank passes sign-off in this run, with these
figures:

.. list-table:: Routed bank, sign-off of run ``bank-pin-edge``
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup at SS
     - +8.0 ps
     - 0
   * - hold at FF
     - +10.9 ps
     - 0
   * - port skew at SS
     - 24.2 ps (run ``bank-port-delay``)
     - 50 ps
   * - clock slew at TT
     - 47.0 ps (run ``bank-port-delay``)
     - 60 ps
   * - static IR drop
     - 0.567%
     - 1.0%
   * - LVS shorts, DRC markers beyond a stock block's classes
     - 0, 0
     - 0
   * - router markers
     - 0
     - 0
   * - clock tree path, earliest to latest
     - 243.8 to 294.8 ps at SS, 143.8 to 192.1 ps at FF
     - –

Timing rests on the SRAMs' typical-only views, so it is an estimate. Hold
at FF keeps 10.9 ps, more than the 4 to 6 ps that flat timing may take
from a block's hold. The static drop rose from 0.333% in run
``bank-port-delay`` because four M5 supply straps over the wider pin-edge
keep-outs feed no rail there and end in the band (see Grid).

Bank pins
~~~~~~~~~

All bank pins are on the south edge, on M5, which is vertical with a
0.048 um pitch. The pin count with ``SLOTS`` = 4 is:

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``up_req_*``, ``dn_req_*``
     - 59, 59
   * - ``wr_*``
     - 143
   * - ``up_res_*``, ``dn_res_*``
     - 78, 78
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
   * - ``clk``, ``rst_n``
     - 2
   * - total
     - 436

The bank therefore has 436 signal pins. On every track they would need
436 x 0.048 = 21 um of the 135.9 um edge, so they stand three M5 tracks
(0.144 um) apart and 0.1 um clear of the supply straps. No pin lies below
the back-to-back middle columns, apart from the clock, the reset, the scan
enable and the scan pins of chains 3 and 4, because that part of the band
carries the nets between the replicas. The two pin fields end 4 um short of
the mouths of that strip.

The write data are split between the fields. The write controls and
``wr_data[63:0]`` lie below the west column and ``wr_data[127:64]`` below
the east column. Each replica's lookup pins (137 each) lie below its own
channel, so their nets rise straight into it. That gives 216 pins in the
west field and 201 in the east. The clock pin is at the centre, between the
two replicas' trees, and each scan chain has its input and output in the
eighth of the edge where its flops lie. With the lookup pins below the
outer columns, global routing overflowed where the lookup nets turned from
the band into the channel (run ``bank-band-pins``). The bank floorplan
document gives the regions. The supply pins are the M5 straps themselves
(see Power).

Channel width
~~~~~~~~~~~~~

Four SRAMs face each channel, each with 267 signal pins at a 0.288 um
pitch along its 84 um edge, so the channel edges are the densest part of
the bank. The logic alone would fit in narrower channels, since it fills
less than a fifth of their area. We keep them open for the pin escapes,
the capture flops and the syndrome trees, which all crowd the lower part
of each pin edge. Placement that packs macros and logic tightly to save
wire tends to create routing hotspots, and a more even spread of the
macros avoids them at little cost in wire (DiffPlace: A Conditional
Diffusion Framework for Simultaneous VLSI Placement Beyond Sequential
Paradigms, abstract).

The first outline gave 38 um from the area. The aspect limit now holds
the channels at 34.48 um, and global routing has no overflow at the pin
edges (runs ``bank-band-pins`` and ``bank-pin-edge``). Their congestion is
read in every bank run. Each micron added to a channel costs 4 um of top
width. In the floorplan of run ``top-spine-islands`` the west strip is
37.69 um wide, 17.69 um beyond its 20 um minimum, so the channels could
widen by up to about 4.4 um each before the die grows. That width now sits in the west strip, whose
logic missed the clock at 20 um (run ``top-place-west-strip``), so wider
channels would cost the top's timing as well as the bank's utilization.

Top
~~~

The top is square. The four banks stand in a 2 x 2 cluster with 4 um
between the columns. The north row (``u_bank0``, ``u_bank1``) is placed R0
and the south row (``u_bank2``, ``u_bank3``) MX, so all four port edges
face a 10 um spine between the rows. The spine is the banks' pin channel
and holds no logic. The crossbar is wires from the strips' registers to the
bank pins, with trunks on M6 over the banks' port edges and drops on M7 and
M5. Rows stand only in five islands on the spine's centre line, for the
clock buffers and repeaters (see the top floorplan document).

A west strip holds the ingress, the rules, the port-set maps and the
hashes, and feeds the spine's west end. It was planned at 20 um, but its
logic missed the clock at that width (run ``top-place-west-strip``), so it
now takes all the width that the square leaves beside the cluster and the
east strip. An east strip of 50 um holds the merge, the prefix table, the
output registers, the update engine and the two shadow SRAMs, which are
stacked against the east edge with their pins facing west. The stack is
2 x 166.6 = 333.2 um tall and 20.33 um wide, so about 30 um of logic
stands beside it. The two prefix register files stand against the
cluster's east edge, one on each side of the spine, with their pins facing
east into the merge and output logic. Requests enter on the west edge and results leave on the east
edge, over the shadow SRAMs on M6. The configuration port is on the south
edge below the east strip. The coordinates of every macro and pin are in
the top floorplan document.

.. list-table:: First top outline (planned)
   :header-rows: 1

   * - axis
     - derivation
     - value
   * - width
     - 20 + 142.88 + 4 + 142.88 + 50
     - 359.76 um
   * - height
     - 176 + 8 + 176
     - 360 um
   * - outline
     - square
     - 360 x 360 um
   * - bank cluster
     - 289.76 x 360 um
     - 290 x 360 um

The first outline had no slack in either axis. Each micron of bank height
adds 2 um to the top's height, and each micron of channel width adds 4 um
to its width (two channels in each of two banks). With 42 um channels,
for example, the top would be 375.76 um wide and, kept square, 9% larger
in area. If the bank widens a little, the west strip narrows first, down
to 20 um, and the die keeps its size. The height has no such reserve, so
any growth in bank height grows the die in both axes.

The top's floorplan run with a provisional bank abstract of 143 x 176 um
(``top-floorplan-outline``) rounded the core up to whole rows of 0.27 um
and added one row on every side, for a die of 360.72 um square. The
floorplan script takes the bank's size from its abstract, so the outline
follows the bank.

.. list-table:: Top outline with the current bank (run ``top-spine-islands``)
   :header-rows: 1

   * - axis
     - derivation
     - value
   * - height
     - 176.58 + 10 + 176.58
     - 363.16 um
   * - width needed
     - 20 + 135.864 + 4 + 135.864 + 50
     - 345.73 um
   * - core
     - the larger, rounded up to 1,346 rows of 0.27 um
     - 363.42 um
   * - outline
     - square, with one row of margin all round
     - 363.96 x 363.96 um (132,467 um2, goal at most 133,000)
   * - west strip
     - the core less the cluster and the 50 um east strip
     - 37.69 um

The die is 3.96 um wider and taller than the first outline, which is 2.2%
more area, because each bank is 0.58 um taller than planned, the spine was
widened from 8 to 10 um to give the bank pins their channel (run
``top-route`` left 28,495 route violations in the 8 um spine), and the core
is rounded up to rows with one row of margin. The bank of run
``bank-crossings``, with its 11 um band, had made the die 367.74 um square.

Crossbar routes
~~~~~~~~~~~~~~~

The table gives planned Manhattan distances, with the current bank, from
the hash registers at the spine's west end (x = 38.0 um) and to the merge
registers at the west side of the east strip (x = 313.7 um), for the middle
of each bank's pin field, with 5 um from the spine's centre line to the
bank's edge. The upstream field is about 30 um wide and the downstream
field about 32 um, so their far pins add about 15 and 16 um. The south row
mirrors the north row, so ``u_bank2`` matches ``u_bank0`` and ``u_bank3``
matches ``u_bank1``.

.. list-table::
   :header-rows: 1

   * - route
     - ``u_bank0``, ``u_bank2``
     - ``u_bank1``, ``u_bank3``
   * - hash register to the upstream pins
     - 36 um
     - 176 um
   * - hash register to the downstream pins
     - 109 um
     - 249 um
   * - upstream result pins to the merge
     - 247 um
     - 108 um
   * - downstream result pins to the merge
     - 175 um
     - 35 um

The longest routes are the downstream request to ``u_bank1`` and
``u_bank3`` and the upstream result from ``u_bank0`` and ``u_bank2``, both
about 265 um to the far pin and about 275 um with detours. The write port
is loaded from the engine through a hold register, and both hops are full
cycles. Its data enter every bank below both outer columns, so the write
bus spans the whole spine, and from the middle of the spine the farthest
write pin is about 140 um away. In run ``top-place-bank-views`` the placer
put the write-port register between x = 220 and 324 um, next to the
engine. At placement the worst path into any bank port still had 398 ps of
slack and the worst path out of one 447 ps, so no crossing needs a register
of its own so far. These are estimates against the bank's views, which were
written before its clock tree.

Clocking and scan
-----------------

The slice has one clock, ``clk``, at 1.0 GHz in function and 100 MHz in
scan shift. Its pin is on the west edge at the spine's centre line. Each
bank has its own tree, built in its own run, and its timing views give the
insertion delay from its clock pin to its flops. The top's tree is built as
a structure around that figure:

.. list-table::
   :header-rows: 1

   * - level
     - cell and place
     - drives
   * - root
     - BUFx16f beside the clock port
     - the spine, 172 um east to its centre
   * - centre
     - BUFx24 in the spine's centre island, at the column gap
     - four branches: both strips' buffers (142 um each) and both bank clock buffers (71 and 69 um)
   * - strip buffers
     - BUFx16f at each strip's end of the spine
     - the strip's tree, built by the tree builder below it, gates and their subtrees included
   * - bank clock buffers
     - BUFx12f in the spine island at each bank column's clock pins
     - the clock pins of the bank above and the bank below, 5 um away

The four bank clock pins lie symmetric about the centre island, so every
bank sees the same trunk. A bank's flops are clocked at its pin's arrival
plus its insertion delay. The later of the two strips' flop means and the
banks' flops sets the target, and every earlier branch gets delay buffers
(BUFx4, about 25 ps each at SS) ahead of its buffer, until the four branches
agree within one such buffer. The SRAM clocks are hung on the free tree
where its arrival is nearest the flops' mean, never behind a gate.

The branches are balanced at SS. At FF the bank columns' flops come about
45 ps after the strips' flops, since the bank's view scales its insertion
delay from SS to FF by 0.65 and the top's strip trees scale by 0.55 (run
``top-grt-clock``). From the global route on, every cell of the tree is
held in place: a legalization that moved the trunk's buffers by 1 um had
let the router lay their nets anew round the crossbar's M6 trunks, and the
east strip's clock came 55 ps later than the west's at FF (same run). The
global route reports each branch's mean flop clock after each step; a
trunk net that the first route detours still shows there as skew. In the
committed flow's global route both strips' trunk nets detour round the
spine's M6, and the strips' flops come about 50 ps after the banks' at SS,
while all four branches agree within 5.3 ps at FF; setup and hold close at
the global route with that skew, so it is not corrected (run
``top-route-full``, estimates).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inferred in synthesis, with
their SE pin on ``scan_en``, so every gate is open in shift. At the top,
where 6,742 of the 7,447 flops sit behind 79 gates, each gate is cloned
before the tree is built until no copy drives more than 32 flops lying
together. A gate with a deep subtree of its own is clocked well before its
flops, which leaves its enable short of time (run ``top-cts-gates``). Every flop is
scan-replaced. The bank has 8 chains and the top 16, and each top chain
passes through two chains of one bank. Top chain i runs through chains
2j and 2j + 1 of bank i / 4, with j = i mod 4, so four top chains serve
each bank and all chain wiring to a bank stays at its port edge. The
top's own flops are stitched into the same 16 chains. The SRAM chip
enables are held off while ``scan_en`` is high, so shifting never writes a
macro.

Shift runs at 100 MHz (10 ns), and the scan ports have 40% of that period
outside the slice. ``scan_en`` is held by mode, 0 in function and 1 in
shift.

Power
-----

Grid
~~~~

Supply straps carry current down through vertical layers only, because
the cell rails on M1 and M2 are horizontal like M8, and a stack from a
horizontal strap lands only on the rails directly below it.

.. list-table::
   :header-rows: 1

   * - level
     - layers
   * - bank
     - M1 and M2 rails, vertical M5 straps that take vias from the rails
       and cross the SRAMs' M4 supply pins. The M5 straps are the bank's
       supply pins. The lowest row runs whole through the crossing strip,
       because its rails are all that joins the west and east halves of
       the grid (run ``bank-grid-row``). Four straps (x 18.84, 19.032,
       116.04 and 116.232 um) lie over the pin-edge keep-outs, where no
       rail feeds them, and end in the band, below y 6.23 um (run
       ``bank-pin-edge``).
   * - top
     - M1 and M2 rails in the strips and the spine islands, vertical M5 straps
       there that take the rail vias, an M5 macro grid over the shadow
       SRAMs and the register files, M8 and M9 straps over the whole die,
       and via stacks from M8 to the top's M5 straps, to the banks' M5 pins
       and to the macro grid.

M6 and M7 carry the crossbar and the results, so only the stacks pass
through them. Strap widths and pitches are set in the floorplan documents
of each level.

IR drop
~~~~~~~

A bank cell sees the drop of the top's grid at the bank's pins plus the
drop of the bank's own grid, so the 3% that the specification allows per
rail is split, 2.0% to the top and 1.0% to the bank. The top's grid
carries the whole slice's current from the bumps down to M5, while the
bank's path from its M5 straps to its rails is a few microns long, so the
top takes the larger share. We size the top's straps for about 1.5%, so
that the top keeps half a percent of its share for the estimated SRAM
powers and for the chip's real bump positions.

The drop is fed from the chip's bump array. Each rail's bumps are modelled
on a 50 um lattice, the VDD and VSS lattices offset by 25 um, and each bump
is a 16 um pad whose source points lie on the M9 straps under it. Read as
one source point per bump, the same lattice gives about 3.1% at 1.8 W/mm2
over the banks (estimated), over the top's share, so the pads are modelled
with their width.

The bank's drop, with ideal supplies at its M5 pins, is 0.567% against
its 1.0% (run ``bank-pin-edge``). The top's drop
has not been measured, because the workload that gives its activity failed
on the final netlist of the first routed top (run ``top-signoff``), so the
sum of the two shares is not known yet.

Power estimate
~~~~~~~~~~~~~~

Every table SRAM runs at full rate, since the upstream and downstream
lookups of each cycle read all slots of their buckets in all four banks. The
SRAM powers are the specification's estimates. The logic figures are our
estimates, until the workload run gives the activity for a measured figure.

.. list-table:: Power at full rate (estimated)
   :header-rows: 1

   * - item
     - count
     - each
     - total
   * - 256x128 SRAM
     - 32
     - 5 mW
     - 160 mW
   * - 2048x39 SRAM
     - 2
     - 3 mW
     - 6 mW
   * - 64x64 register file
     - 2
     - 1 mW
     - 2 mW
   * - bank logic and clock
     - 4
     - about 6 mW
     - about 24 mW
   * - top logic and clock
     - 1
     - about 8 mW
     - about 8 mW
   * - slice
     -
     -
     - about 200 mW

Over the slice's 363.96 um square (run ``top-spine-islands``) that is
about 1.5 W/mm2. A bank draws about 46 mW on 23,991 um2 (135.864 x
176.58 um), or about 1.9 W/mm2, so the density peaks over the banks. The
logic figures date from the first estimate of 20,000 cells per bank,
against the 10,124 that synthesis gives (see Size), and are likely high.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, and
every minimum delay is 0 ps. Setup uncertainty is 30 ps and hold
uncertainty 8 ps at both levels. The last column is what the level keeps
for its own side of the path in function mode, after the uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - outside
     - driver, load
     - inside
   * - top
     - ``us_req_*``, ``ds_req_*`` in, readies out
     - 400 ps
     - BUFx4_ASAP7_75t_R, 10 fF
     - 570 ps
   * - top
     - ``us_vdt_*``, ``ds_res_*`` out
     - 450 ps
     - 20 fF
     - 520 ps
   * - top
     - ``cfg_*`` both ways, ``rst_n`` in
     - 550 ps
     - BUFx4_ASAP7_75t_R, 10 fF
     - 420 ps
   * - top
     - ``scan_*``
     - 40% of the period
     - BUFx4_ASAP7_75t_R, 10 fF
     - 5,970 ps in shift
   * - bank
     - all inputs
     - 600 ps
     - BUFx4_ASAP7_75t_R, 10 fF
     - 370 ps
   * - bank
     - all outputs
     - 550 ps
     - BUFx4_ASAP7_75t_R, 10 fF
     - 420 ps

Every top output comes straight from a flop and the request inputs go
straight into U0, so those budgets hold little more than the wire to the
pin. ``rst_n``
arrives 550 ps into the cycle, which is why the ready flops take it as a
data input and no gate after the flop combines the two. The bank keeps
registers at its pins (T1 and T5), so its inside share is short and the
top gets most of each crossing (see Bank access).

Flat timing
~~~~~~~~~~~

Budgets let each level close alone, but the slice is signed off on flat
timing across both levels. The project's flat timing script reads the
top's final netlist with the netlist of every bank instance, each with the
extracted parasitics of that instance, and times both modes at the slow
and the fast corner. Setup and hold must close in all four instances. We
close the bank's own hold with a few picoseconds to spare, because flat
timing sees each instance with the clock arrival that the top gives it.

Each of its sessions, a mode at one corner, times both setup and hold, so
eight checks must pass. On the layouts of run ``checks-hold-ss`` five of
them fail. Setup at SS misses by 139.9 ps from the top into the banks on
one bit of the downstream key (``dn_req_key[36]``), whose net into the
four banks is never split because the banks' timing views put no slew
limit on their pins, and by 3.9 ps from ``u_bank2`` to the top. Hold misses by
6.3 ps at SS and 18.1 ps at FF on configuration inputs inside the top.
Every crossing into or out of a bank keeps its hold, so flat timing is
still open on setup and on the top's own hold.

Cells and layers
----------------

Vt mix
~~~~~~

LVT is the primary flavour and gives the flops and the clock buffers. RVT
stands beside it for paths with slack, and SLVT is used only where a path
needs it. SLVT must stay at or below 25% of the cells at each level,
counted separately for the bank and for the top. The paths that need it
most are the SRAM read to T3 and the correction and compare stage, which
lie in the bank, so the bank's share is the one to watch.

The bank's synthesis gives 29.1% SLVT, and power recovery after timing
repair in placement brings it to 18.7% (run ``bank-synth``). The routed
levels are at 17.68% for the bank (run ``bank-signoff``) and 12.54% for the
top after the ECO's 5,560 Vt swaps (``make targets`` in run
``top-signoff``).

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
   * - bank
     - M1 to M5
     - M1, M2 rails and M5 straps
   * - top, outside the banks
     - M1 to M7
     - M1, M2 rails, M5 straps and macro grid, stacks through M6 and M7
   * - top, over the banks
     - M6 and M7 only
     - M8 and M9 straps, stacks down to the banks' M5 pins

The crossbar uses M6 along the spine and M7 and M5 for the drops to the
banks' pins. M8 and M9 carry only power.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - what we do
   * - Slot count. ``SLOTS`` is planned at 4 and may be 3 to 5. With 5
       each replica has five SRAMs, the shadow needs a third 2048x39, the
       bank needs a new floorplan and the slot fields grow to 3 bits.
     - The RTL is written for ``SLOTS`` with ``SLOT_W`` = clog2(``SLOTS``).
       A size of 5 is planned, with its own floorplan, only if the first
       cell count calls for it. Synthesis gives 67,471 cells against the
       96,000 planned (see Size), but five slots would need 45 macros
       against the 36 that the specification sets, so 4 stays.
   * - Congestion at the SRAM pin edges. Four SRAMs of 267 pins face each
       channel, and the capture flops and syndrome trees crowd the same
       place, while the SLVT cap limits how much faster the logic can be
       made.
     - The channels are read in every bank run. They can widen by about
       4.4 um each before the top grows, at the cost of the west strip
       (see Channel width).
   * - Bank utilization. The SRAM stack and the band set the bank's
       height, and the aspect limit its width, so the utilization can
       fall below the 56% aim.
     - The read halves that ``wr_swap`` exchanged made nearly half of the
       band's crossings and held it at 11 um (53.8%). Each replica now
       answers on its own bus and the merge undoes the swap, so the band
       is back at 8 um, the placed bank at 55.7% (run
       ``bank-band-pins``) and the routed bank at 56.3% (run
       ``bank-port-delay``).
   * - Bank height. The die is twice the bank's height plus the spine.
     - Any growth in height grows the die. With the current bank the die
       is 363.96 um square (run ``top-spine-islands``), 3.96 um over the
       first outline.
   * - Typical-only SRAM views. The macros' views exist only at the
       typical corner.
     - Their cell delays get a 10% derate in both directions, and every
       figure that rests on them is an estimate.
   * - A crossing that does not fit one cycle.
     - T3 and T4 merge inside the bank and a register goes on the
       crossbar, as described under Bank access. By the first estimates
       the merged stage is about 60 ps over, while T4 and T5 together
       (about 450 ps plus the slot select) would fit. No register has
       been added. At the top's placement every crossing had at least
       398 ps of slack (run ``top-place-bank-views``), and flat timing of
       the first routed top missed by 479.8 ps on the write port into
       ``u_bank0`` (run ``top-signoff``), on a layout that the present
       floorplan replaces. The routed crossings of the present floorplan
       decide.
