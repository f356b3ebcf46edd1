Anole-LWAFTR runs
=================

One row for each run that decided something, failed ones too. Timing is at
the SS corner in the functional mode, from placement with ideal clocks and
estimated parasitics, on the SRAMs' typical-only views with a 10% derate,
so every slack here is an estimate. Hold is the placed estimate without a
clock tree, except in run ``bank-cts``, whose slack comes after the clock
tree and its repairs, setup at SS and hold at FF. Overflow counts global-route overflows, DRC the router's
violations. Area is the die, with the cells and utilization where they
decided the run. A dash marks a figure the run did not produce.

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``bank-synth``
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 10,244 cells, 1,403 um2 of logic
   * - ``bank-gpl-halo``
     - global placement, diverged (GPL-0305)
     - –
     - –
     - –
     - –
     - –
     - planned outline
   * - ``bank-scan-enable``
     - placement, ``scan_en`` free
     - -682.7
     - –
     - –
     - –
     - –
     - planned outline
   * - ``bank-crossings``, planned 8 um band
     - placement and global route
     - +25.5
     - 0
     - +18.2
     - 9,693 gcells
     - –
     - 136.1 x 176.6 um, 55.2%
   * - ``bank-crossings``, 11.5 um band
     - placement and global route
     - +20.1
     - 0
     - +18.4
     - 8,492 gcells
     - –
     - 138.7 x 180.1 um, 53.1%
   * - ``bank-crossings``, write buffers, pins off the middle
     - placement and global route
     - +2.3
     - 0
     - +20.6
     - 2,531 gcells
     - –
     - 138.2 x 179.6 um, 54.1%
   * - ``bank-crossings``, row-free strip, 11 um band
     - placement, global route, scratch detailed route
     - +28.4
     - 0
     - +26.9
     - 0
     - 11,334
     - 138.186 x 179.55 um, 53.8%
   * - ``bank-band-pins``, 8 um band after the read halves left it
     - placement and global route
     - +33.3
     - 0
     - +23.3
     - 777
     - –
     - 135.864 x 176.58 um, 55.6%
   * - ``bank-band-pins``, write data split
     - placement and global route
     - +23.2
     - 0
     - +24.3
     - 3
     - –
     - 135.864 x 176.58 um, 55.7%
   * - ``bank-band-pins``, final
     - placement, global route, scratch detailed route
     - +54.9
     - 0
     - +24.1
     - 0
     - 54
     - 135.864 x 176.58 um, 55.7%, 11,859 cells
   * - ``bank-cts``
     - clock tree, setup and hold repair
     - +20.2
     - 0
     - +9.1 at FF
     - –
     - –
     - 135.864 x 176.58 um, 56.4%, 1,134 hold buffers

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``top-synth-bank-sources``
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 26,828 cells
   * - ``top-floorplan-outline``
     - floorplan on a provisional bank abstract
     - –
     - –
     - –
     - –
     - –
     - 360.72 um square
   * - ``top-place-scan-enable``
     - placement, ``scan_en`` free
     - -1,795.7
     - –
     - –
     - –
     - –
     - –
   * - ``top-place-west-strip``, 20 um west strip
     - placement
     - -344.9
     - -2,536.2
     - –
     - –
     - –
     - 367.74 um square, 29,781 cells
   * - ``top-place-west-strip``, 36.8 um west strip
     - placement and global route, 10 rounds
     - +6.6 (-42.1 after global route)
     - 0 (-117.3)
     - –
     - 209
     - –
     - 367.74 um square, 28,549 cells
   * - ``top-place-bank-views``, new RTL and bank views
     - placement and global route, 10 rounds
     - +8.0 (-95.9 after global route)
     - 0 (-102.6)
     - –
     - 108
     - –
     - 361.8 um square, 28,715 cells

The other records (``bank-floorplan-check``, ``top-floorplan-bank-grid``,
``top-place-reset-pin``, ``top-place-crossbar``) explain single decisions
and carry their own figures.
