Top placement: the bank on its 8 um band
=========================================

We ran ``make top-place`` on the commit that keeps each replica's read half
on its own result bus, with the bank's views from run ``bank-band-pins``.
The merge now undoes the swap of a table read with the held ``wr_swap``, and
the bank's abstract shrank from 138.19 x 179.55 um to 135.864 x 176.58 um.
The floorplan script reads the bank's size from the abstract, so the outline
followed without edits::

    Die 361.800 um square, banks 135.864 x 176.580 um, west strip 35.532 um

The cluster is 2 x 176.58 + 8 = 361.16 um tall, which is 1,338 rows
(361.26 um) with one row all round, so the die is 5.94 um smaller on each
side than in run ``top-place-west-strip``, 3.2% less area. The east strip
keeps its 50 um and the west strip narrowed from 36.8 to 35.5 um.

Synthesis took about a minute and gave 26,975 cells besides the eight
macros. Placement met setup, with the same worst path as before, from
``cfg_in_valid`` into the engine's input register::

    cells 28715 (flops 7447, clock gates 79), cell area 4808.4 um2
    flavours LVT 10446, RVT 17180, SLVT 1089 (SLVT 3.8%)
    west  strip: rows 12126 um2, cells and taps 2255 um2, utilization 18.6%
    spine strip: rows 1563 um2, cells and taps 797 um2, utilization 50.9%
    east  strip: rows 9238 um2, cells and taps 1952 um2, utilization 21.1%
    setup at ss: WNS 8.0 ps, TNS 0.0 ps

The rule match of the west strip is not among the 20 worst paths at 35.5 um.
Every bank crossing has at least 398 ps of slack at placement, the worst
being the write port into ``u_bank2`` (crossbar report). The
downstream request ready has 71 ps to its output budget.

The flow's global route with ten rip-up rounds ended with congestion::

    M2             1018207        151863           14.91%             2 /  0 / 23
    M4              978230         93474            9.56%             2 /  0 / 20
    M6             2040520        181479            8.89%             3 /  0 / 65
    Total          9768889        824074            8.44%             7 /  0 / 108
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO GRT-0303] Global routing runtime = 00:05:40

    setup at ss after global route: WNS -95.9 ps, TNS -102.6 ps

The overflow fell from 252 to 108, and no gcell is over by more than 3
tracks. Of the 108, 82 lie within 6 um of the spine between x = 96 and
260 um, most of them around the 4 um gap between the bank columns, and the
rest are single gcells over the inner halves of the banks. The congestion
report names the write-port register's nets (``u_ingress.wr_t0_data``,
``wr_t0_bucket``) and the merge's ``up_data`` among the sources. The bank's
write data now enter under both outer columns of every bank, so the write
bus spans the whole spine, and the placer put its register between x = 220
and 324 um, next to the engine. Ten rounds are not enough to clear this,
and the router's default of fifty took 16 minutes on the previous top.

The flow writes no path after the global route, so we repeated the same
ten-round route on the placed database apart from the flow. It gave a WNS
of -91.0 ps and a TNS of -102.7 ps, close to the flow's figures, with three
failing endpoints:

.. list-table::
   :header-rows: 1

   * - path
     - slack after global route
   * - ``u_merge.us_t6_data[58]`` to ``u_prefix.us_t7_iid_equal``
     - -91.0 ps
   * - ``u_engine.rule_wr_index[0]`` to ``waddr_in[4]`` of the downstream
       prefix register file
     - -9.3 ps
   * - ``cfg_in_valid`` to the engine's input register
     - -2.4 ps

The worst is a drive-1 scan flop of the merge driving 69 fF of routed wire,
with a slew of 897 ps at its output::

     3   69.2  896.7  364.5  364.5 ^ u_merge.us_t6_data[58]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.9   39.0  271.9  636.5 ^ _36507_/Y (XNOR2x2_ASAP7_75t_R)
                             -91.0   slack (VIOLATED)

The placer put this merge register in the spine at x = 198 um, and its net
runs 108 um along the spine, from the compare gate at x = 149 um to a buffer
at x = 257 um, through the most congested stretch. As in run
``top-place-west-strip``, the failures are drivers sized for placement
estimates, which repair after the clock tree and after global routing is
expected to resize, so none of them points at the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - bank abstract (um)
     - die (um)
     - west strip
     - cells
     - SLVT
     - WNS / TNS at placement
     - WNS / TNS after global route
     - overflow
   * - ``top-place-west-strip``
     - 138.19 x 179.55
     - 367.74
     - 36.8 um
     - 28,487
     - 4.2%
     - +8.2 / 0.0 ps
     - -19.4 / -19.4 ps
     - 252
   * - ``top-place-west-strip``, later run of the committed flow
     - 138.19 x 179.55
     - 367.74
     - 36.8 um
     - 28,549
     - 5.0%
     - +6.6 / 0.0 ps
     - -42.1 / -117.3 ps
     - 209
   * - ``top-place-bank-views``
     - 135.864 x 176.58
     - 361.8
     - 35.5 um
     - 28,715
     - 3.8%
     - +8.0 / 0.0 ps
     - -95.9 / -102.6 ps
     - 108

All timing is at SS in the functional mode with ideal clocks and estimated
parasitics, and it rests on the bank's abstract, which was written from the
placed bank before its clock tree, and on the SRAMs' typical-only views. All
of it is an estimate.

Not run or not checked: clock tree, hold, timing at FF, a global route to
convergence, repair after global routing, detailed routing and the early
sign-off of the placed top. The global route is not kept, so its -95.9 ps
and its 108 overflows are the figures of a route that the flow leaves
unfinished.
