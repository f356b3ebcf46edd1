Bank placement: the planned 8 um band after the read halves left it
===================================================================

Each replica now answers a table read on its own result bus, so the two
read halves no longer cross between the replicas inside the bank. We took
the bank back from synthesis to the planned 8 um band, with the outline
as narrow as the aspect limit allows (135.864 x 176.58 um, aspect 1.2997).
The write buffers per replica, the row-free strip below the middle columns
and the band group from run ``bank-crossings`` stayed. Two fixes from that
run's scratch detailed route came in from the first trial: the pin fields
end 4 um short of the strip's mouths with pins at least three M5 tracks
apart, and the congestion estimate uses the kit's layer adjustment of 0.25
on M2 to M5. Synthesis of the new RTL gave 10,124 cells (1,377 um2), 120
fewer than before.

The first trial met timing but overflowed, almost all of it over the
upstream west SRAM column, where only M5 crosses:

.. code-block:: text

   worst slack max 33.3
   [INFO FLW-0122] Utilization 55.6% (cells and taps 2051 um2, macros 11236 um2, core 23917 um2).
   Total          1443302        335762           23.26%             7 /  9 / 777

The overflowing nets ran from the upstream result registers, in the band
below the west column, to output buffers and inverters that had been
legalized into the foot of the channel, and back to pins below the column.
The band group held each result register but not the inverter through
which some of them drive their port, and the band below the west column
was full. The other 60 gcells lay along the north edge on the ideal clock
net, which still reaches every flop in one net and which no tree will
follow.

The second trial added those inverters to the band group and left the
clock out of the estimate. The overflow rose to 1,223 (933 gcells), all
below and over the west column, because more cells now competed for the
same corner of band. The west field then held 137 lookup pins and all 143
write pins, against 137 pins in the east field. Splitting the write data
between the two fields (low half and controls west, high half east)
balanced them at 216 and 201 pins, and the third trial overflowed in 3
gcells only, at the corner where the upstream lookup nets turned from the
band below the west column into the channel. The fourth trial put each
replica's lookup pins below its own channel and the write halves below
the outer columns, and global routing converged:

.. code-block:: text

   worst slack max 62.9
   tns max 0.0
   worst slack min 24.0
   [INFO FLW-0121] SLVT cells 2225, 18.8% of placed cells.
   [INFO FLW-0122] Utilization 55.8% (cells and taps 2117 um2, macros 11236 um2, core 23917 um2).
   M2              344659         59780           17.34%             0 /  0 /  0
   M3              437817        143196           32.71%             0 /  0 /  0
   M4              338647         56966           16.82%             0 /  0 /  0
   M5              322042         65560           20.36%             0 /  0 /  0
   Total          1443165        325502           22.55%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - trial
     - band
     - WNS (ps)
     - overflow (gcells)
     - utilization
     - SLVT
   * - run ``bank-crossings``, read halves crossing, no layer adjustment
     - 11 um
     - +28.4
     - 0
     - 53.8%
     - 18.7%
   * - 8 um band, pins spread and clear of the mouths
     - 8 um
     - +33.3
     - 658
     - 55.6%
     - 18.9%
   * - port inverters in the band, clock out of the estimate
     - 8 um
     - +39.9
     - 933
     - 55.6%
     - 18.8%
   * - write data split between the fields
     - 8 um
     - +23.2
     - 3
     - 55.7%
     - 18.9%
   * - lookup pins below their channels
     - 8 um
     - +62.9
     - 0
     - 55.8%
     - 18.8%

The slack figures are at SS in the functional mode with ideal clocks and
estimated parasitics, and the SRAMs have a typical view only, so they are
estimates. The worst path runs from the clear counter to the SRAMs'
enables.

A scratch detailed route of the last trial's database (no clock tree, the
ideal clock routed as one net, four iterations, 6 threads, 7 min 47 s)
came close to clean, where the same route of run ``bank-crossings`` had
stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3963.
   [INFO DRT-0199]   Number of violations = 804.
   [INFO DRT-0199]   Number of violations = 554.
   [INFO DRT-0199]   Number of violations = 25.

Of the 25 markers, 17 lie in one spot at the west mouth of the strip (x =
46 to 49 um, y = 4 to 8 um, M2 to M4), where the upstream pin field ends,
and 4 are M4 spacing errors at the joint of each SRAM stack. The lowest
pin of the north SRAM lies 0.048 um above its edge, and the south SRAM's
blockage counts as wide metal, which needs 0.072 um. The SRAMs of a column
now stand one M4 pitch apart, which the band gives up (7.99 um instead of
8.03 um, still 22 rows). The final trial below has that change.

We also tried to spread the pins four tracks apart, to thin the pin field
at the west mouth further, but the west write field then had no room:

.. code-block:: text

   [WARNING PPL-0110] Constraint has 79 pins, but only 78 available slots.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The pins stay three tracks apart.

The same scratch route of the final database (8 min 18 s) ended at 54
markers, none of them at the stack joints:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3761.
   [INFO DRT-0199]   Number of violations = 729.
   [INFO DRT-0199]   Number of violations = 567.
   [INFO DRT-0199]   Number of violations = 54.

Thirteen are shorts of the ideal clock net, which the scratch route took
across the middle SRAMs on M4 at y = 125 um, and go away with a clock
tree. Of the other 41, 34 lie again at the west mouth (x = 45 to 50 um,
y = 0 to 10 um), 6 at x = 24 um in the band and 1 at x = 89 um. The west
mouth is the last crowded spot of the band. A soft blockage over the 4 um
of band before each mouth, to keep cells away from it, cost 34 ps at
placement (+20.7 ps) and left one gcell of overflow on M3, so it was
taken out again before any route.

.. list-table::
   :header-rows: 1

   * - database
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC markers
     - utilization
   * - run ``bank-crossings``
     - scratch detailed route
     - +28.4
     - 0
     - not reported
     - 0 (no adjustment)
     - 11,334
     - 53.8%
   * - lookup pins below their channels
     - scratch detailed route
     - +62.9
     - 0
     - +24.0
     - 0
     - 25
     - 55.8%
   * - SRAMs of a column one M4 pitch apart
     - scratch detailed route
     - +54.9
     - 0
     - +24.1
     - 0
     - 54 (13 on the ideal clock)
     - 55.7%

Hold is at SS with ideal clocks, so it says little until the clock tree
is built. The final placed bank has 11,859 cells and 3,288 taps, 18.8% of
the cells SLVT, and 186 nets with pins on both sides of its centre line,
mostly the write bus. From an empty build folder, ``make bank-place
bank-check`` (synthesis included) took 2 min 44 s, beside a detailed
route on 6 other threads, and gave the same figures. The floorplan
check passed, and ``signoff run --early`` on the placed DEF gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing.

Not run: clock tree, timing at FF and with extracted parasitics, and a
full detailed route with a clock tree. The scratch routes are not part of
the flow.
