Top spine lane and the merge in the east strip
==============================================

Run ``top-spine-islands`` ended at -754.8 ps of setup after the tree. Its
repeaters on the bank result nets found no room in the five spine islands
and were sent to a strip's edge, often the far one. This run replaces the
islands with one lane of rows along the spine and then follows the worst
paths through four placements (``build/top-lane`` to ``build/top-lane4``,
on the bank views of run ``bank-port-delay`` and the synthesis of run
``logic-synth-rtl``). Each was judged after the tree before the next one
started.

Changes
-------

Floorplan (``flow/top/floorplan.tcl``):

- The spine keeps one lane of 16 rows (4.32 um) on its centre line, from
  1 um inside the cluster's west side to 1 um inside its east side, with
  its rails and M5 straps. The rest of the spine stays without rows, rails
  or straps.
- The strips keep their rows at the spine's height. The island cut had
  removed every row between y 177.1 and 186.8 um across the whole die, so
  both strips had a 10 um gap in their rows exactly at the spine's mouths,
  where the clock strip buffers and most of the crossbar registers stand.

Legalization (``flow/top/setup.tcl``): a cell left over the bank cluster
is moved to the lane, or to either strip's edge at its height, whichever
adds least to its nets' length plus its own move. Only buffers and
inverters may go to the lane, which is filled in 8 um bins to half their
area.

Placement (``flow/top/place.tcl``): after the first global placement, the
merge's registers (T6), the prefix stage's registers (T7, T8), the delay
line's last stage (T5) and the merge's input logic other than repeaters
are moved to the east strip and held there through a second global
placement from scratch.

Placements
----------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup placed (ps)
     - setup after the tree (ps)
     - hold after the tree, FF (ps)
   * - ``top-lane``
     - lane, strip rows, moves by wire length
     - -50.5
     - -386.6
     - -11.0
   * - ``top-lane2``
     - moves by wire length plus displacement, logic to the strips
     - +1.1
     - -217.5
     - -6.5
   * - ``top-lane3``
     - merge and prefix registers held in the east strip
     - -21.3
     - -260.6
     - +4.2
   * - ``top-lane4``
     - and the merge's input logic and the T5 valid bits
     - -12.6
     - -37.3
     - +7.2

In ``top-lane`` only 474 of 1,406 cells went to the lane. A repeater on a
two-pin net is as short at the strip's edge as in the lane, and the move
chose the edge on a tie. The worst path then had two repeater pairs about
280 um apart, each wire taking 245 to 263 ps. With the move's length added
to the cost, ``top-lane2`` put 923 of the 1,406 into the lane, which ended
27% full.

After the tree, ``top-lane2`` showed the next cause. The placer had split
the merge: 178 of its 316 registers stood in the west strip, beside the
delay line of the tag and outer source, which it had kept in the west
whole. The upstream result path crossed the spine four times:

.. code-block:: text

   u_bank3/up_res_valid (203, 177) -> _27415_ OAI21 (316, 179) -> _27416_ NOR2 (37, 178)
     -> _27534_ AND3 (316, 190) -> _27537_ AO21 (34, 194) -> u_merge.us_t6_data[57] (33, 219)
   slack -217.5 ps

Holding the registers alone in the east (``top-lane3``) was not enough. The
merge's select logic stayed in the west beside the T5 valid bits, and the
data muxes of the west banks beside those banks, so the path still ran
west and back. With the merge's input cone (636 of 1,191 cells and
registers moved) and the T5 valid bits held in the east as well,
``top-lane4`` has no merge path among the worst. Its two failing endpoints
after the tree are the request readies, on a reset wire whose repeater was
moved after the repair (550 ps of slew at the flop):

.. code-block:: text

   rst_n -> u_ingress.us_req_ready   -37.3 ps   (wire15242/Y, 51.2 fF, 550.9 ps slew)
   rst_n -> u_ingress.ds_req_ready   -30.7 ps
   cfg_in_data[57] -> u_engine.u_rx.packet_beat2[57]   +21.4 ps
   u_bank0 -> u_merge.us_t6_data[40]                     +22.9 ps

.. image:: images/lwaftr_top_lane_placed.png
   :width: 480

