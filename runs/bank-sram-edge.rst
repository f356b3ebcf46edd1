Bank: hold delay cells and the SRAM pin edge, as an ECO
========================================================

Run ``bank-port-delay`` left the bank with +3.1 ps of hold at FF and three
router markers on one net. Flat timing reads a block's hold 4 to 6 ps worse
than the block alone, so the bank needs at least +6 ps. This run takes both
up as an ECO on the routed database of that run (``build/bank/routed.odb``),
so that the hour of detailed routing is not repeated. The placement, the tree
and the first route are unchanged.

The ECO is not kept. Its detailed route wrote back 450 patches where the
first route had 21,715, and sign-off found 11,099 routing markers where run
``bank-port-delay`` had three. The flow stays at the ECO of that
run, and the script of this one stands in commit ``8a48ddc``.

Hold delay cells
----------------

At FF, 128 endpoints of the routed bank had less than 10 ps of hold and 65
less than 8 ps. Nearly all are the lookup key stages (``dn_key`` to
``u_dn.t2_key``, ``t2_key`` to ``t3_key`` in both replicas) and a few scan
hops, every one with over 790 ps of setup slack at SS:

.. code-block:: text

   u_dn.t2_key[14]$_DFFE_PP_/D    hold   3.1  setup 823.7  from dn_key[14]$_DFFE_PP_/QN
   u_dn.t2_key[15]$_DFFE_PP_/D    hold   3.8  setup 823.6  from dn_key[15]$_DFFE_PP_/QN
   u_up.g_slot[1].data_q[39]/SI   hold   4.7  setup 797.3  from u_up.g_slot[0].capture_data[1]/QN

The ECO script put the kit's smallest delay cell
(``HB1xp67_ASAP7_75t_R``) in front of every endpoint under 8 ps at FF,
legalized the new cells with every other cell locked, and routed the changed
nets again. Only those cells moved.

.. code-block:: text

   [INFO FLW-0146] ECO: 65 hold delay cells.
   total displacement         39.2 u
   max displacement            2.3 u
   [INFO FLW-0141] rerouted: worst min slack at FF 7.6 ps.

The Vt swaps of the ECO then took setup back above zero:

.. code-block:: text

   [INFO FLW-0141] rerouted: worst max slack at SS -0.6 ps.
   [INFO FLW-0151] ECO round 1: 1 failing endpoints, 13 swaps.
   [INFO FLW-0141] final: worst max slack at SS 1.9 ps.
   [INFO FLW-0141] final: worst min slack at FF 7.6 ps.

The worst hold path at FF was then ``u_up.t2_key[33]`` to ``u_up.t3_key[33]``
at +7.6 ps. The worst setup path was unchanged (``u_dn.t3_read`` to
``u_dn.g_slot[1].data_q[39]``).

The SRAM pin edge
-----------------

