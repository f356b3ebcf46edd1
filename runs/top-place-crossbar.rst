Top placement: crossbar paths
=============================

Each crossing between the top's registers and a bank's port registers must
fit one cycle. We read the worst path to and from every bank on the placed
top at SS in functional mode, with the bank's released SS view.

The view comes from the bank's placed database, before its clock tree. Its
``clk`` pin has 279 fF of load and a clock tree path of 0 ps (min) to 431 ps
(max). With ideal clocks the timer credits an output with the maximum, so a
bank output leaves about 200 ps before the clock edge::

       0.0    0.0 ^ u_bank2/clk (lwaftr_bank)
    -197.4 -197.4 ^ u_bank2/dn_res_valid (lwaftr_bank)

That credit is only right if the bank's output registers are clocked 431 ps
after its pin, which the top's tree will not balance to. We therefore also
timed the outputs with the credit removed, from a scratch copy of the view in
which the clock tree path is zero. The truth lies between the two columns.

.. list-table::
   :header-rows: 1

   * - crossing
     - slack, view as released
     - slack, no clock tree credit
     - endpoint
   * - T0 to ``u_bank0``
     - +510.3 ps
     - +510.3 ps
     - ``wr_bucket[5]``
   * - T0 to ``u_bank1``
     - +514.3 ps
     - +514.3 ps
     - ``up_req_valid``
   * - T0 to ``u_bank2``
     - +510.8 ps
     - +510.8 ps
     - ``wr_bucket[5]``
   * - T0 to ``u_bank3``
     - +515.0 ps
     - +515.0 ps
     - ``up_req_valid``
   * - ``u_bank0`` to T6
     - +568.2 ps
     - +136.7 ps
     - ``u_merge.lk_data[2]``
   * - ``u_bank1`` to T6
     - +499.2 ps
     - +67.7 ps
     - ``u_merge.lk_data[70]``
   * - ``u_bank2`` to T6
     - +402.7 ps
     - -28.8 ps
     - ``u_merge.lk_data[70]``
   * - ``u_bank3`` to T6
     - +702.7 ps
     - +271.2 ps
     - ``u_merge.rd_key_half[56]``

The request side has 500 ps to spare at every bank, the farthest included
(the T0 path to ``u_bank1`` arrives at 385 ps against a 98 ps setup inside
the bank). The result side is the tight one. From ``u_bank2`` the engine's
LOOKUP result crosses about 300 um to the merge and then passes the lowest-bank
select, and without the clock credit it misses by 29 ps. The bank's abstract
must come from its database after the clock tree, with a real insertion delay
at ``clk``, before this side can be judged. If it still misses then, the
lowest-bank select for the engine's result (``lk_data``) is the logic to move
out of T6, since the lookup results (``us_*``, ``ds_*``) are not among the
worst.
