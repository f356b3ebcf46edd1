Bank partition floorplan
========================

The bank partition ``lwaftr_bank`` holds two replicas of a quarter of the
table, each in four 256x128 SRAMs. The replicas stand side by side, upstream
(``u_up``) in the west half and downstream (``u_dn``) in the east half. Each
replica is a vertical logic channel between two SRAM columns, two SRAMs high,
and every SRAM's pin edge faces its channel. A band along the south edge
holds the port registers and carries every net between the two replicas,
because no horizontal layer crosses an SRAM below M6. All signal pins are on
the south edge, on M5.

.. code-block:: text

      west                                                         east
   +--------+-----------+--------+--------+-----------+--------+
   | up[1]  |           | up[3]  | dn[1]  |           | dn[3]  |
   |  MY    |  upstream |  R0    |  MY    | downstream|  R0    |
   +--------+  channel  +--------+--------+  channel  +--------+
   | up[0]  |           | up[2]  | dn[0]  |           | dn[2]  |
   |  MY    |           |  R0    |  MY    |           |  R0    |
   +--------+-----------+--------+--------+-----------+--------+
   | band: registers    |  crossing strip |    band: registers |
   +------------------------------------------------------------+
     wr low | up_req/res        clk          dn_req/res | wr high

The scripts are ``flow/bank/floorplan.tcl`` (outline, SRAMs, taps, pins),
``flow/bank/pdn.tcl`` (power grid) and ``flow/bank/place.tcl``. They find
the SRAMs by master and replica name, so slot ``s`` of a replica goes to its
west column for ``s`` = 0 or 1 and to its east column otherwise, south row
for even ``s``. The sizes below are set in ``flow/bank/settings.tcl``.

Data flow
---------

A lookup enters on the south edge below its own replica's channel, is
registered in the band (T1) and rises up the channel to the address pins
of all four SRAMs. The read words meet the syndrome logic and capture
registers beside each SRAM (T3), the corrected slots are compared (T4),
and the slot select feeds the result registers in the band (T5), next to
the result pins. Each replica answers on its own result bus, a table read
included, so no result bit leaves its half of the bank.

A write goes to both replicas, so the write port is the one bus that must
cross between them. Its low data half and its controls enter below the
west SRAM column, and its high data half below the east column. Each
half is registered in the band near its pins and crosses to the other
replica through the strip described below.

Crossings
---------

A net between the two replicas can only pass below the back-to-back middle
columns. The placed bank of run ``bank-band-pins`` has 186 nets with pins
on both sides of its centre line. Most of them are the write data and
controls, and the rest are the clear, reset and scan nets. Before the
read halves stayed on their replica's bus, about 310 nets had to cross
(run ``bank-crossings``). Three rules keep the crossings in the band:

* The band below the middle columns has no rows apart from the lowest,
  which runs through to join the two halves of the supply grid and is
  blocked for cells (run ``bank-grid-row``). Above that row all of M2 to
  M4 is left to the crossings. Only the clock, the reset, the scan enable
  and the pins of scan chains 3 and 4 lie below the middle columns.
* The port registers, and the logic between them and the replicas' own
  registers, are held to the rest of the band during placement (1,750
  cells, 258 um2). This takes in the write data gating, the address
  select, the slot select and the inverter that some result registers
  drive their port through.
* Each write data bit drives one buffer for each replica, placed at the
  foot of that replica's channel. A bit reaches the SRAMs of both replicas
  at the same height, so without these its tree would run straight across
  the middle columns.

