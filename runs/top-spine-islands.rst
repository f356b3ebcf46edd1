Top spine as a pin channel, and a clock trunk built by hand
===========================================================

Run ``top-route`` left 28,495 of its 34,380 route violations in the 8 um
spine, where about 1,750 bank pins meet on M5 and where the placer had
put 22 rows of logic, the T0 registers among them. Its routed tree had
0.38 ns of skew: the strip trees came out seven levels deep on the east
side, with flops from 533 to 940 ps at SS. This run rebuilds the top on
the views of run ``bank-port-delay`` (insertion 281 ps at SS instead of
414) with the new synthesis of run ``logic-synth-rtl``, and judges the
spine and the tree at placement, after the tree and at global route.

Changes
-------

Floorplan (``flow/top/floorplan.tcl``, ``flow/top/pdn.tcl``):

- The spine is 10 um instead of 8, and the die 363.96 um square
  (132,467 um2, against the outline goal of 133,000).
- Rows stand only in five islands on the spine's centre line, 16 um wide
  and 16 rows tall: at both bank columns' clock pins, at the column gap,
  and halfway between each strip and its clock island. Elsewhere the
  spine has no rows, no rails, no M5 straps and a hard placement
  blockage. The islands are blocked hard for global placement only.

Legalization (``flow/top/setup.tcl``): the resizer puts repeaters on the
long nets over the bank cluster, where the legalizer cannot reach a row
within its 27 um. Before every legalization, each cell over the cluster
outside an island is moved to the nearest island with room (half its
area for new cells), or to the nearest strip's edge. Placement then runs
two more rounds of repair on legal positions.

Clock tree (``flow/top/cts.tcl``): a root buffer beside the port drives
the spine to a BUFx24 in the centre island, which drives the two strips'
buffers (142 um each way) and the two bank columns' buffers (71 and
69 um), each of those the clock pins of the bank above and below. The
tree builder gets only the strip nets and the gated nets below them
(``-clk_nets``). After the subtree retaps, every branch earlier than the
latest gets BUFx4 delay buffers ahead of its buffer.

Global route (``flow/top/grt.tcl``): an adjustment of 0.15 on M2 to M7,
and 0.5 on M2 and M4 in the spine. The first route had none.

Placement
---------

Three placements were made on this floorplan.

- The first kept the islands under a soft blockage only. The global
  placer filled them with the merge logic that joins the four banks'
  results, and the legalizer failed three times (``DPL-0036`` on 585, 186
  and 36 cells, repeaters over the banks and in overfull islands) before
  the move to the islands and the eviction from overfull islands were in
  place. The tree below was first built on this placement (``build/top``).
- A scratch run with the islands blocked hard during global placement
  reached +2.7 ps before legalization, but 1,610 cells then had to leave
  the bank cluster, and setup fell to -484.1 ps. Two rounds of repair on
  legal positions gave -337.5 and -228.0 ps, so ``place.tcl`` runs them.
- The run of the committed scripts (``build/top-p3``) ends its last repair
  at -87.2 ps and reads -261.0 ps after the final legalization.

.. code-block:: text

   [INFO FLW-0230] 394 cells moved off the bank cluster.
   [INFO FLW-0230] 19 cells moved off the bank cluster.
   cells 29855 (flops 7429, clock gates 79), cell area 5223.9 um2
   spine strip: rows 344 um2, cells and taps 171 um2, utilization 49.6%
   setup at ss: WNS -261.0 ps, TNS -8450.2 ps
   setup at ss after global route: WNS -551.3 ps, TNS -30847.7 ps

The stage's own global route of ten rounds leaves 95 overflows, 78 of
them on M6, over the banks at the spine's west mouth (x 40 to 80 um, y 140
to 220 um), where every T0 net from the west strip turns onto the banks'
port edges, and a few at the centre and east islands.

.. image:: images/lwaftr_top_spine_placed.png
   :width: 480

The picture is ``placed.def`` of the scratch run: the spine is empty
apart from its five islands, and the logic of both strips gathers at the
spine's two mouths.

