Top floorplan: outline and rows
===============================

The first floorplan made the die and the core both 360 um square. The
placer then refused the north banks::

    [INFO IFP-0101] Core BBox: (  0.000  0.000 ) ( 359.964 359.910 ) um
    [ERROR MPL-0034] Cannot place u_bank0 at (20, 184) (163, 360), outside of the core (0, 0) (359.964, 359.91).

The core holds whole rows of 0.27 um, and 360 um is 1,333.3 rows, so the
core ended 0.09 um below the bank cluster. With the core stretched to the die
edge, pdngen also dropped the vias of the outermost rails, which lay half
outside the die::

    [WARNING PDN-0195] Removing 1336 via(s) between M1 and M2 at (336.1230 um, 0.0010 um) for VSS

The core is now rounded up to whole rows (1,334 rows, 360.18 um) and the die
adds one row on every side.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - result
   * - die equal to core
     - 360.00
     - 359.96 x 359.91
     - MPL-0034, and rail vias lost on the south edge
   * - whole rows and a one-row margin
     - 360.72
     - 360.18
     - banks placed, all rails and vias inside the die

The aspect stays exactly 1. This run used a provisional bank abstract of the
planned 143 x 176 um outline.
