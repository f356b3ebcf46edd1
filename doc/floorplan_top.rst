Top floorplan
=============

The top is a square die around a 2 x 2 cluster of the four bank partitions.
The north row (``u_bank0`` west, ``u_bank1`` east) is placed R0 and the south
row (``u_bank2``, ``u_bank3``) MX, so the four port edges face a 10 um spine
between the rows. The spine is the banks' pin channel and holds no logic: the
crossbar is wires from the strips' registers to the bank pins, with trunks on
M6 over the banks' port edges. A west strip holds the
ingress, the port-set rules and the hashes, and an east strip holds the merge,
the prefix table, the output registers, the update engine and the two shadow
SRAMs. Data enters on the west edge, crosses the spine once to the banks and
once back from them, and leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west strip
     - 0.27 to 37.97
     - full height
     - ingress, rules, port-set map, hashes (T0)
   * - bank cluster
     - 37.97 to 313.70
     - 0.27 to 363.43
     - four banks, 4 um between the columns
   * - spine
     - 37.97 to 313.70
     - 176.85 to 186.85
     - bank pins, crossbar wires, a lane of rows for the clock trunk and repeaters
   * - east strip
     - 313.70 to 363.69
     - full height
     - merge (T6), prefix table (T7, T8), outputs, engine, shadow SRAMs

The script ``flow/top/floorplan.tcl`` computes every figure here from the
views that it reads, so a new bank abstract moves the plan without edits. The
figures below are those of the bank's abstract at 135.864 x 176.58 um (run
``bank-grid-row``), as the floorplan of run ``top-spine-lane`` has them.

Outline
-------

The cluster is 2 x 135.864 + 4 = 275.73 um wide and 2 x 176.58 + 10 =
363.16 um tall, so it sets the die's height. We round the core up to whole
rows (1,346 rows of 0.27 um, 363.42 um) and add one row all round, so the
outer rails and their vias stay inside the die. The die is therefore
363.96 um square (132,467 um2, against the outline goal of 133,000 um2), an
aspect of exactly 1.

The east strip keeps the planned 50 um, which holds the 20.3 um shadow stack
and about 30 um of logic beside it. The west strip takes the rest of the
width, at least 20 um, here 37.69 um. Its logic (ingress, both rule sets,
port-set maps and hashes) spread 150 um along a 20 um strip and missed the
clock there by 345 ps. At 36.8 um the same netlist met it (run
``top-place-west-strip``). At 35.53 um the current netlist meets it with
+8.0 ps at SS, an estimate, and the rule match is not among the 20 worst
paths (run ``top-place-bank-views``).

Each micron of bank height adds 2 um to the die. Each micron of bank width
adds 2 um to the cluster, which the west strip gives up first, down to 20 um,
and the die grows beyond that. With the current bank the west strip is
17.69 um wider than that minimum.

Macros
------

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - lower left (um)
     - orientation
   * - ``u_bank0``, ``u_bank1``
     - ``lwaftr_bank``
     - (37.97, 186.85), (177.84, 186.85)
     - R0
   * - ``u_bank2``, ``u_bank3``
     - ``lwaftr_bank``
     - (37.97, 0.27), (177.84, 0.27)
     - MX
   * - first shadow SRAM (banks 0 and 1)
     - ``fakeram7_2048x39``
     - (343.36, 197.09)
     - R0, pins west
   * - second shadow SRAM (banks 2 and 3)
     - ``fakeram7_2048x39``
     - (343.36, 30.48)
     - R0, pins west
   * - prefix register files (``u_prefix.u_ds_prefix``, ``u_us_prefix``)
     - ``fakeregfile_64x64``
     - (315.69, 206.88), (315.69, 128.88)
     - MY, pins east

The shadow SRAMs are stacked flush with the east and north edges with their
pins facing the engine. The stack is 333.2 um tall, so it fixes the east
strip's width. The two prefix register files stand against the cluster, 20 um
above and below the spine, and face east into the merge and output logic.
The 50 um mouth between them is where the crossbar's traffic turns into the
east strip and meets the merge's result multiplexers. At 6 um from the
spine (a 22 um mouth) 76 of the 77 violations left after ten
detailed-route iterations lay there, within about 1 x 4 um just east of
the register files' pin edge (run ``top-route-full``). The wider mouth
took a third off the global route's overflow but not the detailed route's
violations there (run ``top-route-mouth``): the placement stacked the
merge's input logic at the spine's height just east of the register
files. The placement now spreads the moved merge cells over the strip and,
for its second global placement, caps the density at 30% in a partial
blockage from the cluster's east edge to 12 um past the register files,
14 um either side of the spine's axis. After the tree the densest 6 x 12 um
there holds cells at 0.43 of its area instead of 0.76 (run
``top-route-spread``). Positions are snapped to the routing
tracks by ``place_macro``, which keeps the bank pins on the top's M5
tracks in both orientations.

