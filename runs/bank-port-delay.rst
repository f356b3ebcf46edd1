Bank: input ports through delay cells, band routed
==================================================

After the clock tree of run ``bank-clock-trunks``, 285 of the bank's 310
hold buffers still sat between an input port and its port register, in
the band's pin fields. An input may change at the registers' mean clock
arrival (minimum input delay 0). The port register's clock is derated
late and the reference register's early, so 5% OCV on the unshared tree
(about 15 ps at 147 ps of insertion at FF), the 8 ps uncertainty, the
register's hold time and the 6 ps margin ask for about 30 ps of path from
the pin, and the port buffer (BUFx2) gives about 16 ps:

.. code-block:: text

   clk (in) .. _16846_/GCLK .. capture_data[107]/CLK   145.9   reference, early
   wr_data[15] (in)                                       2.8
   input1971/Y (BUFx2_ASAP7_75t_R)                       15.5
   op_data[15]/D                                        164.8   data arrival
   op_data[15]/CLK                                      161.4   late
   clock uncertainty 8.0, library hold time 6.0         175.5   data required
                                                        -10.7   slack

Clocking the port registers early only moved the misses one stage on
(run ``bank-clock-trunks``). The budgets and the OCV are the sign-off's,
so every input needs that delay, and the cheapest place for it is the port
buffer itself.

Changes
-------

- ``flow/bank/place.tcl``: ``buffer_ports`` puts the kit's HB4xp67 delay
  cell (about 35 ps at FF) on every input port and a BUFx2 on every
  output. The HB cells stay barred for every other use.
- ``flow/bank/grt.tcl``: the global route keeps the kit's layer adjustment
  of 0.25, so that its guides count the tracks that pin access takes in
  the band. Run ``bank-grid-row`` had to run at 0.10, since 0.25 did not
  converge with its 824 hold buffers.
- ``flow/bank/route.tcl``: six threads, and at most 8 iterations.
- ``flow/bank/eco.tcl``: the nets that the router's report still names
  lose their wires and are routed again.

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 34 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   [INFO FLW-0132] Worst max slack at SS 26.6 ps.
   [INFO FLW-0132] Worst min slack at FF 5.7 ps.

At the kit's adjustment the global route converged with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              344474         61786           17.94%             0 /  0 /  0
   M3              437778        152370           34.81%             0 /  0 /  0
   M4              338645         63424           18.73%             0 /  0 /  0
   M5              321510         64445           20.04%             0 /  0 /  0
   Total          1442407        342025           23.71%             0 /  0 /  0
   [INFO FLW-0141] global route: worst max slack at SS -67.7 ps.
   [INFO FLW-0141] global route: worst min slack at FF -14.2 ps.
   [INFO RSZ-0032] Inserted 138 hold buffers.
   [INFO FLW-0141] global route after repair: worst max slack at SS 8.8 ps.
   [INFO FLW-0141] global route after repair: worst min slack at FF 2.1 ps.

At 0.10 the same database took 68 hold buffers at global route and left
+6.1 ps of hold, but its guides count tracks that the router cannot use
in the band.

Detailed route
--------------

.. code-block:: text

   violations by iteration: 5054 1164 908 110 42 10 10 3
   [INFO FLW-0142] Detailed route leaves 3 violations.
   [INFO FLW-0141] extracted: worst max slack at SS -0.9 ps.
   [INFO FLW-0141] extracted: worst min slack at FF 3.1 ps.

The iterations took 10, 14, 9, 5, 3, 4, 1 and 13 minutes on six threads (59 in all),
against 14 to 19 minutes each in run ``bank-grid-row``. The band is clean.
The three violations left (a short, a spacing and an end-of-line keep-out
on M4) are all on ``u_dn.g_sram[0].u_sram.read_data[4]`` where it leaves
the SRAM's pin at x 84.6 um, y 17.1 um, beside a VDD strap.

A second route of that net alone (its wires destroyed, then
``detailed_route`` on the routed and filled database) went to 150
violations in its first pass and back to the same 3 after five, and was
stopped in its first stubborn pass after 36 minutes. It is not in the
flow.

