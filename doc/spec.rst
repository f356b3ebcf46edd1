Anole-LWAFTR specification
==========================

Anole-LWAFTR is the lightweight 4over6 softwire lookup slice of the carrier
border ASIC. It holds 4,096 softwire bindings and answers one upstream and
one downstream lookup every cycle at 1.0 GHz in ASAP7. What the ports show
is in the interface document. This document describes how the slice is
built.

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
       of the engine's results
   * - ``lwaftr_prefix``
     - T7 and T8: the two prefix register files, B4 address, spoof compare,
       output registers
   * - ``lwaftr_engine``
     - configuration packets, responses, shadow, cuckoo search, commit and
       settle, status counters, the table operations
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
     - a READ at T6: the key half from the upstream result bus
   * - ``rd_iid_half``, ``rd_iid_err``
     - 72, 1
     - the interface ID half from the downstream result bus

A LOOKUP result never reaches the downstream outputs, and a READ result
reaches neither output.

Shadow
------

The shadow holds one 39-bit word for each of the 4,096 slots, a (39,32)
Hsiao code whose data columns are the first 32 weight-3 values of 7 bits
in increasing order. Data bits 7:0, 15:8 and 23:16 are the entry's bucket
in the three other banks in increasing bank order, bits 25:24 the slot's
state, and bits 31:26 zero. The slot of bank b, bucket u and slot s is
shadow word ``b * 1024 + u * 4 + s``. Words 0 to 2047 (banks 0 and 1) are
in the first 2048x39 SRAM and words 2048 to 4095 in the second.
