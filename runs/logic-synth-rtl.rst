Top synthesis: registers against the RTL
========================================

Sign-off's ``rtl`` check in run ``top-signoff`` could not prove 664 of
7,438 registers of the top equal to the RTL. Five
``u_engine.u_shadow.g_lane[*].access_tag`` bits differed, 659 registers had
no partner, and 195 macro inputs differed. The question was one of
synthesis, so we ran the check on the synthesized netlist alone: the
netlist of ``make top-synth``, linked with the kit's and the bank's LEF and
written to ``build/top/final.odb`` with no floorplan, then
``signoff run signoff/lwaftr_top.toml --only rtl -j 3``. Each synthesis
setting below was rebuilt and checked this way.

The stock settings showed the same failure on that netlist::

   fail registers: 481 of 7438 registers' next states differ from the RTL:
     u_engine.op_bank[0], u_engine.op_bank[1], u_engine.op_bucket[0], ...
   fail macros: 173 of 1490 macro inputs differ from the RTL
   note: 20 registers of the final netlist have no partner: _42055_, _42056_,
     u_engine.state[0], u_engine.state[10], u_engine.state[11] and 15 more

Cause
-----

There were two causes, and each alone is enough to fail the check.

Yosys's ``fsm`` pass, which ``synth`` runs by default, recoded both state
machines of the engine to one-hot and kept the RTL's register names. The
log of a probe synthesis says so for both::

   Recoding FSM `$fsm$\u_engine.state$17151' from module `\lwaftr_top' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

The command sequencer ``u_engine.state`` went from 5 binary bits to 18
one-hot bits, and the search's ``u_search.phase`` from 3 to 8. Bits such as
``phase[1]`` then exist in both designs with different meanings, so the
check paired the wrong bits and could not prove anything that those states
enable. The ``access_tag`` bits of the first run take their value from the
search phase.

The second cause sits in ``lwaftr_cfg_rx``. The case statement that gives
``expected_beats`` from the opcode becomes a ROM in ``proc``, and
``memory_dff`` then moved the packet header's opcode register into the
ROM's read port. That left two flops without an RTL name (``_42055_`` and
``_42056_`` above) that hold the decoded beat count instead of the opcode.
Every register behind ``packet_malformed``, which is most of the command
decode, then differed. The check's note pointed there once the state
machines kept their encoding::

   note: 2 registers of the final netlist have no partner: _41297_, _41298_
   note: every difference comes through those registers: rebuild if the RTL
     changed; if synthesis moved or recoded them, keep their names or list
     them in [[retimed]] (signoff help logic)

Fix
---

``flow/top/synth.tcl`` now runs ``synth -nofsm -nordff``, so the state
machines keep their RTL encoding and no register is merged into a memory
read port. The top has no inferred RAM, so ``-nordff`` touches only ROMs
made from case statements. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers
     - macro inputs
     - flops, area
   * - stock
     - 481 of 7,438 differ
     - 173 of 1,490 differ
     - 7,447, 63,872.7 um2
   * - ``-nofsm``
     - 447 of 7,447 differ
     - 173 of 1,490 differ
     - 7,429
   * - ``-nordff``
     - 315 of 7,614 differ
     - 8 undecided
     - –
   * - ``-nofsm -nordff``
     - 7,579 of 7,632 proved, 0 differences in 64 random runs of 20,000
       cycles
     - 1,490 of 1,490 proved
     - 7,429, 63,837.8 um2

The 53 registers left to the random runs are mainly the hash outputs and
``op_data``, whose cones are too deep for the proof. Registers that
synthesis merges because they always load together (the engine's key and
the rule write fields, the two shadow lanes' tags) are still reported as
having no partner, and what they feed is proved. Flops and area are the
synthesis report's, area with the macros.

The same synthesis, placed with its scan chains stitched (run
``logic-bank-scan``), gives the same figures against the RTL, with every
macro input proved, and its registers are all proved equal to the
synthesized netlist::

   FAIL  rtl          7 of 9 items passed, 311 s
           fail pending/registers: nothing fails under the pending row lwaftr_top:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row lwaftr_top:rtl:macros: remove the row
           note: not a full proof: 53 of 24530 compare points rest on 20000 random cycles

What was not checked
--------------------

The routed layout of run ``top-signoff`` comes from the old synthesis and
has not been rebuilt, so its clock tree, route and timing with the binary
state decode are not known yet. The placement above was for the
comparison only.