Clock tree
----------

On the first placement the tree came out as planned. The retaps moved 39
subtrees, and the strips were padded by two and three BUFx4 to meet the
banks' flops:

.. code-block:: text

   [INFO FLW-0208] 39 subtrees moved; flop clock 443.7 to 541.7 ps at SS, mean 501.2 (was 499.1).
   [INFO FLW-0205] Balanced: strip_west flops at 586.0 ps at SS.
   [INFO FLW-0205] Balanced: strip_east flops at 575.9 ps at SS.
   [INFO FLW-0205] Balanced: banks_west flops at 565.9 ps at SS.
   [INFO FLW-0205] Balanced: banks_east flops at 565.5 ps at SS.
   [INFO FLW-0206] u_bank0/clk arrival 284.6 ps at SS (target 575.9), 178.8 ps at FF.
   [INFO FLW-0203] Worst max slack at ss -621.2 ps.
   [INFO FLW-0203] Worst min slack at ff 7.4 ps.

On the committed run's placement, one gate's copy drove 32 flops that lay
in both strips. It stood over the banks, its clock crossed the die twice,
and its flops came 660 ps late (1,164 ps at SS). Gates are now split
while a group spans more than 40 um, and the run gives:

.. code-block:: text

   [INFO FLW-0209] 338 clock gate copies, at most 32 flops each.
   [INFO FLW-0208] 67 subtrees moved; flop clock 415.9 to 676.1 ps at SS, mean 484.6 (was 480.6).
   [INFO FLW-0205] Balanced: strip_west flops at 521.1 ps at SS.
   [INFO FLW-0205] Balanced: strip_east flops at 522.9 ps at SS.
   [INFO FLW-0205] Balanced: banks_west flops at 517.0 ps at SS.
   [INFO FLW-0205] Balanced: banks_east flops at 515.0 ps at SS.
   [INFO FLW-0206] u_bank0/clk arrival 235.6 ps at SS (target 522.9), 144.7 ps at FF.
   [INFO FLW-0203] Worst max slack at ss -754.8 ps.
   [INFO FLW-0203] Worst min slack at ff -19.6 ps.

The four branches agree within 8 ps, and the four bank clock pins within
0.8 ps. The flops' spread at SS fell from 407 ps (routed, run
``top-route``) to 260 ps (estimated), most of them within 40 ps of the
mean; the tail beyond 600 ps is not yet traced. With the bank's insertion
at 281 ps, the strips needed one BUFx4 of padding instead of the five or
six that the old views asked for.

Setup does not close, and the cause is the repeaters, not the tree. The
worst paths run from a bank's result pin to the merge registers in the
east strip through pairs of repeaters with about 290 um of wire between
them (270 ps each), for example ``u_bank2/dn_res_read`` to
``u_merge.lk_data[1]`` through ``wire9051`` and ``wire8564``. The resizer
puts these repeaters along the nets over the spine, the islands are
full, and the move sends the rest to the edge of the nearer strip, which
for a repeater in the spine's middle is often the wrong one.

Global route
------------

The global route of the committed run (``build/top-p3``, after the tree
and its repair) counts 0.15 less of every layer and half of the spine's
M2 and M4. Its first pass left overflow, and it was still in its rip-up
rounds (round 19 of 50, at about three minutes a round) when this record
was written, so no final overflow, congestion map or timing on global
route parasitics is recorded here. The placement stage's own global route
of ten rounds (above) gives the only congestion figures: 95 overflows,
78 on M6 at the spine's west mouth.

Next
----

- Give the spine's repeaters room where their nets run: a continuous
  lane of rows along the spine's centre line in place of the five islands,
  blocked for global placement as the islands are now.
- Send a cell that finds no room toward its net's far end, not to the
  nearer strip.
- Then judge the spine again at global route, with a short first
  iteration of the detailed route before a full one.

What was not run
----------------

No detailed route, extraction or sign-off ran on this floorplan. The
figures above are estimates from placement parasitics or the global
route, on the SRAMs' typical-only views.