Rows end 2 um from the sides of every macro and 1 um from its top and
bottom. The gap between the bank columns therefore holds no cells. Tap cells
stand every 25 um in every row.

Spine
-----

About 1,750 bank pins enter the spine on M5, three tracks apart, from both
sides. The first layout had 22 rows of logic there, the T0 registers among
them, since they drive all four banks and the placer drew them to the
centre. Its detailed route left 28,495 of its 34,380 violations in the spine
(run ``top-route``). The spine now keeps rows only in one lane on its centre
line, 16 rows (4.32 um) tall, from 1 um inside the cluster's west side to
1 um inside its east side. That leaves 2.8 um of free channel along each
bank edge for the pins' turns. The lane holds the clock trunk's buffers
(the centre buffer at the column gap and one buffer per bank column, at its
clock pins) and the repeaters of the long nets between the strips and the
banks, and nothing else.

Five islands of 16 um in place of the lane were too small (run
``top-spine-islands``). The resizer's repeaters that found no room went to
a strip's edge, often the far one, and setup after the tree was -754.8 ps
at SS. The strips had also lost their rows at the spine's height, since the
island cut removed every spine row across the die.

The rest of the spine has no rows, no rails and no M5 straps, and a hard
placement blockage, because the global placer reads blockages and not rows.
The lane is blocked for global placement alone, so that no logic stands
there and the tree and the resizer can still put buffers there. Before each
legalization, a cell that the resizer has put over the bank cluster outside
the lane is moved to the lane or to either strip's edge at its height:
a repeater where its longest net is shortest (it is there to split a long
wire; chosen by length and move alone, the global route's repeaters went
to a strip's edge and split nothing, run ``top-grt-clock``), and among
places within 10 um of that, or for any other cell, where its nets' length
plus its own move is least. Only buffers
and inverters may go to the lane, and it is filled in 8 um bins to half
their area up to the tree, and to 0.65 in the global route's electrical
repair, whose wire buffers a lane at half had sent to a strip's edge
(14 pins over the slew limit at the end of the global route, 1 at 0.65;
run ``top-route-spread``). Each strip register reaches its bank pins by a wire, with such
repeaters where the resizer needs them. In run ``top-spine-lane`` 923 of
1,406 such cells went to the lane at the first legalization, the lane ended
27% full, and setup at placement was +1.1 ps at SS, against -261.0 ps with
the islands. Global routing counts the spine's M2 and M4 at half their
tracks in the pin bands beside the lane, so the long runs climb to M6 over
the banks.

Over the banks M6 is the crossbar's trunk layer and M7 its drops. Two
things had kept the global router off it (run ``top-crossbar-m6``). The
router halves M6 over every M5 obstruction, since M6's via is fat against
its pitch, and the bank's abstract obstructs all of M5; with the kit's 0.15
on top, 3 of the 8 tracks a gcell were left. M6 and M7 are therefore routed
without the extra 0.15, which leaves the router's own half. And the power
grid's via stacks from the bank straps to M8 were 1.6 um tall on M6, one on
every bank strap under every M8 strap, which ended a third of the M6 tracks
over the banks every 5.4 um; they are now held to three rows of cuts (see
Power grid). On the same placement the global route then came to 180
overflows in twelve rounds, against 3,645 in ten.

Each bank output drives a buffer of its own in the lane, in the row next to
its pin, about 3 um away (648 buffers). A bank output is weak (520 ps from
the clock at 1.4 fF and 665 ps at 46 fF at SS in the bank's view), and
without these buffers the worst setup path at global route left
``u_bank1/up_res_valid`` through 41.5 fF of detoured wire to a repeater
123 um away in the east strip (run ``top-grt-repair``). The first
detailed-route iteration left about as many violations in the strips' cell
bands as in the spine (same run). Spreading the strips' cells (placement
density 0.40 instead of 0.60) halved the global route's overflow but left
26,027 violations after the first iteration against 24,157, and cost setup
(run ``top-grt-clock``), so the density stays 0.60: the strips' violations
come from their nets more than from their cells' density.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``clk``
     - west
     - M4
     - at the spine's centre line
   * - ``us_req_*``
     - west
     - M4
     - from 4 um above the spine upward, 0.48 um pitch, key fields first
   * - ``ds_req_*``
     - west
     - M4
     - from 4 um below the spine downward, 0.48 um pitch, key fields first
   * - ``scan_in[7:0]``
     - west
     - M4
     - from 110 um above the spine upward, 0.96 um pitch
   * - ``scan_en``, ``scan_in[15:8]``
     - west
     - M4
     - from 60 um below the spine downward, 0.96 um pitch
   * - ``us_vdt_*``, ``ds_res_*``
     - east
     - M6
     - centred on the spine, 0.384 um pitch, over the shadow SRAMs
   * - ``scan_out[7:0]``, ``scan_out[15:8]``
     - east
     - M6
     - from 50 um above and 50 um below the spine outward, 0.96 um pitch
   * - ``rst_n``, ``cfg_in_*``, ``cfg_out_*``
     - south
     - M7
     - under the east strip, 0.32 um pitch, ``rst_n`` westmost

The east pins use M6 because the shadow SRAMs block M1 to M4 up to the edge.
The south pins use M7 to keep clear of the M5 straps. In run
``top-spine-islands`` the spine's centre line is at y = 181.85 um, and
the integration notes give the resulting pin positions.

The reset needs care. ``rst_n`` arrives 550 ps into the cycle and goes
straight to the ready flops of the request ports in the west and of the
configuration port in the east. With the pin beside the configuration port,
the placer puts all the ready flops in the east strip next to the engine,
whose ``clear_done`` they also take, and the request readies spend their
400 ps output budget on the way back to the west edge along the spine. At
placement in run ``top-place-bank-views`` the downstream request ready has
71 ps to spare, and no path from ``rst_n`` is among the 20 worst. A pin at
the spine's west end or under the south banks did worse after global
routing (see the run records).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width, pitch of each net (um)
   * - M1, M2
     - rails on every row
     - 0.018, 0.54
   * - M5
     - strips, taking the rail vias
     - 0.216, 4.32
   * - M5
     - the spine's lane, taking the rail vias
     - 0.216, 17.28 (one strap in four of the core grid)
   * - M5
     - over the shadow SRAMs and prefix register files, on their M4 bars
     - 0.216, 2.88
   * - M8
     - whole die, horizontal
     - 1.6, 10
   * - M9
     - whole die, vertical, block pins
     - 1.6, 10

The rails run east-west like M8, so M8 feeds them only through the vertical
M5 straps. Via stacks run from M8 down to the strip straps, to the banks' M5
supply straps and to the M5 grid over our own SRAMs. The M5 to M8 and M8 to
M9 vias use a 0.114 um cut pitch, because pdngen's default arrays break the
deck's cut spacing above M6. The stacks to the banks' straps and to the
macros' M5 grid keep three rows of cuts (0.28 um on M6, about five M6
tracks), so that the crossbar's M6 trunks pass them (run
``top-crossbar-m6``); the core grid's own stacks from M5 to M8 do too
(commit 25f7d1c). In the spine's lane the floorplan keeps one M5 strap of
each net in four and removes the others with their rail stacks and pads:
the router's last violations of the 643b965 build stood at those straps
(run ``top-lane-straps``), and the lane's repeaters draw little current.
The grid builder drops the 100 stacks where an M8
strap covers only the end of a bank strap; every supply shape stays
connected. After the timing ECO, the spacing fix (``flow/top/fix.tcl``)
removes the rail-to-strap stack wherever a signal wire on M3 comes within
18 nm of that stack's M3 pad, which the router leaves at a few line ends:
8 stacks on the ``make`` build of 0e500fb (run ``top-spacing-fix``). Signals route on M2 to M7, and over the banks only
on M6 and M7.

The drop is judged against the chip's bumps. Each rail has its own 50 um
lattice and the two lattices are offset by 25 um in both axes. A bump is a
16 um pad whose feed points lie on the M9 straps of its rail under it. The
top's share of the drop is 2.0% of the supply, and the straps are sized for
about 1.5%.

Scan chains
-----------

Every top flop is replaced by the scan flop of the same drive and flavour at
the floorplan, and every clock gate's SE pin is tied to ``scan_en``. After
global placement the top's flops are split at the die's vertical centre line.
Each side is cut by height into 16 bands of equal count, and the northern
bands go to the chains of the northern banks. Chain i then runs from
``scan_in[i]`` through its western band, through chains 2j and 2j + 1 of bank
i / 4 (j = i % 4, as the RTL wires them), through its eastern band and out of
``scan_out[i]`` through a buffer. Within a band the order is a nearest-neighbour
walk from the chain's entry point. The SDFH flop has only a QN output, so the
chains invert from flop to flop.
