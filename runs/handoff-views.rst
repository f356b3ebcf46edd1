Hand-off views and port budgets: first run
==========================================

We ran the new ``make handoff``, ``make port-budgets`` and
``make handoff-bad`` on copies of the routed results of runs
``top-signoff`` and ``bank-signoff`` (``final.odb``, ``final.def``,
``final.spef`` and ``final.gds`` of each level). Those layouts are older
than the current flow, so this run tests the target and its checks. Its
timing figures are not the slice's.

From an empty ``build/handoff``, ``make handoff`` took 7 min 48 s with two
sessions side by side (OpenROAD on two threads, OpenSTA on one). The four
flat sessions of ``make port-budgets`` took about 40 s each.

What was read back
------------------

.. code-block:: text

   lwaftr_bank layout: 61256 instances, 14298 nets, 438 pins, VSS VDD supply pins, 11 blockages
   lwaftr_bank netlist: 13008 instances, 0 with supply nets, 14296 nets
   lwaftr_bank netlist_pg: 61256 instances, 61256 with supply nets, 14298 nets
   lwaftr_top layout: 142582 instances, 40466 nets, 596 pins, VSS VDD supply pins, 15 blockages
   lwaftr_top netlist: 39274 instances, 0 with supply nets, 40472 nets
   lwaftr_top netlist_pg: 142582 instances, 142582 with supply nets, 40474 nets

Each level's netlist, SPEF and hand-off SDC were read in OpenSTA in both
modes at SS, TT and FF, the top with the banks' hand-off models. All twelve
sessions linked every instance, annotated every loaded driver and passed
``check_setup``. Worst slack of every path, setup and hold (ps):

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
   * - bank, func
     - 2.2 / 13.6
     - 118.0 / 1.9
     - 164.8 / -5.8
   * - bank, shift
     - 5601.9 / 18.0
     - 5726.5 / 4.8
     - 5793.7 / -3.7
   * - top, func
     - -299.3 / -156.9
     - -190.3 / -141.3
     - -119.6 / -129.3
   * - top, shift
     - 5511.4 / -135.5
     - 5658.7 / -115.4
     - 5710.3 / -114.5

These agree with the sign-off runs (bank setup +2.2 ps, top setup -299.8 ps
and hold -155.7 ps at SS). The bank's hold at FF reads -5.8 ps here against
-3.7 ps in run ``bank-signoff``, because the hand-off SDC keeps one reference
register for both corners. The bank's Liberty and LEF are byte for byte
those that ``make bank-abstract`` wrote from the same database.

The GDS was not read back. No tool outside the slice consumed the top's
views, and the TT models were read but not compared with flat timing.

What failed on the way
----------------------

The first top Liberty session stopped on its own annotation check:

.. code-block:: text

   Found 8 unannotated drivers.
    u_bank0/up_res_slot[0]
    u_bank0/up_res_slot[1]
    ...

The top leaves each bank's ``up_res_slot`` open, so these pins drive no
net and have nothing to annotate. The check now fails only on a driver
with a load.

The first wrapper for the top's model found other ports on the model than
in the netlist. ``write_timing_model`` lists ``VDD`` and ``VSS`` as inputs
without arcs, in the committed bank views too. The wrapper now leaves them
out, and the integration notes say so.

The first port-budget reports showed the same slack for the input and the
output group of configuration and of scan, because the generator looked
rows up by the group's name alone. It now takes the name and the
direction, and fails unless exactly one row matches.

Checks on damaged views
-----------------------

``make handoff-bad`` damages one bank view at a time and expects each check
to fail with its own error:

.. list-table::
   :header-rows: 1

   * - view
     - damage
     - good view
     - damaged view
   * - routed results
     - none in the layout folder
     - stamp written
     - ``routed results missing or empty: build/handoff-bad/none/final.odb ...``
   * - LEF
     - ``PIN up_req_valid`` removed
     - 438 pins, as in the DEF
     - ``pins of lwaftr_bank.lef and lwaftr_bank.def differ``
   * - SPEF
     - first ``*D_NET`` removed
     - every loaded driver annotated
     - ``1 drivers with loads have no parasitics``
   * - SDC
     - output delays of ``up_res_valid`` removed
     - ``check_setup`` clean
     - ``There is 1 unconstrained endpoint``
   * - netlist with supply pins
     - one ``.VDD(VDD)`` removed
     - every supply pin connected
     - ``1 supply pins in lwaftr_bank_pg.v are open``

Model against flat timing
-------------------------

The top's model matches flat timing within 0.1 ps at every input and for
setup at every output. For hold at the outputs it is optimistic, by 26.9 to
32.3 ps at SS and 17.3 to 20.6 ps at FF, since ``write_timing_model`` keeps
only the latest clock-to-output delay of each output. The integration notes
ask the chip for 33 ps of hold margin there.

.. code-block:: text

   FF
     group                    flat su  model su      diff   flat ho  model ho      diff
     readies out               -122.1    -122.1       0.0     717.8     737.8     -20.0
     results out                299.1     299.1       0.0     595.6     614.5     -18.9
     configuration out          298.0     298.0       0.0     576.5     593.8     -17.3

Port budgets
------------

The flat slack at each crossing equals that of ``make flat-timing`` on the
same layouts, as recorded in run ``top-signoff``: -479.8 ps from
``u_ingress`` into ``u_bank0``'s write port, -260.1 ps into ``u_bank1``'s
lookup keys, -112.0 ps out of ``u_bank2`` and so on. The top's port groups
read the same with the banks as models and flat. The bank alone meets its
budgets except in hold at FF on the lookup inputs (-5.8 ps). In flat timing
the top overspends its 600 ps on the write port and the lookup keys at SS,
and hold fails on the results of every instance at FF:

.. code-block:: text

   func mode, FF
     crossing     budget      bank alone         u_bank0         u_bank1         u_bank2         u_bank3
     results out     550     276.6/55.3     418.8/-39.4     240.6/-69.9     172.3/-39.9     587.8/-68.5

Flat hold differs at FF. ``make flat-timing`` reads -163.4 ps in both modes
(at ``cfg_in_last``), and these sessions read -129.3 ps (func) and
-114.5 ps (shift). Its constraints
pick the budgets' reference register among the registers of the whole flat
slice (``u_ingress.us_ip6_t[569]``), while the hand-off SDC keeps the one
chosen at the top with the banks as models
(``u_portset.view_fields[270]``), as the top's sign-off does.

The reports in ``reports/`` come from this run and must be written again
from the final run.