The crossings leave the strip at its two mouths, and the west one, where
the upstream pin field ends, is the most crowded spot of the band. The
band held 824 hold buffers in run ``bank-grid-row``, most of them on the
input ports and on scan hops, and its detailed route kept 732 violations
there, at x 23 to 41 um. With the clock tree, chain order and port delay
cells described below, 166 hold buffers remain, the global route has no
overflow at the kit's layer adjustment of 0.25, and the band routes clean
(run ``bank-port-delay``).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - from
   * - SRAM
     - 16.72 x 84.0 um
     - ``fakeram_256x128`` LEF
   * - SRAM columns
     - 4 x 16.72 = 66.88 um
     - two per replica
   * - SRAM stack
     - 2 x 84.0 + 0.048 = 168.048 um
     - two SRAMs high, one M4 pitch apart
   * - south band
     - 7.99 um, of which 22 rows (5.94 um) hold cells
     - core height less the stack, see below
   * - core height
     - 652 rows of 0.27 um = 176.04 um
     - two SRAMs and an 8 um band, rounded up to rows
   * - die height
     - 176.04 + 2 x 0.27 = 176.58 um
     - one row of margin at the south and north edges
   * - channels
     - 2 x 34.48 um
     - aspect limit of 1.3
   * - die width
     - 135.864 um (2,516 sites)
     - columns and channels, rounded up to sites
   * - keep-out
     - 2 um, 3.5 um at the pin edges
     - around each SRAM, rows cut back by the same width

Synthesis gives 10,124 cells (1,377 um2). Scan, taps, port and write
buffers and repair bring the placed cells and taps to 2,088 um2, and the
eight SRAMs take 11,236 um2. At 56% utilization that would make a core of
about 23,790 um2. The height is fixed by the SRAM stack and the band, and
the aspect limit then sets the smallest width, 176.58 / 1.3 = 135.83 um,
so 135.864 um (aspect 1.2997). The core is 135.864 x 176.04 = 23,917 um2,
which is 0.5% above the figure for 56%. The placed utilization is 55.7%
(run ``bank-band-pins``), and with the clock tree and its 166 hold buffers
the routed bank is at 56.3% (run ``bank-port-delay``).

Each micron of band costs about 0.8 points of utilization. The band went
to 11 um in run ``bank-crossings``, when the read halves still crossed,
and is back at the planned 8 um. Global routing of the placed bank with
the kit's layer adjustment of 0.25 on M2 to M5 has no overflow, with
17% of M2, 33% of M3, 17% of M4 and 20% of M5 in use (run
``bank-band-pins``).

The two SRAMs of a column stand one M4 pitch (0.048 um) apart. The lowest
pin of the north SRAM lies 0.048 um above its edge, and the south SRAM's
blockage counts as wide metal, which needs 0.072 um from any wire. Abutted,
they left one spacing error at every stack in a trial detailed route.

At the pin edges the rows stop 3.5 um short of the SRAM. The column beside
a pin field carries the read data nets that climb to their capture
registers and the address and write nets that pass them, and with rows
2 um away the router was left with only the M5 track over the SRAM's edge,
whose via reached into the SRAM (3 markers, run ``bank-port-delay``). The
M5 track over each pin edge is also obstructed for the global route. The
route is then clean (run ``bank-pin-edge``). Four M5 supply straps that
lie over the widened keep-outs feed no rail there, so the grid generator
trims them to the band.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - south edge, from the west edge
   * - ``wr_valid``, ``wr_read``, ``wr_swap``, ``wr_replica``,
       ``wr_bucket``, ``wr_slot``, ``wr_data[63:0]``
     - 0 to 17.26 um, below the west column
   * - ``up_req_*``, ``up_res_*``
     - 17.26 to 47.20 um, below the upstream channel
   * - ``clk``
     - the middle, within 1 um
   * - ``dn_req_*``, ``dn_res_*``
     - 88.64 to 120.83 um, below the downstream channel
   * - ``wr_data[127:64]``
     - 120.83 um to the east edge, below the east column
   * - ``scan_in[i]``, ``scan_out[i]``
     - the i-th eighth of the edge
   * - ``rst_n``, ``scan_en``
     - free (both came to the middle)

Every pin is on M5, at least three M5 tracks (0.144 um) from the next,
and 0.1 um clear of the supply straps. The two pin fields end 4 um short
of the mouths of the crossing strip, and the boundaries between groups
follow from the pin counts, so both fields are equally full. Each
replica's lookup pins lie below its own channel, so their nets rise
straight into it. With the lookup pins below the outer columns instead,
every lookup net turned the corner between band and channel, and global
routing overflowed there (run ``bank-band-pins``). The clock pin sits at
the middle so that the two replicas' trees start at equal distances. The
top's spine runs along the whole south edge, so any position suits it.

