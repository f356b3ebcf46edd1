Top detailed route, ECO and GDS: first pass
===========================================

The top's detailed route started from the global-route database of run
``top-grt`` (setup -556.7 ps at SS, hold -98.9 ps at FF after repair), on
ten threads, stopped after its second iteration, and went on through fill,
extraction, the Vt-swap ECO and the GDS. It was run from a scratch folder
with the committed scripts (``flow/top/route.tcl`` with
``TOP_ROUTE_ITER=1``, ``flow/top/eco.tcl``, the GDS rule of
``flow/common/gds.mk``), and its results were copied into ``build/top``
for ``signoff run``.

That global route was built on the bank's views from its global route.
The views committed since come from the routed bank of run
``bank-signoff``: the LEF is the same, and only the Liberty timing differs.
The top's GDS holds the layout of that routed bank, ``build/bank/final.gds``,
whose supply grid is in pieces (see ``bank-grid-row``).

.. image:: images/lwaftr_top_routed.png
   :width: 480

The picture is ``build/top/final.def`` with M6 and above hidden: the four
banks in their cluster, the 8 um spine between the rows, the west strip,
and the east strip with the prefix SRAMs and the shadow SRAMs.

Detailed route
--------------

Each iteration took more than an hour: the first 67 minutes on ten
threads, the second about 100 minutes while the bank's route ran beside
it on six threads. A bug stopped the stage after fill: the shared
extraction procedure needed ``::kit_dir``, which the top's setup did not
set (fixed in ``flow/top/setup.tcl``; the extraction, reports, ECO and GDS
were run again from the written ``routed.odb``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58853.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 34380.      (iteration 1)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1157      0    691      0    201      0     86      0
   EOL                  0   1073      0    569      0    818      0    198      0    107      0      8
   Metal Spacing       19   1055      0   2462      0   1177      0    302      0    348      0     33
   Short                0   5344    199   1036     52   3125     42    317     14    567     10     31
   [INFO FLW-0212] Detailed route leaves 34380 violations.
   [INFO ANT-0002] Found 0 net violations.

Where they are: the router's report lists 31,010 markers (at most 10,000
of a kind). Counted in 40 um squares, 29,000 of them lie in the row of
squares at y 160 to 200 um, and counted by 2 um of height, 28,495 lie
between y 176 and 184 um: the spine, where the port edges of all four
banks face each other across 8 um. The rest of the die, strips included,
has a few hundred.

.. code-block:: text

   y (um)   markers        y (um)   markers
   174           57        182         7348
   176         1590        184          488
   178         8799        186           63
   180        10758

The global route had no overflow in the spine, after 32 rounds of rip-up
there. It counts the tracks of M2 to M5 in the spine as free, but every
bank pin enters the spine on M5 three tracks from the next, and each
net must turn there. Next to judge at global route: keep cells out of the
spine, give the spine's M2 and M4 less capacity so that the turns climb
to M6 over the banks, and widen the spine to the 10 um that the
specification allows for a channel.

Timing after extraction and ECO
-------------------------------

.. code-block:: text

   [INFO FLW-0211] extracted: worst max slack at ss -536.5 ps.
   [INFO FLW-0211] extracted: worst min slack at ff -114.0 ps.
   [INFO FLW-0151] ECO round 1: 1117 failing endpoints, 5118 swaps.
   [INFO FLW-0151] ECO round 2: 298 failing endpoints, 327 swaps.
   [INFO FLW-0151] ECO round 3: 223 failing endpoints, 115 swaps.
   [INFO FLW-0214] ECO: 5560 Vt swaps.
   [INFO FLW-0211] final: worst max slack at ss -270.0 ps.
   [INFO FLW-0211] final: worst min slack at ff -114.5 ps.

The worst setup path after the ECO lies within the engine, and clock skew
makes most of it: its launch flop's clock arrives at 777.6 ps and its
capture flop's at 521.7 ps.

.. code-block:: text

   Startpoint: u_engine.u_settle.queue_count[1]$_SDFF_PN0_
   Endpoint: u_engine.op_bucket[7]$_SDFFE_PN0P_
     777.6  777.6   clock network delay (propagated)
            1787.9   data arrival time
     521.7 1521.7   clock network delay (propagated)
           -270.0   slack (VIOLATED)

The worst hold path is inside the merge unit's IPv6 delay line,
``u_merge.us_t6_ip6_src[18]`` to ``[34]``, at -114.5 ps. The routed tree's
skew, not the logic, decides both, as in run ``top-grt``. The 5,560 swaps
raise the top's SLVT share (see the targets check).

The ECO's report (``report_check_types``, all corners) lists 489 pins
over the 320 ps slew limit and 10 over their capacitance limit. The worst
slews, 1,306 to 1,560 ps, are on the scan-enable pins of the clones of one
split clock gate (``_42017__split1`` to ``3``); the next are near 900 ps on
long data nets.
