Anole-LWAFTR verification plan
==============================

The slice is verified at its top level by one self-checking testbench,
``lwaftr_tb``, which instantiates ``lwaftr_top`` once as ``dut`` with the
kit macros' simulation models. The bench is written from the interface
document and the specification alone, and it takes nothing from the RTL
but the H3 rows of ``lwaftr_h3_pkg``. It reads no file, writes no file and does not look inside the design, so the
same bench runs on the RTL, on the netlists and on mutants.

Reference model
---------------

The model is the package ``lwaftr_ref_pkg``. It has its own (128,120) and
(39,32) Hsiao codes, the H3 hash, the port-set map with current and staged
rules, and the engine's behaviour for every command. It keeps the table as
the SRAMs would hold it, one 128-bit word per slot of each replica, so a
planted ECC error or a raw write is modelled exactly as stored. Beside the
words it keeps the engine's own records, the shadow words, which decide
where a new entry goes and which moves the search finds. A lookup answer is
computed by decoding the key's 16 candidate words of the replica that the
direction reads, with the view and rules that the request was stamped
with.

The model applies each command when its last beat is accepted, and keeps
every change that a lookup can see (a word, a prefix, a view switch) with
the edge of that beat and the edge that takes the command's response. A
request accepted up to the last beat must see the state before the change,
and one accepted after the edge that takes the response must see the state
after it. In between, the bench accepts the answer of any state in command
order. This covers the window that the interface document leaves free, and
also the cycles in which a loaded response waits to be taken. The one
exception is a commit's view switch. Once any request has been answered
from the new generation, no request accepted later, in either direction,
may be answered from the old one, and two requests accepted at the same
edge must agree.

The path of a cuckoo move is not fixed by the interface. The model takes
the shortest path and, among paths of equal length, the first in bank and
slot order, as the update engine document describes. When the design
reports another slot for the new entry, the bench takes the slot from the
response and reads the moved entries back with binding reads, checking
each one against its key and data.

What is checked
---------------

Every output is checked at every edge after the first reset:

* ``us_vdt_valid`` and ``ds_res_valid`` are high exactly in the cycle after
  the eleventh edge that follows each accepted request, in order, and low
  otherwise.
* Tags, verdict codes, ``ds_res_hit`` and ``ds_res_b4`` (zero without a
  hit) match the model.
* Outside reset and the clear, ``ds_req_ready`` is low for single cycles at
  least 32 cycles apart, only while a command is in progress and never
  while a response has waited more than 8 cycles. ``us_req_ready`` is low
  only together with ``ds_req_ready``. The number of low cycles of
  ``ds_req_ready`` must equal the table operation counter of every status
  read.
* After the first edge that samples ``rst_n`` low, all three readies are
  low and stay low for at least 2,048 cycles after the reset ends, and
  rise within 64 cycles of that.
* Response packets match the model beat by beat, including the last flag,
  and a beat that waits on ``cfg_out_ready`` does not change.

A request accepted eleven edges before the reset edge has its answer loaded
at that edge. The bench accepts that answer or its absence, and checks its
tag if it appears. Every later answer of a request accepted up to the
reset edge is an error. A response beat that is on ``cfg_out`` at the
reset edge may still be taken at the next edge, and is then checked
against the model. Any later beat of a response from before the reset is
an error.

Runs
----