The picture is ``placed.def`` of ``top-lane4``: the lane along the spine
holds the repeaters, the west strip's logic gathers at the spine's mouth,
and the east strip holds the merge and prefix logic beside the prefix
register files.

Clock tree of ``top-lane4``
---------------------------

.. code-block:: text

   [INFO FLW-0209] 330 clock gate copies, at most 32 flops each.
   [INFO FLW-0208] 68 subtrees moved; flop clock 404.3 to 543.8 ps at SS, mean 470.2 (was 466.8).
   [INFO FLW-0206] u_bank0/clk arrival 214.6 ps at SS (target 508.0), 128.5 ps at FF.
   [INFO FLW-0206] u_bank3/clk arrival 217.4 ps at SS (target 508.0), 130.5 ps at FF.

The four bank clock pins agree within 2.8 ps. With the bank's insertion of
281.0 ps their flops are 9.6 to 12.4 ps ahead of the top flops' target.
The top's own flops spread 139.5 ps, against 260 ps in run
``top-spine-islands``.

Global route of ``top-lane4``
-----------------------------

The global route does not converge, and its timing is far from the
placement's estimate. Every route below starts from ``build/top-lane4/cts.odb``
on the bank views of run ``bank-port-delay``, with the kit's layer
adjustment of 0.15 on M2 to M7.

.. list-table::
   :header-rows: 1

   * - route
     - spine adjustment (M2, M4)
     - rounds
     - overflow (M6)
     - setup at SS (ps)
     - hold at FF (ps)
   * - stage script, first
     - 0.5 over the whole spine
     - 20
     - 986 (659)
     - -920.6
     - -45.9
   * - stage script, second
     - 0.5 beside the lane only
     - 10
     - 3,645 (3,248)
     - -856.6
     - -8.6
   * - scratch, no pin access step
     - 0.5 beside the lane only
     - 10
     - 3,950 (3,565)
     - -810.1
     - -13.4
   * - scratch probe
     - none
     - 3
     - not reported
     - -64.7
     - -3.4

The rounds took one to three minutes each, and the first stage run spent
55 minutes in them. Fifty rounds (the router's default) were tried on the
placement of ``top-lane2`` and had not converged after 18 rounds and about
an hour, so the stage now runs a fixed number of rounds and hands what is
left to the detailed router.

The worst paths of the scratch run without pin access are the T0 request
keys, each one net from a BUFx3 in the west strip to the same pin of all
four banks:

.. code-block:: text

   u_ingress.ds_t0_key[15]/QN -> _33156_ INV -> place11264 BUFx3 -> place11263 BUFx3
   place11263/Y   fanout 4, 142.1 fF   -> u_bank1/dn_req_key[15]   4087.8 ps slew, 1366.2 ps
   slack -810.1 ps

At 142 fF the net's route is several times the 280 um between its pins.
The overflow lies on M6 in the gcells along the spine, where every T0 net
and every result net runs between its strip and its bank pins, and the
router detours the nets it rips up rather than moving them to the free M6
over the banks. The placement saw these nets as short Steiner trees along
the spine and gave them no repeaters. We take from this that:

- the T0 and result nets need planned routes: trunks on M6 over the banks
  at set heights, as the specification's floorplan plans the crossbar,
  rather than whatever the router finds from the pins along the spine;
- the four-bank fan-out nets need a repeater in the lane at each bank
  column, so that each wire is one strip-to-column hop;
- the half capacity of M2 and M4 beside the lane is not the cause, since
  the stage's second route, with it confined to the pin bands, overflowed
  more, not less.

Hold is near closure throughout (-3.4 to -13.4 ps at FF after the route,
before repair), and the launch clock of the worst path (626.7 ps) shows
that the top's tree still has flops late beyond its estimate.

What was not run
----------------

No repair on global-route parasitics finished (both stage runs were
stopped in it), and no detailed route, extraction, GDS or sign-off ran on
this floorplan. The placement, tree and route figures above are estimates
on the SRAMs' typical-only views. The top was built on the bank views of
run ``bank-port-delay``, and the bank views committed since (run
``bank-pin-edge``) move its clock target by 13.8 ps, so it must be built
again on them.
