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
