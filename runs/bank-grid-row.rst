Bank: lowest row through the crossing strip (supply grid in one piece)
=====================================================================

Run ``bank-signoff`` found VDD and VSS each in pieces, with the supplies of
the four middle SRAMs cut off, and left the cause undiagnosed.

Cause
-----

The floorplan took every row out of the band below the middle SRAM
columns, so that the strip carries only the nets between the replicas.
The bank's grid has only the M1 and M2 rails as horizontal supply metal,
and the M5 straps are vertical. With no rails in the strip, nothing joins
the west half of the grid to the east half, and the straps over the
middle columns reach only their SRAMs. OpenROAD's ``check_power_grid`` on
that bank's ``final.def`` (a diagnosis, not a sign-off check) lists 1,001
unconnected VDD shapes: the rails of the east channel and the east band at
x 85 to 136 um, and the vias on them.

Change
------

``flow/bank/floorplan.tcl`` keeps the lowest row whole through the strip.
Its two rails and the grid's vias where the M5 straps cross them join the
three parts. A hard placement blockage keeps cells out of the row's strip
part, and the one tap that fell there is removed. The outline, the pins and
the straps are unchanged, so the bank's LEF keeps its pins.

Scratch build from a clean synthesis, ``make bank-grt`` (six threads):

.. code-block:: text

   [INFO FLW-0112] Lowest row kept through the crossing strip, 1 taps removed from it.
   [INFO FLW-0111] Macros 11236 um2, cells and taps 1867 um2, utilization 54.8%.
   VDD vias in strip bottom: 18          (0 in the bank of run bank-signoff)
   VSS vias in strip bottom: 18          (0)
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The last two lines are ``check_power_grid`` on the global-route database.

Global route
------------

The global route converged after 6 extra rounds (30 before), and its
repair left more setup margin than before:

.. code-block:: text

   Total          1660872        344309           20.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 220973 um
   [INFO FLW-0141] global route: worst max slack at SS -104.0 ps.
   [INFO FLW-0141] global route: worst min slack at FF -18.5 ps.
   [INFO FLW-0141] global route after repair: worst max slack at SS 4.1 ps.
   [INFO FLW-0141] global route after repair: worst min slack at FF 7.4 ps.
   [INFO FLW-0141] global route after repair: worst min slack at SS 26.4 ps.

Run ``bank-grt`` had -20.6 ps setup and +6.8 ps hold after the same repair.

Detailed route, ECO, GDS and views
----------------------------------

``make bank-route bank-gds bank-abstract`` (six threads, beside the top's
route) went on from this global route:

.. code-block:: text

   violations by iteration: 9861 4587 4556 3288 2846 2659 2285 2205 2024 1765 1068 837 732
   [INFO FLW-0142] Detailed route leaves 732 violations.
   [INFO FLW-0141] extracted: worst max slack at SS -42.8 ps.
   [INFO FLW-0141] extracted: worst min slack at FF -3.3 ps.
   [INFO FLW-0151] ECO round 1: 44 failing endpoints, 237 swaps.
   [INFO FLW-0141] final: worst max slack at SS 1.6 ps.
   [INFO FLW-0141] final: worst min slack at FF -6.5 ps.

The violations stay in the band, now mostly at x 23 to 41 um, where the
write data to ``u_dn`` turns into the west channel. The views from this
bank are the committed ones; its LEF differs from the last only in where
the supply straps end.

.. image:: images/lwaftr_bank_grid_row.png
   :width: 480

Sign-off
--------

``signoff run signoff/lwaftr_bank.toml --record -j 8`` (scratch build):

.. code-block:: text

   SIGNOFF FAIL lwaftr_bank (not signed off): 20 passed; failed: macros, grid,
   ir; open: routing, drc, lvs, slack, electrical
   drop/VDD pass 0.295 % (at most 1), 2.06 mV
   drop/VSS pass 0.25986 % (at most 1), 1.82 mV
   setup +4.3 ps, hold -6.5 ps at FF (5 of 5,683 endpoints)
   656 router violations, 48 LVS shorts, 70 DRC markers on 51 of 252 windows
   16 pins over the slew limit at FF, worst 334 ps

grid, macros and ir failed only because their pending rows no longer had
anything to cover: the grid is in one piece, every SRAM's supply reaches
it, and the drop is 0.295% on VDD and 0.260% on VSS against the bank's 1%.
Those rows are removed; the other rows carry this run's figures. gatesim,
equiv, rtl, power and the rest passed.

The top's run ``top-signoff`` still holds the bank of run
``bank-signoff`` in its GDS.
