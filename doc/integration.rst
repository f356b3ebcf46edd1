Anole-LWAFTR integration notes
==============================

The slice is delivered as one hard block, ``lwaftr_top``, which the chip
places once per packet pipeline. It is a square of 361.8 um, which
contains four placements of the bank partition ``lwaftr_bank`` and four
SRAMs of its own. It runs on one clock and one synchronous reset, talks to
the packet parser, the encapsulation stage and the CPU port over registered
ports, and takes its supply from the chip's bump array through its own M8
and M9 straps. The outline and the pin positions below are those of the
placed top of run ``top-place-bank-views``. The floorplan script derives
them from the bank's abstract, so they can still move with the bank. No run
has reached routing yet, so every power and timing figure is an estimate,
and the views are not built yet. The top floorplan document gives the
derivation.

What the slice needs from the chip
----------------------------------

Clock
~~~~~

``clk`` runs at 1.0 GHz in function and 100 MHz in scan shift, and is the
only clock. The pin is on the west edge, on the centre line of the spine
between the two rows of banks, at y = 180.83 um. The port budgets assume
that the pin is driven like a ``BUFx4_ASAP7_75t_R``. The slice builds its
own tree along the spine and balances the banks and its own flops inside the
block, so the chip sees one clock sink whose insertion delay comes from the
slice's Liberty view.

Reset
~~~~~

``rst_n`` is active low and synchronous to ``clk``. The slice has no
synchronizer of its own, so the chip synchronizes the reset beside the CPU
port and brings it to the slice with the configuration port's budget of
550 ps. A reset of one cycle is enough. After the reset ends the slice
clears its tables for 2,048 cycles and keeps its readies low until then.
The slice has one clock domain, so a reset always covers all of it. What
the ports do around a reset is given in the interface document (section
"Reset").

Scan
~~~~

The slice has 16 scan chains and a scan enable, which the chip's test
controller drives. Each chain passes through the top's own flops and two
chains of one bank. ``scan_en`` must be held at 0 in function, and shift
runs at up to 100 MHz. The chains invert from flop to flop, because the
kit's scan flop has only an inverted output. The order and length of each
chain come from the scan report of the final run (planned).

Power
~~~~~

The slice has one supply, ``VDD``, and ground, ``VSS``. The estimate at
full rate is about 200 mW, most of it (168 mW) in the 36 SRAMs. The table
SRAMs run at full rate, because the lookups of every cycle read all slots
of their buckets in every bank.

.. list-table:: Power by level (estimated)
   :header-rows: 1

   * - part
     - power
     - current at 0.7 V
   * - each bank, of four
     - about 46 mW
     - about 66 mA
   * - the top's own logic and SRAMs
     - about 16 mW
     - about 23 mA
   * - slice, on ``VDD`` and returned on ``VSS``
     - about 200 mW
     - about 290 mA

The density is about 1.5 W/mm2 over the slice and 1.9 W/mm2 over the
banks. The static drop from the bumps to any cell is held to 3% per rail,
split as 2.0% for the top's grid and 1.0% for the banks'. The slice's IR
check models the chip's bumps as each rail on a 50 um lattice, offset by
25 um from the other rail's, with 16 um pads over the M9 straps. That is
about 49 bumps per rail over the slice, about 6 mA each. The check must be
run again with the chip's real bump positions, and the drop in the chip's
package and bumps is outside the 3%.

Routing layers
~~~~~~~~~~~~~~

Inside its outline the slice uses every metal layer. M1 to M7 carry its
signals and M8 and M9 its power straps, so the chip routes no signal over
the slice. The bumps above the slice feed its M9 straps directly. The banks
use M1 to M5 only, and the top routes over them on M6 and M7.

Ports
-----

Port budgets count from the mean clock arrival at the slice's port
registers. The chip side has the "outside" figure, and every minimum delay
is 0 ps. Positions are the pins' centres in run ``top-place-bank-views``,
measured from the south-west corner of the die, as y on the west and east
edges and as x on the south edge. The first routed run will confirm them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - position (um)
     - outside
     - driver, load
   * - ``clk``
     - west, M4
     - 180.83, on the spine's centre line
     - clock pin
     - BUFx4_ASAP7_75t_R
   * - ``us_req_*`` (with ``us_req_ready``)
     - west, M4
     - 184.86 to 277.50
     - 400 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ds_req_*`` (with ``ds_req_ready``)
     - west, M4
     - 145.64 to 176.84
     - 400 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``us_vdt_*``, ``ds_res_*``
     - east, M6
     - 149.20 to 212.18
     - 450 ps
     - 20 fF
   * - ``cfg_in_*``, ``cfg_out_*``, ``rst_n``
     - south, M7
     - 313.04 to 355.92
     - 550 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_in[7:0]``
     - west, M4
     - 290.84 to 297.56
     - 40% of the period
     - BUFx4_ASAP7_75t_R
   * - ``scan_en``, ``scan_in[15:8]``
     - west, M4
     - 113.15 to 120.83
     - 40% of the period
     - BUFx4_ASAP7_75t_R
   * - ``scan_out[7:0]``
     - east, M6
     - 230.86 to 237.58
     - 40% of the period
     - 10 fF
   * - ``scan_out[15:8]``
     - east, M6
     - 124.11 to 130.83
     - 40% of the period
     - 10 fF

