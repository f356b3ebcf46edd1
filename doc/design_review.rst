Anole-LWAFTR design review
==========================

The plan was reviewed before design work, against the statement of work,
by working concrete cases through it. Each finding below has the case that
failed, its severity, the fix that is now in the specification and the
interface document, and the test or run that covers it. Findings DR-1 to
DR-12 come from the first review and R2-1 to R2-4 from a second review of
the fixed plan. R3-1 comes from the review of the read-half change, which
is described at the end, and its fix is a check in the RTL.

The last column names the testbench run (``+test=NAME``, described in the
verification plan), the message model of the update protocol models (run
by ``make model``) or the flow run that exercises the case. A row marked
open names the check that covers it, which has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Gate-level simulation and silicon start the SRAMs at all ones or at
       random. The all-ones word is a valid codeword that decodes as live,
       so every bucket is full and the first add fails. From random
       contents almost every miss gives table error.
     - serious
     - After reset each bank clears its SRAMs (256 cycles) and the engine
       clears the shadow (2,048 cycles). The readies stay low until both
       have ended.
     - ``reset``
   * - DR-2
     - Key K is live in bank 0. An add of K marks it 01 and writes a new
       entry 10 in bank 2. A second add of K in the same batch looks up
       with view 11, finds the old entry in bank 0 and writes a third
       entry. The commit then publishes two entries for K.
     - serious
     - The engine looks keys up in the staged table (view 10). An entry in
       state 10 is rewritten in place or cleared to 00, and only 11
       entries become 01, so a key has at most one entry per view.
     - ``cuckoo``, message model
   * - DR-3
     - ``rst_n`` arrives 550 ps into the cycle and a ready must leave by
       570 ps, so a ready gated by ``rst_n`` falls an edge late. A request
       is accepted on the edge that resets U0, the banks reset one cycle
       later, and a verdict appears after the reset for a request from
       before it.
     - serious
     - The ready flops take ``rst_n`` directly, and the core and all four
       banks take one registered copy in the same cycle. Every beat in
       flight is dropped, and the interface document says so.
     - ``reset``
   * - DR-4
     - An added entry (10) has a double error in its upstream copy. The
       settle read takes key and state from the upstream replica only, so
       the slot cannot be rebuilt, the view never returns to 01 and every
       later change waits forever.
     - serious
     - A READ takes each half from a chosen replica (``wr_swap``), so a
       lost half is read again from the other copy. If both copies are
       lost the slot is written 00 and counted, so the settle always
       ends. A raw write to one replica (``wr_replica``) plants the error.
     - ``ecc``, message model
   * - DR-5
     - A rule with a = 6 and k = 6 maps port 53 to PSID 3. Downstream
       packets to port 53 reach that subscriber and its upstream packets
       from port 53 are forwarded, though RFC 7597, section 5.1, excludes
       these ports.
     - serious
     - When a > 0 and the first a bits of the port are zero, the request
       is a map miss.
     - ``lookup``
   * - DR-6
     - Rule 3 changes from k = 6 to k = 7 and its bindings are re-keyed in
       one batch. Written before the commit, the new rule maps to keys
       still in state 10. Written after it, the old rule maps to keys
       already 01. Either way the pool answers no binding for a while.
     - serious
     - Rules are held as a current and a staged set, chosen by the view
       stamped at U0, published by the commit and copied at the end of
       the settle.
     - ``commit``, pipeline model
   * - DR-7
     - M8 is horizontal like the M1 and M2 rails, so a stack from an M8
       strap lands only on the rails directly under it. Most rails in the
       top's strips get no supply and the grid check fails.
     - serious
     - Vertical M5 straps in the top's logic areas take the rail vias,
       with stacks from M8 down to M5. The bank uses vertical M5 straps in
       the same way.
     - the sign-off grid check, which finds each level's grid in one piece
       (runs ``bank-pin-edge`` and ``top-signoff``)
   * - DR-8
     - A LOOKUP runs only downstream but dropped both readies, so an add
       without moves cost four upstream slots for two writes.
     - minor
     - A LOOKUP drops only ``ds_req_ready``. Every table operation counts
       against the pacing and the slot cost.
     - ``workload``, with the slot-cost goal of the top's sign-off
   * - DR-9
     - A three-move breadth-first search without visited marks needs
       about 30,000 shadow reads, and a queue of the depth-two buckets
       takes about 11,500 bits of flops.
     - minor
     - The search is bounded to three moves and deepens one move at a
       time, depth first, with the path as its only marks, so it needs no
       queue. The update engine document derives its worst case (about
       55,000 cycles) and the verification plan the model's load factor.
     - ``cuckoo``, which prints the model's load factor and longest add
   * - DR-10
     - With ``SLOTS`` = 5 the 2-bit slot fields cannot address slot 4,
       banks 0 and 1 need 2,560 shadow words in one 2,048-word SRAM, and
       the bank's aspect grows to 1.82.
     - minor
     - Slot fields are clog2(``SLOTS``) bits wide and the shadow is one
       flat array. ``SLOTS`` = 5 is planned, with its own floorplan, only
       if the first cell count calls for it.
     - none while ``SLOTS`` = 4, which is the only size built
   * - DR-11
     - The cluster is 360 um tall and the top 359.8 um wide, so the bank
       sets the die in both axes. Channels of 42 um would make the top a
       375.8 um square, 9% more area.
     - minor
     - The specification states the sensitivity. The channel width comes
       from a placed trial of the bank before the top's outline is fixed.
       The placed top showed that the east strip needs its planned 50 um,
       so the west strip takes up any change of width instead.
     - placed trials of the bank in runs ``bank-crossings`` and
       ``bank-band-pins``, which set the band and the channels, and the
       top's runs ``top-floorplan-outline``, ``top-place-west-strip`` and
       ``top-place-bank-views``
   * - DR-12
     - At 1.8 W/mm2 over the banks, a 50 um bump lattice read as one
       source point per bump gives about 3.1% drop, over the top's share
       of 2.0%.
     - minor
     - Each bump is modelled as a 16 um pad whose source points lie on the
       M9 straps under it, and the top's straps are sized for about 1.5%.
     - open: the top's IR check, not measured yet because the workload
       failed on the final netlist (run ``top-signoff``). The bank's share
       is met with 0.567% (run ``bank-pin-edge``, signed off).
   * - R2-1
     - A slot with an uncorrectable error in its interface ID but an
       intact key could still hit, and return a corrupt B4 address
       downstream or a false spoofed verdict upstream.
     - serious
     - A slot with an uncorrectable error never hits, whatever field is
       damaged. A lookup without a hit then gives table error upstream.
     - ``ecc``, and ``sweep`` for single errors at every bit of every
       slot position
   * - R2-2
     - The engine's LOOKUP reads the downstream replica. If the key's slot
       is uncorrectable there, an add takes the key as absent and writes a
       second entry, and a delete answers not found while the key stays
       live.
     - serious
     - With no hit and an uncorrectable candidate, an add or delete is
       refused with status damaged and changes nothing.
     - ``ecc``, message model
   * - R2-3
     - A replace of a live key marks the old slot 01 before it looks for a
       place. If the table is full the command fails, but the old binding
       stays 01 and is deleted at the next commit.
     - serious
     - The complete placement is searched first, with the old slot
       excluded. With table full the old entry stays live and nothing
       changes.
     - ``cuckoo``, message model
   * - R2-4
     - A reset of one cycle lowers the readies for one cycle only. The
       engine's clear-done flag is still set from before, so the readies
       rise again while the tables are being cleared.
     - serious
     - The ready flops take ``rst_n``, its registered copy and the
       clear-done flag, so they stay low until the clear has ended.
     - ``reset``
   * - R3-1
     - No case fails with the design as it is. The merge undoes
       ``wr_swap`` with the T0 hold register, not with the operation in
       flight, so the halves of a READ come out right only while table
       operations start at least 11 cycles apart. The pacer gives 32, but
       nothing would show a later change of the pacing that breaks this.
     - minor
     - An assertion in the merge, outside synthesis, requires the held
       swap to stay unchanged from a READ's T0 to its T6.
     - ``make owncheck-pacing``, which fires the assertion with two READs
       10 cycles apart and passes at 11 and 32, and every bench run, in
       which it stays silent (run ``logic-read-swap``)

Changes after the review
------------------------

One change has been made since the reviews of the plan. The bank's first
placed trials found about 146 result bits crossing between the two replicas
in the south band, because the first interface draft carried the key half
of a table read on the upstream bus and the interface ID half on the
downstream bus, whichever replica gave them. Each replica now answers on
its own bus, as the plan words it, and the top's merge picks the halves by
the held ``wr_swap``. The ``ecc`` run covers the swapped re-reads of the
settle, and run ``bank-band-pins`` the placement that followed.

The change was then reviewed on its own, cycle by cycle through the RTL,
against the statement of work and the specification. The cases were plain
and swapped reads, one or both halves uncorrectable, back-to-back reads, a
read beside lookups in both directions, reads to different banks, ``err``
on each bus, a one-cycle reset and a commit or settle in the middle of a
read, scan, and the six-cycle access. None of them failed, and the one
finding is R3-1 above.