The three markers of run ``bank-port-delay`` are one via. The read data net
``u_dn.g_sram[0].u_sram.read_data[4]`` leaves its pin (``rd_out[4]``, at
y 9.47 um, in line with one of the SRAM's M4 VDD rails) eastwards on M4, and
then climbs to its loads at y 15.5 to 18.3 um on the M5 track at x 84.636 um.
The SRAM (``MY``) ends at x 84.640 um, so that track lies over its pin edge.
At the top, the router drops from it to M4:

.. code-block:: text

   NEW M5 ( 84636 8172 ) ( * 17100 )
   NEW M4 ( 84636 17100 ) VIA45

The via's M4 enclosure reaches 27 nm into the SRAM's M4 obstruction (the
short) and ends 21 nm from the end of its VDD rail (the spacing and the
end-of-line keep-out). We take it that the M5 tracks east of the edge in
that gcell column are full with the other read data nets of the pin field,
which climb to their capture registers too, so that the track over the SRAM
is the only one left. We did not count them.

The ECO tried two cures, each with the hold cells above in the same route:

- V4 was barred to signal nets over every SRAM (an obstruction with the
  supply nets exempt, since the straps' vias drop onto the SRAM rails
  there), and every net with a wire in the window around the markers (x 83.9
  to 89.6 um, y 7.8 to 18.6 um, 305 nets) was routed again in detail on its
  old guides. After 10 iterations (1,928 violations after the first, and 38
  minutes for the stage on six threads) the same via came back, with a
  fourth marker for the obstruction that it crosses.
- Then the 52 nets with a wire in the pin edge column (x 84.3 to 85.0 um)
  were also routed again globally, with half the M5 capacity in the
  column at every SRAM pin edge. The net took a new path,
  and after 10 iterations (692 violations after the first, 31 minutes
  for the stage) it
  drops from the same track at y 11.2 um instead, onto the pin of
  ``read_data[10]``:

.. code-block:: text

   [INFO FLW-0142] ECO detailed route leaves 6 violations.
   Short            read_data[10] and read_data[4]   84.616 11.184  84.773 11.208  M4
   Short            u_macro and read_data[4]          84.613 11.184  84.640 11.208  M4
   Lef58EolKeepOut  read_data[10] and read_data[4]    three, at 84.613 11.184 to 11.208  M4
   Cut Short        obstruction and read_data[4]      84.624 11.184  84.640 11.208  V4

Its short to ``read_data[10]`` is a real one, and a sign-off run on that
database, stopped after its LVS check, failed on it (``1 shorts:
u_dn.g_sram[0].u_sram.read_data[10] to u_dn.g_sram[0].u_sram.read_data[4]``).
The first cure, whose markers touch only the SRAM's obstruction and its VDD
rail, went on to the GDS and sign-off.

So the marker follows the net and not the guides: the column has too few
M5 tracks for the read data nets of this SRAM's pin field. The cure lies in
the placement of the capture and syndrome logic beside the pins, or a
placement blockage along the pin edges, which this run did not try, since
it means a new placement and an hour of routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-port-delay``
     - ECO, old guides (signed off)
     - ECO, rerouted globally
   * - hold delay cells
     - 0
     - 65
     - 65
   * - nets routed again
     - 1
     - 370
     - 117
   * - router markers
     - 3
     - 4, same via
     - 6, same net at y 11.2 um
   * - routing markers (sign-off)
     - 3
     - 11,099
     - not run
   * - setup at SS, flow (ps)
     - +0.9
     - +1.9
     - +1.3
   * - hold at FF, flow (ps)
     - +3.1
     - +7.6
     - +7.6
   * - hold at SS, flow (ps)
     - +24.1
     - +25.9
     - +25.0

The abstract LEF of the first cure was unchanged (the obstruction does not
reach it). Its views gave the clock tree path within 2.5 ps of run ``bank-port-delay``:
220.2 to 280.2 ps at SS, 164.4 to 221.5 ps at TT and 132.3 to 187.4 ps at
FF. The antenna check found no violations.

.. image:: images/lwaftr_bank_sram_edge.png
   :width: 480

Sign-off
--------

``signoff run signoff/lwaftr_bank.toml --out build/signoff-bank-sram-edge``
(full run on the first cure, 13 minutes):

.. code-block:: text

   SIGNOFF FAIL lwaftr_bank (not signed off): 26 passed; failed: drc, lvs;
   open: routing; not applicable: frozen, antenna, rebuilt, levels, faults
   slack     setup_slack_ns=0.001913 hold_slack_ns=0.007591 (all 36 items pass)
   lvs       fail gds/wires: 2 wires ... missing from the GDS: on M2 at
             43.896 7.173 um, on M2 at 26.796 85.005 um (no shorts)
   drc       the same gds/wires, and M2.S.6 137, M3.S.6 770, V1.M2.EN.2 7,526,
             rules that stock blocks do not break
   routing   11,099 markers, see below

Hold at FF (+7.6 ps) and setup at SS (+1.9 ps) agree with the flow's own
figures. The drc and routing failures have one cause, and the lvs failure
another, both below.

GDS wires
---------

The detailed route of the ECO writes every net that it touched again, as
chained paths. Three of them end on a 3 nm M2 stub with no extension past
a via, and KLayout's DEF reader joins such a stub into the path before it
and drops it, with a warning only:

.. code-block:: text

   VIA45 ( * 7740 ) VIA45 ( 43677 * ) VIA34 ( * 7173 ) VIA23 ( 43890 * )
   ( 43893 * 0 ) ;
   Warning: Joining path (or parts of it) because of short-edged begin or
   end segments (layer M2 (20/0), first point 174708,28692)

In run ``bank-port-delay`` the same stub of ``u_up.g_slot[2].data_low[0]``
stood as a path of its own (``NEW M2 ( 43890 7173 ) ( 43893 * 0 )``) and
reached the GDS. Sign-off's LVS missed two of them. With those two written as
paths of their own in a scratch copy of the DEF, KLayout no longer warned
about them, but that GDS was not signed off.

The same route wrote back only 450 patches (``RECT`` in the DEF) where the
route of run ``bank-port-delay`` had 21,715. The router's own check after
its tenth iteration counted 4 violations, but sign-off reads the wires back
from a DEF and checks them again, and found the missing patches:

.. code-block:: text

   8102 Min Area/M2
   1038 Corner Spacing/M3
    808 Min Area/M4
    531 Min Area/M3
    466 Corner Spacing/M4
    150 Corner Spacing/M2
      4 on u_dn.g_sram[0].u_sram.read_data[4] (Short, Metal Spacing and
        Lef58EolKeepOut on M4, Cut Short on V4)

An ECO that routes in detail on this bank must therefore route every net
again from its guides, or keep the patches, before it can be signed off.

Not checked and open
--------------------

The three router markers of run ``bank-port-delay`` stay, and so does its
hold of +3.1 ps at FF, since the flow and ``build/bank`` are back at that
run's ECO and final database. The delay cells are the cure for hold, but
they need an ECO route that keeps the patches, which was not tried. The
stamp of the ``cts`` stage was rewritten to the hash of the current
``flow/bank/cts.tcl``, whose change since the tree was built is in comments
only, so that make did not rebuild the tree and everything after it. Flat
timing across the top was not run on these views.
