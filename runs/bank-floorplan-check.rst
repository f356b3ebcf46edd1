Bank floorplan check on the placed database and on a rotated SRAM
=================================================================

The floorplan check (``make bank-check``) passed on the placed bank:

.. code-block:: text

   PASS utilization: 53.8% of the core (cells, taps and macros), target 56 +/- 3
   PASS pins: 436 signal pins on the south edge on M5, off it:
   PASS scan: 8 chains of 284 285 284 285 285 284 285 285 flops, 2277 scan flops, 0 off every chain
   PASS scan-enable: 0 scan flops or clock gates whose SE is not on scan_en
   PASS routing-layers: flow's top layer M5, supply shapes above it:
   FLOORPLAN CHECK PASS

along with a keep-out and an orientation line for each of the eight SRAMs.

Its first run on that database failed twice, and both faults were the
flow's. The halos had been written for the sides that face rows only, but
an instance halo is stored as a normalized box, so a 2 um margin meant for
the east side came back on the west side. The SRAMs now carry 2 um on every
side. The power grid generator had also made M1 and M2 pins where the band's
rails reach the east die edge, next to the M5 straps. The straps now become
the supply pins by script after the signal pins are placed, and the grid
has no pins of its own.

To show that the check catches a bad floorplan, a scratch copy of the
placed database had ``u_up.g_sram[1]``, in the upstream west column, turned
from MY to R0 in place, so that its pins face the west die edge:

.. code-block:: text

   FAIL orientation: u_up.g_sram\[1\].u_sram.u_macro west column of the west half, R0 (planned MY), pins face no rows to the west
   FLOORPLAN CHECK FAIL (1)

The check exited with status 1. All other items passed on that copy.