Each run is one plusargs entry of the bench. ``rst_n`` is low from time
zero, so no output is judged before reset has acted, even in a simulation
that starts from all ones. Every run begins with three cycles of reset and
the clear.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does
     - covers
   * - ``+test=lookup``
     - Rules with a = 6 and k = 6, a = 4 and k = 8, a + k = 18, k = 0, a
       /32 with a = 8, an invalid rule and a /16 rule behind a /24 one,
       bindings under each, then traffic with forward, spoofed and
       no-binding answers both ways.
       Probes of port 0x1234 (PSID 0x23), port 53 and 0x03FF (system ports,
       while the key of PSID 3 is bound), an address without a rule and the
       full-address rule. Binding reads, a prefix rewritten under traffic,
       a binding re-pointed to a new prefix and a replace, each across a
       commit. At the end every rule slot is written with its own offset
       and length, so that every PSID shift from 0 to 15 occurs, and
       probed through two bindings.
     - DR-5, port-set map, verdicts, prefix write ordering
   * - ``+test=cuckoo``
     - Model figures first. Three clusters of 16 keys, made from the H3
       rows so that their four buckets are full, chained by bridge keys to
       one empty bucket. Adds then need one, two and three moves under
       traffic on every clustered key, and two more adds find no path
       (a new key, and a replace of a live key, which must stay live after
       the commit). Then a replace with a place, deletes of a live (11)
       and of an added (10) entry, a second delete, two adds of one key in
       a batch and binding reads of every state.
     - DR-2, R2-3, moves, table full
   * - ``+test=commit``
     - Twelve port-set bindings under a rule with a = 4 and k = 6. One batch
       changes the rule to k = 7 and re-keys every binding into two, with
       other adds, deletes and replaces. Both request ports are valid in
       every cycle through four commits, an empty one and one that changes
       only a rule. Every port of the re-keyed rule must be forwarded in
       both generations.
     - DR-6, generation switch
   * - ``+test=ecc``
     - Double errors planted by raw write in the key, state, prefix index,
       interface ID and check bits of each replica in turn, with probes
       both ways and a binding read past the damaged upstream half, then
       restored. The same with a second copy of the entry in a higher bank,
       which must answer. Single errors left in place. A damaged
       downstream copy refuses add and delete (status damaged). A damaged
       free candidate slot refuses an add downstream and gives table error
       upstream. A live key with both copies damaged. A settle with one
       copy damaged in either replica, and one with both (slot lost and
       counted).
     - R2-1, R2-2, DR-4
   * - ``+test=sweep``
     - A single error at every bit of every slot position. For each bank
       and slot, an entry in state 11 is raw-written to both replicas at
       its key's bucket, once for each of the 128 word bits with that bit
       inverted, while only its key is requested in both directions. The
       inverted staged bit is also followed by a binding read, because an
       uncorrected 01 entry still hits in the current view. The slot is
       then written zero. The run makes 2,064 raw writes in about 69,000
       cycles.
     - correction in all 32 slot correctors
   * - ``+test=shadow_ecc``
     - Stuck cells in the shadow SRAMs, named by ``fakeram7_2048x39_stuck``
       plusargs that the SRAM model and the bench both read. Each address
       holds a word in both lanes. The six cells give a single error in a
       data bit (bits 24 and 18) and in a check bit (bits 33 and 36) of a
       free slot, two bits stuck at 1 in a free slot, and two bits stuck
       at 0 that an added entry sets. For each damaged slot the candidates
       ahead of it in search order are filled, and then a key is added
       whose first free candidate it is. A slot with a single error must
       take the entry and one with an uncorrectable word must be passed
       over. After the commit, an entry whose shadow word is uncorrectable
       is still added (not seen in the current view), is not moved by a
       later add that needs a path through its bucket, and is cleared by
       a delete.
     - shadow correction, uncorrectable shadow word
   * - ``+test=config``
     - Responses held back for 700 and 300 cycles with commands queued,
       random ``cfg_out_ready`` and gaps in ``cfg_in_valid``. Unknown
       opcodes, short and long packets of each command (up to six beats),
       a rule with L > 32, raw writes with slot 4 and 7 or no replica,
       aimed at a live slot, and unused header bits set. At the end every
       rule slot is written with a full 16-bit PSID (k = 16) and probed
       through its binding.
       These prefixes have their upper 16 bits inverted from those of the
       lookup run's sweep, so every one of those bits is seen at both
       values in each rule slot of the current set.
     - ordering of responses, malformed and bad arguments
   * - ``+test=reset``
     - A one-cycle reset with responses held back and all valids high, a
       five-cycle reset in the middle of a settle and a two-cycle reset
       during the clear. Before the first, two live entries are written
       behind the engine (one of them the all-ones word). After each clear
       the request held across the reset is answered as a map miss, a
       status read gives zero counters, and the entries written before are
       gone.
     - DR-1, DR-3, R2-4
   * - ``+test=workload``
     - 1,024 keys under four /24 rules with a = 6 and k = 6. Both request
       ports are valid every cycle, mostly with bound keys (3% spoofed, 8%
       random), and the configuration port adds, replaces and deletes
       without pause with a commit every 64 changes. Status reads at both
       ends of a window of at least 16,384 cycles give the figures below.
       This run also gives the activity for power.
     - throughput, DR-8

