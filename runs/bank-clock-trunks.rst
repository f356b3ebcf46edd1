Bank clock tree: one trunk per channel, chains by clock gate
===========================================================

Run ``bank-grid-row`` put 591 hold buffers (the kit's HB cells) on the bank
after the clock tree and 233 more at global route, 824 in all, and before
the HB cells were freed the same repair took 1,134 plain buffers. Its tree
had a mean insertion of 411.7 ps at SS and 205.6 ps at FF at the flops, and
its views give a clock tree path of 280 to 414 ps at SS. This run finds
where the buffers go and removes the causes that lie in the flow.

Where the hold buffers went
---------------------------

We traced each hold buffer of run ``bank-grid-row`` to the pin that it
drives, and the misses before repair to their endpoints:

.. code-block:: text

   hold buffers   SI pins 273, logic inputs 319 (nearly all the input port
                  buffers in front of a port register), other 6
   misses at FF   SI 211, D 283, SE 2 (slack under 10 ps, before repair)

There are three causes.

- Scan hops. The chains were stitched by location, so a chain stepped from
  the subtree of one clock gate to another at nearly every flop. A hop is a
  QN wired straight to the next SI, about 30 ps at FF, and its two clock
  paths share nothing beyond the root. With 5% OCV on both paths, the
  8 ps uncertainty and the margin, a hop misses hold as soon as the two
  flops sit under different gates.
- Input ports. Every input is constrained against the register nearest the
  mean clock arrival, with a minimum delay of 0. The port register's clock
  is derated late and the reference's early, so the whole unshared tree
  counts twice at 5%. At 205 ps of insertion at FF that is about 20 ps,
  against about 16 ps of data path through the port buffer.
- Tree depth. The builder was given the whole tree. It put two levels of
  BUFx12 above the two channel trunks, two more below each trunk, and up
  to four delay buffers on a path to balance the clock gates' subtrees
  against the free flops (36 in all, ``CTS-0036``). Every level adds to
  the OCV of the paths above.

The flow's constraints are the sign-off ones, but ``grt.tcl``,
``route.tcl`` and ``eco.tcl`` read them before any parasitics, so the
reference register of the port delays was picked from a timing without
wires. Sign-off reads its parasitics first.

Changes
-------

``flow/bank/cts.tcl`` builds the upper tree itself:

- The clock pin lies below the crossing strip, which has no rows, so the
  pin's net is the root and goes straight to one BUFx16f trunk at the foot
  of each channel.
- Each trunk drives its half's clock gates, one BUFx8 for its half's free
  flops, and a BUFx4 beside each of its SRAMs' clock pins. The builder is
  given only the nets below those cells (``-clk_nets``), so it adds nothing
  above them.
- The branches are then balanced at FF: each branch whose sinks' mean
  arrival lies more than half a buffer below the latest branch gets one
  more BUFx4 ahead of its gate, round by round.

``flow/bank/place.tcl`` takes each chain's flops gate by gate after the
location stitch, in the order in which the stitch first reached each gate,
with the same ends and the same flops in each chain (7 to 13 clock groups
a chain). The hold margin after the tree and at global route is 6 ps
instead of 10, since flat timing reads a block's hold 4 to 6 ps worse.
``grt.tcl``, ``route.tcl`` and ``eco.tcl`` read the constraints after the
parasitics.

.. code-block:: text

   [INFO FLW-0136] Clock trunk west: 17 gates and buffers, 17 ungated flops.
   [INFO FLW-0136] Clock trunk east: 14 gates and buffers, 22 ungated flops.
   [INFO FLW-0137] Branch balance round 0: 39 buffers of 13.6 ps, target 147.5 ps.
   [INFO FLW-0137] Branch balance round 4: 7 buffers of 13.3 ps, target 147.5 ps.
   [INFO FLW-0125] Scan chain 3: 284 flops in 13 clock groups.
   [INFO RSZ-0032] Inserted 310 hold buffers.
   [INFO FLW-0133] Flop clock arrival max: lowest 281.0, mean 296.8, highest 318.7 ps.
   [INFO FLW-0133] Flop clock arrival min: lowest 139.6, mean 147.3, highest 160.0 ps.

The hold buffers of this run drive 25 SI pins (273 before). Of the other
285, all but about 20 sit between an input port and its port register, mostly
on ``wr_data``, ``up_req_key`` and ``dn_req_key``. Run ``bank-port-delay``
takes those up.

Trials left out
---------------

Balanced at SS instead of FF, the branches spread over 25 ps at FF, and
the balance first ran away: a branch that got one buffer too many raised
the target for all others in the next round. The target is now fixed at
the latest branch before any buffer.

One trial clocked the branches of the input port registers 16 ps early at
FF. It moved the misses to the next stage instead (``look_key`` to
``t2_key`` is a QN and an inverter, and the first hop of a chain from a
port register), and gave 636 hold buffers against 310 with all branches
balanced. The wide write-port gate (142 flops over the whole band) also
spreads its own sinks by about 25 ps, so its registers were not early
where it mattered.

Results
-------

Clock tree stage and global route at the layer adjustment of 0.10, from
the same floorplan and synthesis:

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers, tree
     - hold buffers, global route
     - flop arrival at SS (ps)
     - flop arrival at FF (ps)
     - setup after tree (ps)
     - global route (setup / hold after repair, ps)
   * - ``bank-grid-row``
     - 591
     - 233
     - 377.5 to 445.8, mean 411.7
     - 184.2 to 229.8, mean 205.6
     - -1.5
     - +4.1 / +7.4
   * - ``bank-clock-trunks``
     - 310
     - 44
     - 281.0 to 318.7, mean 296.8
     - 139.6 to 160.0, mean 147.3
     - +26.8
     - +13.2 / +4.2

Global routing had no overflow (20.51% of the resources in use), and its
wirelength fell from 220,973 to 219,267 um. The chain order added 0.5% to
the placed wirelength (210,945 to 212,103 um).

Not checked
-----------

This run was not routed in detail. Figures are from estimated parasitics
at placement and global route, on the SRAMs' typical-only views. The SRAM
clock pins now arrive at FF within the flops' spread (143.0 to 153.1 ps),
but the shift mode was not timed on its own. The skew of the tree at TT,
where sign-off reads the clock slew, was not measured here.
