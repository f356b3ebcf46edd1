Merge: assertion on the held read swap
======================================

Review finding R3-1 asks for a check that the swap with which the merge
undoes a READ does not change while the READ is between T0 and T6. The
swap comes from ``wr_t0_swap``, the ingress's T0 hold register, which every
table operation reloads at the edge after its ``op_start``. A READ answers
at T6, 11 edges after its ``op_start``, so a later operation that starts
10 or fewer cycles behind it would hand the merge the wrong swap.

The assertion in ``lwaftr_merge`` keeps the last six values of ``rd_swap``
outside synthesis and, at each ``rd_valid``, requires them all to equal
the present one. The synthesized netlist is the same with and without it,
because the flow reads the RTL with ``SYNTHESIS`` defined.

Shortening the engine's pacing does not reach it
------------------------------------------------

We first tried the bench on a copy of the RTL with ``OP_SPACING`` at 8
instead of 32 (``ecc`` and ``commit`` runs, with the error limits of the
bench and of Verilator lifted). The bench fails on its own pacing check
only, 361 and 252 times (``table operations 8 cycles apart`` and the like),
and neither the new assertion nor the bank's fires. The engine waits in
``S_READ_WAIT`` for the answer before it requests the next operation, so a
READ is never followed closely enough, whatever the spacing.

The failing case is therefore made by a bench of its own,
``tests/pacing/lwaftr_pacing_tb.sv``, which drives the ingress and the
merge in place of the engine and starts two READs with opposite swaps a
chosen number of cycles apart. ``make owncheck-pacing`` runs it:

.. list-table::
   :header-rows: 1

   * - spacing
     - answers
     - result
   * - 32 (the pacer's)
     - 11 and 43 cycles after the first start
     - ``PACING DONE``, no error
   * - 11
     - 11 and 22
     - ``PACING DONE``, no error
   * - 10
     - 11 and 21
     - assertion fails at the first READ's T6, exit 1
   * - 6 (by hand)
     - 11 and 17
     - assertion fails at the first READ's T6

The failing run prints::

   [19000] %Error: lwaftr_merge.sv:203: Assertion failed in lwaftr_pacing_tb.u_merge:
   held read swap changed between T0 and T6 of a READ

With Verilator's error limit raised, the assertion fires exactly once in
the 10-cycle run, at the first READ, and not at the second, whose swap
stays put.

Normal runs
-----------

``signoff run signoff/lwaftr_top.toml --only lock,design,bench -j 3``
passes all nine runs (``bench 12 of 12 items passed``), and so does the
bank's bench check, which tests the banks through the top's bench. The
assertion is compiled into these runs and stays silent.
