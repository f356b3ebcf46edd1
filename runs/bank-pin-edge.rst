Bank: SRAM pin edges kept free of cells
=======================================

The route of run ``bank-port-delay`` kept three markers on one read data
net of ``u_dn.g_sram[0]``, a via from the M5 track over the SRAM's edge
(x 84.636 um, edge at 84.640 um) whose M4 reaches into the SRAM. The column
beside each pin field carries the read data nets that climb to their
capture registers and the address and write data nets that rise past them.
This run keeps cells out of that column and repairs hold to 12 ps at global
route.

Changes
-------

- ``flow/bank/floorplan.tcl``: rows stop 3.5 um from every pin edge
  (``pin_edge_keepout_um``), 2 um elsewhere.
- ``flow/bank/grt.tcl``: the M5 track over each pin edge is obstructed over
  the column's height, and hold is repaired to 12 ps.
- ``flow/bank/eco.tcl``, ``flow/common/eco.tcl``: cells on hold paths
  under 8 ps at FF go one Vt flavour slower where setup keeps 40 ps.

Trials before this flow:

- A hard placement blockage before global placement diverged (GPL-0305).
  The placer counted all blockages into the south band's region (3,415 um2
  in 813 um2, target density -0.13).
- Rows cut back 5 um: global routing overflowed at the foot of the
  upstream channel (x 34 to 53 um, y 2 to 11 um), with 12 ps of hold margin
  at the tree (215 hold buffers, 76 overflows) and with 6 ps (86 buffers,
  stopped in its second round).

Global and detailed route
-------------------------

.. code-block:: text

   M2              349937         59958           17.13%             0 /  0 /  0
   M3              440748        153080           34.73%             0 /  0 /  0
   M4              339951         66649           19.61%             0 /  0 /  0
   M5              324480         64720           19.95%             0 /  0 /  0
   [INFO FLW-0141] global route after repair: worst max slack at SS 21.2 ps.
   [INFO FLW-0141] global route after repair: worst min slack at FF 9.7 ps.

No gcell beside any pin field overflows on M3 or M5. A detailed route of
only the 4,820 nets with a guide within 6 um of a pin edge left 2 markers
after 5 iterations, both shorts to SE pins whose scan enable net had been
left out, none at an edge. The full route:

.. code-block:: text

   violations by iteration: 4452 1096 763 67 12 12 0
   [INFO FLW-0142] Detailed route leaves 0 violations.
   [INFO FLW-0141] extracted: worst min slack at FF 4.2 ps.
   [INFO FLW-0152] Hold ECO round 1: 4 endpoints under 8 ps, 4 swaps.
   [INFO FLW-0141] final: worst max slack at SS 8.0 ps.
   [INFO FLW-0141] final: worst min slack at FF 10.9 ps.

The hold repair at global route added one buffer, and the extracted wires
took 5.5 ps from its result. The worst path was a scan hop (``u_up.g_slot[3].data_q[43]``
to ``u_up.g_slot[2].capture_data[114]/SI``).

Sign-off
--------

``signoff run signoff/lwaftr_bank.toml --out build/signoff-bank-pin-edge``
(the first run, 13 minutes, stopped short of the function checks):

.. code-block:: text

   SIGNOFF FAIL lwaftr_bank (not signed off): 28 passed; failed: routing;
   not applicable: frozen, antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row lwaftr_bank:routing:*: remove the row

Routing failed only because its pending row covered nothing. With the row
removed, the full run (``signoff run signoff/lwaftr_bank.toml -j 4 --out
build/signoff-bank-pin-edge``, 35 minutes) signs the bank off:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 519 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  ir           2 of 2 items passed, 1916 s
   PASS  drc          3 of 3 items passed, 2077 s
   figures: ... power_mw=69.361 period_ns=1 setup_slack_ns=0.00803 hold_slack_ns=0.010918 ...
   SIGNOFF PASS lwaftr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc check ran its deck on 51 of the die's 252 windows, as it does by
default, and the equiv check rests 64 of 8,114 compare points on random
cycles. Both are the command's own notes.

The abstract changes
--------------------

The LEF differs from the views of run ``bank-port-delay`` in four supply
pins. The straps at x 18.84, 19.03, 116.04 and 116.23 um lie over the
widened keep-outs, where no rail feeds them, and the grid generator trims
them to the band (0.25 to 6.23 um instead of 176.33 um). The router used
those tracks, so they can't be put back without routing again. The static
drop rose from 0.333% to 0.567%, within the bank's 1.0%.

These views are committed all the same. The top reaches the bank's supply
through via stacks from its M8 straps onto the bank's M5 straps, and the
other straps still cross the whole bank, so the top loses only the stacks
over the four short ones. Every other pin and the obstructions are
unchanged. The top's runs up to ``top-spine-lane`` were built on the views
of ``bank-port-delay``, and the top must be built again on these (its
clock target moves by the 13.8 ps of the bank's longer insertion at SS).

A hard blockage of 3.5 um added after global placement keeps the rows and
the straps (run ``bank-edge-blockage``, not committed). Its global route
converged only in 100 rounds, and the incremental route after repair had
not converged after 75 minutes, so it was stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-port-delay``
     - ``bank-pin-edge``
   * - hold buffers, tree and global route
     - 28 + 138
     - 43 + 1
   * - router markers
     - 3
     - 0
   * - setup at SS, hold at FF (sign-off)
     - +0.9 ps, +3.1 ps
     - +8.0 ps, +10.9 ps
   * - clock tree path at SS, views (ps)
     - 217.8 to 281.0
     - 243.8 to 294.8
   * - clock tree path at TT, views (ps)
     - 162.3 to 222.3
     - 181.5 to 227.9
   * - clock tree path at FF, views (ps)
     - 130.5 to 188.2
     - 143.8 to 192.1
   * - abstract LEF
     - committed view
     - four supply pins cut short

.. image:: images/lwaftr_bank_pin_edge.png
   :width: 480
