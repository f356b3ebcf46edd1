Bank placement: nets between the replicas over the middle SRAM columns
======================================================================

The first placed trial of the bank, on the planned floorplan with an 8 um
south band and 34.6 um channels (136.1 x 176.6 um), met timing at
placement but did not route globally:

.. code-block:: text

   worst slack max 25.5
   [INFO FLW-0122] Utilization 55.2% (cells and taps 1989 um2, macros 11236 um2, core 23956 um2).
   [WARNING GRT-0115] Global routing finished with congestion.

All 9,693 overflowing gcells lay over the back-to-back middle columns, with
capacity 0 and usage 1 or 2, where only M5 (vertical) crosses an SRAM. A
count on the placed database found 539 nets with pins on both sides of the
middle. We found three causes, each behind the last.

The band was too low. The write bus (128 data bits and its controls) goes to
both replicas, and each result bus takes one half of a table read from the
other replica, so about 310 signals must cross, and only the band lets
them. A band of 11.5 um moved the overflow out of the band but not off the
SRAMs (8,492 gcells). Holding the port registers, and then the logic
between them and the replicas' registers, to the band did not help either
(11,311 and 11,022 gcells).

The overflowing nets were mostly write data. Each bit reaches the SRAMs of
both replicas at the same height, so its Steiner tree ran straight across
the middle columns at that height, and repair buffered it there. A buffer
for each replica, fixed at the foot of its channel during global placement,
now keeps each tree inside its channel, and the bit crosses once, in the
band. Moving every pin off the middle columns (write port below the
upstream channel) left that part of the band to the crossings alone. This
cut the overflow to 2,531 gcells, all on nets whose pins were in the band.

The band below the middle columns still carried rows, with their M2 rails
and the rails' via stacks to every M5 strap. Those rows are now removed, so
M2 to M4 are free there. Global routing then converged:

.. code-block:: text

   M2              510510         71352           13.98%             0 /  0 /  0
   M3              629735        183753           29.18%             0 /  0 /  0
   M4              486948         63288           13.00%             0 /  0 /  0
   M5              462301         37053            8.01%             0 /  0 /  0
   Total          2089494        355446           17.01%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - trial
     - outline (um)
     - band
     - WNS (ps)
     - overflow (gcells)
     - utilization
   * - planned band
     - 136.1 x 176.6
     - 8 um
     - +25.5
     - 9,693
     - 55.2%
   * - taller band
     - 138.7 x 180.1
     - 11.5 um
     - +20.1
     - 8,492
     - 53.1%
   * - port registers in the band
     - 137.9 x 179.3
     - 10.5 um
     - +33.5
     - 11,311
     - 53.6%
   * - band logic too
     - 138.2 x 179.6
     - 11 um
     - +30.9
     - 11,022
     - 53.5%
   * - write buffers per replica, pins off the middle
     - 138.2 x 179.6
     - 11 um
     - +2.3
     - 2,531
     - 54.1%
   * - no rows below the middle columns
     - 138.2 x 179.6
     - 11 um
     - +28.4
     - 0
     - 53.8%

The slack figures are at SS in the functional mode with ideal clocks and
estimated parasitics, and the SRAMs have a typical view only, so they are
estimates. The 2.3 ps trial lost its slack to power recovery, which now
keeps a 20 ps margin.

The band's height is bounded by the utilization target. With the height
set by the stack and the band, the aspect limit of 1.3 fixes the smallest
width, and each micron of band costs about 0.8 points. At 11 um the
utilization is 53.8%, near the specification's lower bound of 53%.

A scratch detailed route of the placed bank (no clock tree, three
optimization passes) did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15560.
   [INFO DRT-0199]   Number of violations = 12221.
   [INFO DRT-0199]   Number of violations = 12222.
   [INFO DRT-0199]   Number of violations = 11334.

Of the 11,334 markers in the final report, 11,300 lie within 20 um of the
south edge, around the two mouths of the crossing strip: 7,400 at x = 40 to
60 um, where the write port's pins end, and 3,600 at x = 80 to 100 um,
where the downstream pins start. The global route had no layer
adjustments, so it overstated the capacity there. The band is therefore
not settled. The next trial should first give global routing the kit's
usual adjustments, so that it sees these mouths, and then keep the pin
fields clear of them. If the cross-replica swap of a table read moved into
the top's merge, about 146 crossings would go, and the band could return to
8 um.
