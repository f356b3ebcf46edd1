Bank placement: global placement diverged with SRAM halos
=========================================================

The first placements of the bank stopped in global placement:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The overflow fell to about 0.166 and stayed there while the density
penalty grew without bound (5.8e30 at iteration 2450). Lowering the target
density from 0.70 to 0.60, dropping the routability mode and the timing
mode, seeding the cells in their replicas' channels and leaving the scan
enable unconnected all gave the same floor. Removing the instance halos of
the SRAMs alone let it converge, in 342 iterations at an overflow of 0.099.
The halos had been set on every side, and those of the back-to-back middle
columns and of the stacked SRAMs overlapped each other and the die edge, so
the placer saw fixed area that it could never clear.

The floorplan now cuts the rows back from every SRAM by 2 um
(``tapcell -halo_width_x/-halo_width_y``), which is the keep-out that the
placer honours. The instance halos are written after global placement, only
on the sides that face rows (the pin edge and, for the south row, the
band), so that detailed placement and later stages read them too.

.. list-table::
   :header-rows: 1

   * - run
     - halos in global placement
     - result
   * - before
     - 2 um on all sides, set in the floorplan
     - GPL-0305, overflow stuck at 0.166
   * - after
     - none (rows cut by 2 um), halos added after it
     - converged, overflow 0.099, 342 iterations
