Top placement: width of the west strip
======================================

The first placement of the complete top netlist, on the bank's released
abstract (138.19 x 179.55 um), kept the planned 20 um west strip and gave the
16.8 um of width that the narrower banks left over to the east strip. Setup
repair stopped 345 ps short, on the rule match of the upstream port-set map::

    final |      13 |     664 |       34 |      0 |    13 |    +0.0% | -351.740 |   -98611.5 |    -2584.5 |     11 | u_portset.g_dir\[0\].u1_offset\[3\]$_DFFE_PP_/D

    Startpoint: u_portset.view_valid[7]$_SDFFE_PN0P_
    Endpoint: u_portset.g_dir[0].u1_offset[3]$_DFFE_PP_
         1   21.3   40.4   31.0  105.5 ^ place7318/Y (BUFx6f_ASAP7_75t_L)
         1   24.0   23.1   64.8  170.3 ^ place7317/Y (BUFx12f_ASAP7_75t_SL)
         1   52.2   38.8   61.6 1032.8 ^ place4269/Y (BUFx12_ASAP7_75t_SL)
                   576.1  190.7 1223.6 ^ u_portset.g_dir[0].u1_offset[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 -344.9   slack (VIOLATED)

About 500 ps of the path was wire and the buffers on it. The ingress, both
rule sets (1,536 flops), the port-set maps and the hashes had spread about
150 um along the 20 um strip, so the 16 rule compares and their priority
select gathered their inputs from far apart. The logic of that stage is about
20 levels deep, which fits a cycle when it is compact: the downstream copy of
the same stage ended 3 ps short.

The east strip needs only the planned 50 um (the 20.3 um shadow stack and
about 30 um of logic). The floorplan now gives it exactly that and the rest
to the west strip, 36.8 um here, with the die unchanged at 367.74 um.

.. list-table::
   :header-rows: 1

   * - west strip
     - cells
     - WNS / TNS at placement (SS)
     - worst path
     - west strip utilization
   * - 20.0 um
     - 29,781
     - -344.9 / -2,536.2 ps
     - upstream rule match (U1)
     - 18.4%
   * - 36.8 um
     - 28,487
     - +8.2 / 0.0 ps
     - ``cfg_in_valid`` to the engine's input register
     - 18.2%

The rule match is no longer among the worst paths. Cells are 4.2% SLVT, and
the strips are 18.2% (west), 49.8% (spine) and 19.6% (east) full.

A global route of the placed top gives the congestion and a second timing
estimate. It is not kept. With ten rip-up rounds, as the flow runs it, 252
overflows remain (180 on M6, 43 on M4, 29 on M2), in gcells along the spine's
edges where the horizontal wires leave the spine over the banks. There only
M6 runs east-west, and the via stacks down to the banks' supply straps take
part of it. The router's default of fifty rounds clears them, in 16 minutes::

    M6             2103297        184530            8.77%             0 /  0 /  0
    Total         10131495        899403            8.88%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - estimate (SS, functional)
     - WNS
     - TNS
     - worst path
   * - placement
     - +8.2 ps
     - 0.0 ps
     - ``cfg_in_valid`` to the engine's input register
   * - global route, ten rounds, 252 overflows
     - -19.4 ps
     - -19.4 ps
     - one endpoint
   * - the same, routed again apart from the flow
     - -35.6 ps
     - -35.6 ps
     - downstream key (U2) through the H3 hash to ``ds_t0_buckets[9]``
   * - global route, fifty rounds, no overflow
     - -255.6 ps
     - -1,867.5 ps
     - engine register to the prefix register files' write address

The worst path after ten rounds starts at a key flop of drive 1 with a
fan-out of seven and a slew of 384 ps. After fifty rounds the worst runs
from ``u_engine.rule_wr_index[1]`` to ``waddr_in[5]`` of both prefix register
files (-284 ps in a repeat), through BUFx3 buffers driving 40 to 60 fF of
detoured wire with slews up to 267 ps. Both are drivers sized for placement
estimates, which repair after the clock tree and after global routing
resizes, so neither is a fault of the RTL. The timing rests on the
bank's abstract, which was written before the bank's clock tree, and on the
SRAMs' typical-only views, so every figure here is an estimate.

A later run of the committed flow, on the RTL as it stood an hour on, gave
28,549 cells (5.0% SLVT), +6.6 ps and 0.0 ps at placement, -42.1 ps and
-117.3 ps after ten rounds of global routing, and 209 overflows (125 on M6).