Each input port reaches its register through a delay cell (``HB4xp67``,
about 35 ps at FF) instead of a plain buffer. An input may change at the
registers' mean clock arrival (minimum input delay 0), and with 5% OCV on
the unshared tree, the 8 ps hold uncertainty and the 6 ps margin a port
register needs about 30 ps of path from its pin at FF. With a plain buffer
nearly every input got a second cell from hold repair in the pin fields
(run ``bank-clock-trunks``).

Power grid
----------

M1 and M2 carry the rails of every row. Vertical M5 straps (0.12 um wide,
a VDD and VSS pair every 5.4 um, 0.072 um apart) take vias from the M2
rails and run across the SRAMs, where they drop onto the SRAMs' M4 supply
pins. The straps are the bank's supply pins, so the top reaches them from
M6. Nothing of the grid lies above M5.

The rails are the grid's only horizontal metal, so the lowest row runs
whole through the crossing strip. Without it nothing joined the west and
east halves, and the supplies of the four middle SRAMs were cut off (run
``bank-signoff``, fixed in run ``bank-grid-row``). The static drop is 0.567%
against the bank's 1.0% share (run ``bank-pin-edge``, 0.333% before the
four straps were trimmed).

Scan
----

Every flop is replaced by the kit's scan flop (``SDFHx1`` to ``SDFHx3``,
same drive and Vt) after the floorplan, and the SE pins of the flops and of
the 29 clock gates go to ``scan_en``. Placement repairs ``scan_en`` for
slew, capacitance and fanout with the functional case analysis released,
because it is timed only in shift mode. After global placement the flops are
cut into eight vertical strips of equal count from west to east, and each
strip becomes one chain from ``scan_in[i]`` to ``scan_out[i]``. A chain
climbs the west half of its strip and comes back down the east half, so it
starts and ends near the south edge. The kit's scan flop has only QN, so
each chain inverts from flop to flop. The 2,275 flops give chains of 284
and 285 flops.

Each chain then takes its flops gate by gate, in the order in which the
location stitch first reached each clock gate's flops, and keeps its ends.
A QN to SI hop has no logic to delay it, so a hop between the subtrees of
two gates misses hold at FF. Stitched by location alone, 273 hops needed a
hold buffer (run ``bank-grid-row``). By gate, a chain crosses between
subtrees 7 to 13 times, and 25 hops needed one (run ``bank-clock-trunks``).

Clock tree
----------

The clock pin lies at the middle of the south edge, below the crossing
strip, which has no rows. Its net is the root of the tree and runs along
the band to one BUFx16f trunk at the foot of each channel. Each trunk
drives the clock gates of its half, one BUFx8 for its half's free flops,
and a BUFx4 beside each of its four SRAMs' clock pins, which stands in for
a gate's delay. The tree builder adds only the subtrees below these cells,
with BUFx4 to BUFx12 on M4 and M5, estimated as M5. Each branch is then
balanced at FF by BUFx4 cells ahead of its gate, until its sinks' mean
arrival lies within half a buffer (about 7 ps) of the latest branch's, so
the SRAMs arrive within the spread of their flops. The write port's gate
drives all 142 write port registers, on both sides of the strip, so its
subtree is the one that crosses it.

The top balances its own flops to the bank's insertion as the views give
it (routed bank of run ``bank-port-delay``, each view written alone):

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree path, earliest (ps)
     - clock tree path, latest (ps)
   * - SS
     - 217.8
     - 281.0
   * - TT
     - 162.3
     - 222.3
   * - FF
     - 130.5
     - 188.2

Timing views
------------

The top reads the bank's abstract LEF and its Liberty views at SS, TT and
FF from ``build/bank``. Each view is written in its own session with one
corner loaded, so that no view takes another corner's clock-to-output.
The views are written from ``flow/bank/abstract.sdc``, which has the port
budgets but no driving cells, because ``write_timing_model`` would count
the clock port's driver into every arc. The functional and shift
constraints read the drivers from ``constraints/lwaftr_bank_drivers.sdc``.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database to these rules:
utilization 56 +/- 3% (cells, taps and macros over the core), a keep-out
on every SRAM side that faces rows and no row inside it, every signal pin
on the south edge on M5, west columns MY and east columns R0 with every pin
edge facing a channel, eight balanced chains that hold every scan flop,
``scan_en`` on every SE pin, and M5 as the flow's top routing layer.