Every output comes straight from a flop. The verdict and result ports have
no ready and carry one answer 11 edges after each accepted request, so the
encapsulation stage must take one answer per cycle in each direction.

Hand-off views
--------------

The views below are built by the Makefile for each level from a clean
checkout, from the routed database of that level. The bank's views are
used inside the slice only, and the top's are the ones that the chip
reads. No level is routed yet, and the Makefile has no hand-off target
yet. For the top's own early runs, the flow already writes the bank's
abstract LEF and its Liberty at SS, TT and FF from the placed bank, with
estimated parasitics. Those are working views and are not handed off.

.. list-table::
   :header-rows: 1

   * - view
     - ``lwaftr_bank``
     - ``lwaftr_top``
     - status
   * - GDS
     - routed bank
     - slice with the four banks merged
     - planned
   * - LEF abstract
     - pins on the south edge, M5 straps as supply pins
     - pins as above, M8 and M9 straps
     - planned
   * - Liberty, SS and FF
     - timing model of the routed bank
     - timing model of the routed slice
     - planned
   * - netlist
     - final Verilog netlist with scan
     - final Verilog netlist, banks as instances
     - planned
   * - SPEF
     - one per corner
     - one per corner, the top only
     - planned
   * - SDC
     - function and shift modes
     - function and shift modes
     - written, not yet used by a run

Flat timing of the slice needs the top's netlist and SPEF with the bank's
netlist and SPEF read for each of ``u_bank0`` to ``u_bank3``. The Liberty
views are written one corner per session and from an SDC without a
driving cell on the clock, so that the chip's hold checks see the fast
corner's clock-to-output.

After power-up
--------------

The slice clears its binding table, its shadow and its rules after every
reset. The prefix table is not cleared, and a prefix that was never
written reads as undefined data. Scan tests can also overwrite it, since
the engine's flops may hold a prefix write in a capture cycle. So after
power-up, and after any scan test, the configuration software must write
every prefix that a binding will point at before it adds the binding. A
reset on its own leaves the prefixes as they were, but we recommend writing
them again with the rest of the table.

Configuration sequence
----------------------

The configuration software works in batches. Rule writes and binding adds
and deletes change only the staged generation, and lookups see none of
them until the next commit. The commit publishes the whole batch at once,
rules and bindings together, and its response is sent when the slice has
finished settling the batch. Commands sent after a commit wait for its
response. Every command gets one response, in order, and the software
should check the status of each.

A typical load after reset is:

#. Wait for ``cfg_in_ready``, which rises when the clear has ended.
#. Write the B4 prefixes (prefix write). They take effect at once.
#. Write the port-set rules (rule write).
#. Add the bindings (binding add).
#. Commit, and wait for its response.

Prefix writes are the one change that is not staged, because the prefix
table has no second copy. A prefix that bindings use is therefore never
rewritten in place. To change it, the software writes the new prefix to a
free index, re-points the bindings in one batch by adding each key again
with the new index (an add of a live key replaces its entry), and commits.
The old index is free once the commit's response has arrived. Rewriting
an index in use would change live answers at once, and lookups in flight
could see either value.

A change of a pool's rule (a new a or k, or a new prefix length) re-keys
its bindings. The rule write, the deletes of the old keys and the adds of
the new ones go into one batch, so the commit switches rule and bindings
together.

Table operations are paced by the slice at one per 32 cycles, and each
costs at most one request slot in each direction. The software needs no
pacing of its own, but long batches take time. An add that finds a free
slot takes two table operations (64 cycles), and a delete the same. The
update engine document derives the worst case, about 55,400 cycles
(55 us at 1.0 GHz) for a replace that needs three moves, and a table full
answer can take nearly as long. Each commit settles every slot of its
batch at the same pace, so a batch of 64 adds takes 128 more operations.

Two answers need action. Table full (0x02) changes nothing, so the batch can
go on or be committed without that binding. Note that a slot freed by a
delete stays taken until the commit has settled, and that a replace holds
both the old and the new slot until then. On a nearly full table the
software therefore commits its deletes before it adds new keys, and
re-points bindings in batches no larger than the free slots allow.

Damaged (0x05) means that a candidate slot of the key is uncorrectable, so
the key might be stored there, and the command changed nothing. The status
read counts these refusals. A damaged slot is repaired only when the slice
writes that slot for another command, such as a move or the settle of a
commit. Reloading the table after a reset always clears it.