ECO, GDS and views
------------------

.. code-block:: text

   [INFO FLW-0151] ECO round 1: 1 failing endpoints, 18 swaps.
   [INFO FLW-0141] final: worst max slack at SS 0.9 ps.
   [INFO FLW-0141] final: worst min slack at FF 3.1 ps.
   [INFO FLW-0141] final: worst min slack at SS 24.1 ps.

The worst hold path at FF runs from ``dn_key[14]`` to ``u_dn.t2_key[14]``,
a QN and an inverter. The flow's slew, capacitance and fanout report is
empty. The LEF keeps the outline (135.864 x 176.58 um) and every pin of
the committed views. The views give the bank's clock tree path as
follows (each corner written in a session of its own):

.. list-table::
   :header-rows: 1

   * - corner
     - ``bank-grid-row``, earliest to latest (ps)
     - ``bank-port-delay``, earliest to latest (ps)
   * - SS
     - 280.2 to 413.6
     - 217.8 to 281.0
   * - TT
     - 212.4 to 314.4
     - 162.3 to 222.3
   * - FF
     - 173.4 to 262.6
     - 130.5 to 188.2

.. image:: images/lwaftr_bank_port_delay.png
   :width: 480

Sign-off
--------

``signoff run signoff/lwaftr_bank.toml --out build/signoff-bank-port-delay``
(full run, 12 minutes):

.. code-block:: text

   SIGNOFF FAIL lwaftr_bank (not signed off): 24 passed; failed: drc, lvs,
   slack, electrical; open: routing
   routing   3 router markers on u_dn.g_sram[0].u_sram.read_data[4] at 84.6, 17.1 um
   slack     setup +0.9 ps at SS, hold +3.1 ps at FF (dn_key[14] to u_dn.t2_key[14])
   clocks    port skew 24.2 ps at SS (at most 50), clock slew 47.0 ps at TT (at most 60)
   lvs       0 shorts, 0 of 13,976 nets open
   ir        drop 0.289% on VDD, 0.333% on VSS (at most 1%)

drc, lvs, slack and electrical failed only because their pending rows
(``drc:rule/*``, ``lvs:shorts``, ``slack:hold/*``, ``electrical:slew/*``)
no longer have anything to cover: the DRC deck (its 13,789 markers are all
of classes that a stock block has), the shorts, hold at every corner and
the slew and capacitance limits all pass. Only the routing row
stays, with this run's three markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-grid-row``
     - ``bank-port-delay``
   * - hold buffers, tree and global route
     - 591 + 233 = 824
     - 28 + 138 = 166
   * - hold buffers in the band (y below 8.3 um)
     - 238
     - 15
   * - clock tree path at SS, latest (views)
     - 413.6 ps
     - 281.0 ps
   * - clock tree path at FF, latest (views)
     - 262.6 ps
     - 188.2 ps
   * - global route overflow
     - 0 at 0.10, no convergence at 0.25
     - 0 at 0.25
   * - detailed route violations
     - 732 after 13 iterations
     - 3 after 8 iterations
   * - setup at SS, hold at FF (sign-off)
     - +4.3 ps, -6.5 ps
     - +0.9 ps, +3.1 ps
   * - pins over the slew limit (sign-off)
     - 16
     - 0
   * - LVS shorts, DRC markers of classes beyond a stock block's (sign-off)
     - 48, 70
     - 0, 0

The outline and the pins are unchanged (135.864 x 176.58 um, 23,991 um2,
aspect 1.2997), so no pin moved.

Not checked and open
--------------------

Hold at FF keeps 3.1 ps, below the 4 to 6 ps that flat timing may take
from it. The worst paths are the lookup pipeline's QN and inverter from
the port registers to ``t2_key``. The route's three markers at the SRAM
pin were not removed. Flat timing across the top was not run on this
bank, and the committed views were not refreshed. The ECO's hold repair
was not tried, since it needs another detailed route.
