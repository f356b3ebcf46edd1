Bank synthesis: cell count and Vt mix
=====================================

The first synthesis of the bank's RTL (ASAP7, slow corner, LVT, RVT and
SLVT in that order, no adder map, ``-noabc`` before the speed script,
``DFFHQx4`` barred, clock gates inferred for groups of four flops or more)
gave:

.. code-block:: text

       10252 1.26E+04 cells
        2279  664.556   DFFHQNx1_ASAP7_75t_L
          29    7.611   ICGx1_ASAP7_75t_R
           8  1.1E+04   fakeram_256x128
   Chip area for module '\lwaftr_bank': 12638.709240

That is 10,244 standard cells in 1,403 um2, half the planned 20,000 cells.
The sign-off count (``size``) is 10,414 logic cells of the 40,000 planned.
A later version of the RTL gave 2,277 flops. The bank's logic is mostly
the 16 SEC-DED syndrome and correction blocks and the capture registers,
and its outline is set by the SRAMs, so the smaller count moved the first
floorplan toward the aspect limit rather than the utilization target (see
the floorplan document).

SLVT cells were 29% of the synthesized cells, over the specification's
25%. Power recovery after timing repair in placement (``repair_timing
-recover_power 100 -setup_margin 20``) moves cells on paths with slack to
slower flavours and brings the share to 18.7% of the placed cells.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT
   * - synthesis
     - 10,244
     - 2,976 (29.1%)
   * - placement, after power recovery
     - 12,488
     - 2,341 (18.7%)