Review findings and protocol cases
----------------------------------

The design review's findings that the bench can see, and the test cases of
the update protocol models, are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - case
     - run
     - how
   * - DR-1
     - reset
     - Live entries written behind the engine (one of them the all-ones
       word) are gone after the clear, and every run starts from a clear.
   * - DR-2
     - cuckoo
     - A live key is replaced and then added again in the same batch. The
       second add answers the new entry's slot with no moves, and after the
       commit the key has only the last data. A new key added twice in a
       batch behaves the same.
   * - DR-3, R2-4
     - reset
     - Readies low from the first edge that samples reset until the clear
       ends, for resets of one, two and five cycles. Nothing accepted up to
       the reset edge is answered later than that edge, apart from a
       response beat taken at the next edge.
   * - DR-4, M7
     - ecc
     - An added entry with one damaged copy (either replica) is live and
       correct after the commit, and no slot is counted lost.
   * - DR-5
     - lookup
     - Port 53 and port 0x03FF under a = 6, k = 6 are map misses, though
       the key of PSID 3 is bound.
   * - DR-6, M10
     - commit
     - The rule and its re-keyed bindings change in one batch, and every
       request of the rule's ports is forwarded through the commit.
   * - DR-8
     - all
     - ``us_req_ready`` is never low without ``ds_req_ready``, so a LOOKUP
       costs no upstream slot.
   * - R2-1
     - ecc
     - A double error in the interface ID or check bits alone, with key
       and state intact, never hits.
   * - R2-2, M3
     - ecc
     - Add and delete past a damaged downstream copy answer damaged. A
       second add of a staged key whose downstream copy is damaged is
       refused, and the commit publishes the first add's data.
   * - R2-3, M2
     - cuckoo
     - A replace that finds no place answers table full, and the key stays
       live with its old data after the commit. A path that starts at the
       key's own slot cannot be built with four banks, because the slot
       that the moved entry would enter is itself a candidate, so M2 is
       run as this case.
   * - M1
     - cuckoo
     - The first victim of a two-move path is lost in both replicas. The
       add answers damaged, the second victim is still in its slot, and
       deleting it answers ok and then not found.
   * - M4, M5
     - commit
     - A commit right behind an add, and a batch with an add and a replace,
       with only those keys requested in every cycle.
   * - M6
     - ecc
     - A replace whose new entry is lost in both replicas at the settle.
       The key is absent afterwards and the lost-slot counter counts it.
   * - M8
     - cuckoo
     - Only the keys that move are requested during the three-move add.
   * - M9
     - cuckoo
     - A key deleted in the batch keeps its slot, so an add into the full
       cluster answers table full until the commit and succeeds after it.
   * - R3-1
     - all
     - The merge's assertion on the held read swap stays silent in every
       run. The engine waits for a READ's answer before its next
       operation, so no run can reach it, and its failing case is the
       pacing test below.

Figures
-------

The workload run prints the accepted requests of each port and the table
operations per 1,000 cycles over its window (``us_lookups_per_kcycle``,
``ds_lookups_per_kcycle`` and ``table_ops_per_kcycle``).

The cuckoo run prints figures of the model alone. It fills an empty table
with random keys until the first add finds no place, with the search of at
most three moves. The load reached is ``model_load_factor_pct``, the
longest add is ``model_add_cycles_max`` and the most moves of one add is
``model_add_moves_max``. We count an add's time as 32 cycles per table
operation (the LOOKUP, a READ and a WRITE per move, the final WRITE and the
01 mark of a replace) plus the search, at the engine's step costs of 13
cycles to expand a node, 6 to descend and 1 to decide. The model fills the
table to 100% before the first table full, and its longest add is 23,510
cycles. A table full answer costs the whole search, up to about
55,000 cycles, which is why the cuckoo run is the longest.

Running the bench
-----------------

The sign-off bench check builds the bench with Verilator and runs each
entry of ``plusargs`` in ``designs/lwaftr_top.json``. By hand, from the
project's root::

   verilator --binary --timing -Wno-fatal --top-module lwaftr_tb -Irtl \
       rtl/lwaftr_pkg.sv rtl/lwaftr_h3_pkg.sv $(ls rtl/*.sv | grep -v _pkg.sv) \
       tb/macros/*.v tb/lwaftr_ref_pkg.sv tb/lwaftr_tb.sv
   obj_dir/Vlwaftr_tb +test=cuckoo +period_ns=1

A run prints ``BENCH PASS`` or ``BENCH FAIL`` last, with a line per error
that gives the edge, the tag and the expected answer. ``+verbose`` adds a
line per command and per response, ``+seed=N`` changes the traffic,
``+errors=N`` sets how many errors end a run (20) and ``+cycles=N`` the
watchdog (60,000 cycles, 160,000 for the cuckoo and sweep runs). Each run
also prints how many answers of each kind it checked and how many requests
were answered from only the old or only the new generation around a
commit, so that a run that checks nothing shows.

Metal spacing of the layouts
----------------------------

The kit's rules set 18 nm between any two edges of M1, of M2 and of M3.
The sign-off command's deck reports those gaps only where neither edge is
36 nm long or less, so a gap at a wire's line end (18 nm) or at the short
side of a via's landing pad passes it, and on a die of more than 36
windows of 10 um it reads a fifth of the windows. ``make spacing`` runs
``scripts/check_spacing.py`` on both levels' GDS: every gap under 18 nm on
M1, M2 and M3, flat over the whole die, notches inside one polygon
included, with each place in ``build/spacing/``. It does not replace any
other rule of the deck, and it reads no other layer.

The top's flow runs the same check on the GDS of its timing ECO
(``eco.gds``), and its spacing fix (``flow/top/fix.tcl``) removes the
supply via stack from an M2 rail to an M5 strap wherever a gap touches
that stack's M3 pad. A gap with no supply pad at it is left for the
check of the final GDS to fail on.

Four-state check after reset
----------------------------

``make xcheck`` runs a short Icarus bench (``tests/xcheck``) on the RTL
with every register and memory unknown at the start. Inputs are known from
time zero and reset is held for four edges. From the second reset edge it
checks, one signal at a time, that no control output (the three readies,
``us_vdt_valid``, ``ds_res_valid``, ``cfg_out_valid``, ``cfg_out_last``) is
X or Z, and that the data outputs are known whenever their valid is high.
After the clear it sends a rule, a prefix, a binding, a commit, a read and
a status read under full request traffic, over 8,000 cycles, and prints
``XCHECK PASS``. It failed as it should on a copy of the RTL without the
reset of ``cfg_out_valid``. It runs outside CI.

Held read swap
--------------

The merge undoes a READ's swap with ``wr_swap`` from the ingress's T0 hold
register, which the next table operation reloads. An assertion in
``lwaftr_merge``, outside synthesis, checks at each READ's T6 that the swap
has not changed since the READ's T0. The engine requests its next
operation only after a READ has answered, so no bench run can reach the
assertion through the pacing alone.

``make owncheck-pacing`` therefore builds a small Verilator bench
(``tests/pacing``) of the ingress and the merge alone, which stands in for
the engine and starts two READs with opposite swaps ``+gap=N`` cycles
apart. Each READ answers 11 cycles after its start. With the pacer's 32
cycles and with 11, the shortest safe spacing, both READs answer and no
error is printed. With 10 the second start reloads the swap in the first
READ's T6, and the run stops on the assertion::

   %Error: lwaftr_merge.sv:203: Assertion failed in lwaftr_pacing_tb.u_merge:
   held read swap changed between T0 and T6 of a READ

The target requires both clean runs and this failure. It runs outside CI,
with the other checks on bad inputs. Run ``logic-read-swap`` records these
results and a trial of the whole bench with the engine's spacing cut to 8
cycles, in which the assertion stayed silent.

Scan shift simulation
---------------------

``make scan-flush`` shifts a pattern through every scan chain of the gate
netlists in Icarus (``scripts/scan_flush.py``). By default it reads
``build/bank/final.v`` for ``lwaftr_bank`` and ``build/top/final.v`` for
``lwaftr_top``. The top run links the bank netlist for all four bank
instances, so each top chain is followed through the bank chains that it
passes. ``SCAN_BANK_NETLIST`` and ``SCAN_TOP_NETLIST`` select other
netlists, and each run leaves its files in ``build/scan/bank`` or
``build/scan/top``. The check is one of those that ``make signoff`` runs
after the command, so it runs outside CI.

The chains are found from the netlist alone. The script flattens it, takes
each cell's function from the kit's Liberty (TT views) and traces the
``SI`` pin of every scan flop back through buffers and inverters to the
flop or ``scan_in`` bit that drives it. Chain N is then walked from
``scan_in[N]`` and must end at ``scan_out[N]``. The check fails before any
simulation on any of these:

* a flop without scan, with an asynchronous clear or preset, or a latch
* a flop or clock gate whose ``SE`` does not come from ``scan_en``
  without inversion
* a scan input driven by anything but a scan flop or a ``scan_in`` bit,
  or a source that feeds two scan inputs
* a scan flop that is on no chain or is reached twice
* a net with more than one driver
* a bank chain that is not left at the ``scan_out`` bit of the same
  instance and index at which it was entered

The simulation uses cell models written from the Liberty functions. The
clock gate follows the kit's Verilog view instead, because its Liberty
state table is incomplete. The testbench holds ``scan_en`` high and every
other input at zero and clocks at 10 ns (the 100 MHz shift clock), with
every register unknown at the start. Each ``scan_in`` bit gets its own
stream: 32 cycles of 0011, a field of eight more cycles than there are
chains that is zero except for a one at cycle 4 + N, 32 more cycles of
0011, and then zeros until the longest chain has been flushed. The one
falls at a different cycle on every chain, so two crossed chains show.

A chain passes when ``scan_out[N]`` stays unknown for as many cycles as
the chain has flops and then repeats its input exactly, delayed by that
many cycles (inverted if the chain inverts an odd number of times). A
known value earlier means a shorter path than the netlist's chain, and
an X or a wrong bit later fails the chain. The script prints a table of
the chains (flops, measured length, polarity and the bank ports crossed)
and ends with ``SCAN FLUSH PASS`` or ``SCAN FLUSH FAIL`` and one line per
error. A missing file, a cell without Liberty, an Icarus error or an
Icarus step that runs past 600 s also fails the check.

Not covered
-----------

The bench does not check the bank partition's ports, which are tested
where the bank stands. The bank's own 256-cycle clear is only seen through
the slice's readies. The exact path of a move is accepted as the design
reports it, once the bench has read every moved entry back. Scan is checked
by the shift simulation above, not by the bench.

Coverage
--------

``signoff run signoff/lwaftr_top.toml --only coverage`` at commit 6877651,
over the nine runs, reaches 99.5% of the RTL's lines (1,041 of 1,046) and
99.6% of its branches (465 of 467), against 90% for each at RTL freeze.
The merge's assertion block added ten lines and five branches since commit
f7cd672, and all of them are reached.
Ten points in constant functions, or in code that constants switch off,
are not counted. Two points are not reached.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - point
     - reason
   * - ``lwaftr_engine``, the ``default`` item of the command state case
     - The engine only loads named states, so the item covers the 14
       unused codes of the 5-bit state register and is never reached.
   * - ``lwaftr_search``, the branch for a descend read that answers
       uncorrectable
     - A child is selected only if its expand read answered clean, and the
       descend read fetches the same word again. The stuck cells of the
       shadow_ecc run read the same both times, so only an error that
       appears between the two reads would reach the branch (see mutant 7
       below).

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. The bench must catch 26 and 14 of them, and every run must
pass with no mutant on. The figures below are from ``signoff run
signoff/lwaftr_top.toml --only mutants -j 4`` with the nine runs above.
A run at commit 6877651 (``-j 3``) also caught 28 of 30 and 19 of 20, with
the same three survivors, and there four of the control mutants were proved
equivalent and one was set aside by the rule for changes seen only at a
RAM's pins or in scan mode.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent
     - survived
     - required
     - result
   * - all modules
     - 28 of 30
     - 1
     - 2
     - 26
     - pass
   * - control logic
     - 19 of 20
     - 5
     - 1
     - 14
     - pass

The sweep run catches two mutants in the slot correctors that the random
single errors of the ecc run had missed: a corrector of bank 2 with a wrong
column for one bit, and one of bank 0 that never corrects one bit. Each of
them changes exactly one bit position of one slot in one replica. The
shadow_ecc run catches three mutants in the shadow's correction that no
port input could reach before: a syndrome bit, a check-mask bit and the
uncorrectable flag of lane 0.

The remaining survivors are listed below with the reason that no run
catches them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - change
     - why no run shows it
   * - 7
     - ``lwaftr_search``, the descend wait's test of the child's answer
       (``rsp_valid[select_child[3]]``) with one constant bit inverted
     - The branch differs only when the descend read of a word answers
       uncorrectable after its expand read answered clean. A stuck cell
       reads the same both times, and a transient error at that cycle
       would follow the RTL's timing rather than the specification.
   * - 18
     - ``lwaftr_sram_2048x39``, the chip enable of lane 1 held on
     - The macro then also reads while idle, and such a read is never
       captured. The specification does not state that an idle SRAM is
       disabled, and the model cannot tell an idle read from a wanted one.
   * - 112 (control)
     - ``lwaftr_bank``, bank 0 taking upstream requests during its own
       clear
     - The top holds every ready low until the shadow clear ends, 2,048
       cycles after reset, and drops what was in flight at the reset edge,
       so no request reaches a bank during its 256-cycle clear.

Own checks on bad inputs
------------------------

Each of the project's own checks has been run once on a real input, where
it passed, and on damaged copies of that input, where it failed with the
error that the damage should give. ``make owncheck-bad``
(``tests/owncheck.mk``) repeats this in about a minute. It writes the
damaged copies with ``tests/owncheck/damage.tcl`` and requires both the
exit status and the expected error line, so a check that fails for another
reason (a crash, a missing tool) does not count as a good result.

The bank inputs are the netlist and database of the global route of run
``bank-grt`` at commit f7cd672 (``build/bank/grt.odb``, with the netlist
written from it by ``write_verilog``). They hold 13,008 cells and macros
and 2,275 scan flops in eight chains. The top inputs are the netlist and
database written by the top's placement at the same commit
(``build/top/placed.v`` and ``placed.odb``), because no final netlist or
database exists yet at either level. ``OWNCHECK_BANK_ODB``,
``OWNCHECK_TOP_ODB`` and ``OWNCHECK_TOP_NETLIST`` select other inputs.
Neither level has had a sign-off run with the ``ir`` check, so the IR
reports are written by the damage script and hold only the fields that
``scripts/ir_sum.py`` reads. Their item text (``drop/VDD`` with
``1.6 % (at most 5), 11.2 mV``) is the layout that the script parses, and
it is not yet confirmed against a real report. A report in another layout
fails the check.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - check
     - input that passed
     - damaged input
     - result seen
   * - ``scan_flush.py``
     - bank netlist, eight chains of 284 or 285 flops, ``SCAN FLUSH PASS``
     - ``SI`` of ``clear_bucket[1]`` moved to the ``SI`` net of
       ``clear_bucket[0]``
     - fail before simulation: ``clear_bucket[1]`` feeds 2 scan inputs,
       chain 4 stops after 41 flops and 243 flops are on no chain
   * - ``scan_flush.py``
     - same
     - ``SI`` nets of ``clear_bucket[0]`` and ``up_res_valid`` swapped
     - fail before simulation: 10 scan flops are on no chain (they form a
       loop)
   * - ``scan_flush.py``
     - same
     - ``CLK`` of ``clear_bucket[0]`` left open
     - fail in simulation: ``scan_out[4]`` is x at cycle 284, after the
       flush
   * - ``check_targets.py``
     - top and bank netlists, 6 stages on every request and result bus of
       all four banks, ``ACCESS CHECK PASS``
     - the output buffer of ``up_res_hit`` fed from the D net of its
       register
     - fail: 5 to 6 stages to ``up_res_*`` from ``up_req`` and ``wr`` in
       every bank (8 items)
   * - ``check_targets.py``
     - same
     - ``u_bank3`` removed from the top netlist
     - fail: cannot be measured, as the top instantiates ``lwaftr_bank``
       three times
   * - ``check_targets.tcl``
     - bank database with 2,274 of 13,000 cells SLVT (17.49%) and 56.41%
       utilization, top database with 3.82% SLVT and every channel within
       10 um, ``TARGETS CHECK PASS``
     - 1,626 bank cells swapped to their SLVT twins
     - fail: ``slvt/lwaftr_bank`` at 3,900 of 13,000 cells (30.00%)
   * - ``check_targets.tcl``
     - same
     - top database missing
     - fail: ``slvt/lwaftr_top`` and ``channels`` cannot read the database
   * - ``ir_sum.py``
     - written reports, top 1.2% (VDD) and 1.1% (VSS), bank 1.6% and 1.5%,
       sums 2.8% and 2.6%, ``IR SUM PASS``
     - bank VDD drop raised to 2.0%
     - fail: ``ir-sum/VDD`` at 3.2%
   * - ``ir_sum.py``
     - same
     - bank report without ``drop/VSS``
     - fail: ``ir/lwaftr_bank`` has no ``drop/VSS``, and both sums are not
       measured
   * - ``flat_timing.tcl``
     - none yet
     - func SS session with missing netlists and parasitics
     - exit 1: the top netlist is missing or empty
   * - ``flat_timing.tcl``
     - none yet
     - summary with no session sections
     - exit 1: the section of the func SS session is missing or empty
   * - ``check_spacing.py``
     - a small layout with every M1, M2 and M3 gap at 18 nm or more, line
       ends included, ``SPACING CHECK PASS``
     - an M3 line end (an 18 nm edge) 10 nm from another wire's side
     - fail: ``spacing/M3``, one gap of 10.0 nm at (0.209, 1.095) um
   * - ``check_spacing.py``
     - same
     - two tabs under an M2 wire 12 nm apart (a notch in one polygon)
     - fail: ``spacing/M2``, one gap of 12.0 nm
   * - ``check_spacing.py``
     - same
     - GDS missing
     - fail: the file is missing or empty
   * - held read swap assertion in ``lwaftr_merge``
     - two READs with opposite swaps 32 and 11 cycles apart, both answered,
       no error
     - the same READs 10 cycles apart
     - exit 1: the assertion fails at the first READ's T6

Flat timing has not passed on any input yet, because it needs the final
netlists and parasitics of both levels. The four-state check's bad input is
given in its own section above.
