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
has signed off yet, so every power and timing figure is an estimate. The
top floorplan document gives the derivation.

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

``make handoff`` writes the views of both levels into
``build/handoff/lwaftr_bank/`` and ``build/handoff/lwaftr_top/``. It reads
only the routed results that ``make signoff`` leaves for each level
(``final.odb``, ``final.def``, ``final.spef`` and ``final.gds`` in
``build/bank/`` and ``build/top/``) and never rebuilds a layout, so a
missing result stops it with the names of the missing files. The top's
views are the ones that the chip reads. The bank's views are used inside
the slice and for flat timing. None of these files is committed. The bank
views in ``views/lwaftr_bank/`` are a separate, committed copy that the
top's own flow reads.

Each file is named after its level (``lwaftr_top.lef``,
``lwaftr_top_SS.lib`` and so on) and is read back once by the tool that
will consume it, as part of the same target.

.. list-table::
   :header-rows: 1
   :widths: 16 24 32 28

   * - view
     - files
     - how it is made
     - read back by
   * - GDS
     - ``LEVEL.gds``
     - copied from the routed result. The top's GDS contains the banks'
       layout. The SRAM cells are empty, as the kit ships them.
     - not read back here. Sign-off's DRC and LVS read it.
   * - DEF
     - ``LEVEL.def``
     - copied from the routed result
     - OpenROAD, with the kit's LEF, the SRAMs' LEF and, at the top, the
       bank's hand-off LEF. The die must equal the abstract's size, its
       pins must be the abstract's pins, and every instance must be placed.
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``. Every occupied layer is
       blocked over the whole outline. The bank has its signal pins on M5
       along the south edge and its M5 straps as ``VDD`` and ``VSS``. The
       top has its supply pins on its M9 straps.
     - OpenROAD, with the DEF and with both netlists
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner's libraries loaded, on the routed database with its SPEF and
       propagated clocks. The top reads each bank by the bank's model of the
       same corner.
     - OpenSTA. The bank's models at every corner through the top's netlist,
       and the top's models in a wrapper netlist (see below).
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - ``write_verilog``. ``LEVEL.v`` has no supply pins and leaves out the
       taps, decaps and fillers. ``LEVEL_pg.v`` has every cell with its
       supply pins, for LVS. The top's netlists hold the banks as
       ``lwaftr_bank`` instances.
     - OpenROAD, linked against the LEF views. Its ports must be the
       abstract's pins, and in ``LEVEL_pg.v`` every supply pin must be
       connected.
   * - SPEF
     - ``LEVEL.spef``
     - copied from the routed result's extraction. The kit has one OpenRCX
       rule set, so one file serves SS, TT and FF. The top's SPEF covers
       the top's own nets, and each bank instance takes the bank's SPEF.
     - OpenSTA, with the netlist at every mode and corner. Every driver
       with a load must be annotated.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the level's own constraints have been read on
       its netlist with its SPEF and propagated clocks
     - OpenSTA, with the netlist and SPEF at every mode and corner.
       ``check_setup`` must be clean.

The hand-off SDC is the level's constraints written out whole. It sources
no other file, sets its units, and gives every port delay against the
clock pin of one register (``-reference_pin``). That register is the one
nearest the mean clock arrival at SS and FF, which is how the budgets are
measured at sign-off. The chip applies the top's SDC to the top's netlist,
with the banks either as their models or as their own netlists and SPEF.
The SDC can't be applied to the top's Liberty model, which has no such
register.

The Liberty models are written from an SDC that has no driving cell on any
port, because ``write_timing_model`` would add the clock driver's delay to
every arc. The bank uses the constraints of its committed views
(``flow/bank/abstract.sdc``) and the top uses
``flow/handoff/lwaftr_top_model.sdc``. The scan enable is left free in both,
so a model holds the arcs of both modes. The models carry no derates or
port delays, because ``write_timing_model`` sets those aside. The supply
pins are listed as inputs without arcs.

``make handoff-bad`` shows that each read-back check fails on a damaged
bank view: a missing routed result, a LEF without one pin, a SPEF without
one net, an SDC without one output delay, and a netlist with one supply pin
open.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also times the top's ports twice at SS and FF: once on the
flat netlists of the slice with their SPEF, and once on the top's Liberty
model in a wrapper netlist. Both sessions use the same constraints. Every
port is timed from or to the ideal clock edge, with no external delay,
driver, load, uncertainty or derate, so any difference comes from the model
alone. The result is ``build/handoff/compare/liberty_vs_flat.rpt``, and a
copy is committed as ``reports/lwaftr_top_liberty_vs_flat.rpt``.

On the layouts of runs ``top-signoff`` and ``bank-signoff``, the model's
input setup and hold checks and its output delays for setup match flat
timing within 0.1 ps. At the outputs, the model's hold slack is 26.9 to
32.3 ps better than flat at SS and 17.3 to 20.6 ps better at FF. This is
because ``write_timing_model`` gives each output one clock-to-output
delay, the latest one, and a hold check uses it too. The chip must
therefore keep 33 ps of hold margin at the slice's outputs when it times
them with the model, or time them flat.

.. list-table:: Hold slack at the outputs, FF, runs ``top-signoff`` and ``bank-signoff`` (ps)
   :header-rows: 1

   * - outputs
     - flat
     - model
     - model optimistic by
   * - ``us_req_ready``, ``ds_req_ready``
     - 717.8
     - 737.8
     - 20.0
   * - ``us_vdt_*``, ``ds_res_*``
     - 595.6
     - 614.5
     - 18.9
   * - ``cfg_in_ready``, ``cfg_out_*``
     - 576.5
     - 593.8
     - 17.3
   * - ``scan_out[15:0]``
     - 601.2
     - 621.8
     - 20.6

Port budgets
------------

``make port-budgets HANDOFF_RUN='...'`` writes four short reports into
``reports/``, each naming its generator and the run whose layouts it read.
It uses the hand-off views, so it builds them first if needed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - report
     - contents
   * - ``lwaftr_top_port_budgets.rpt``
     - each port group of the top with its budget, and the setup and hold
       slack reached in each mode at SS and FF. Each slack is given twice,
       with the banks as their models and in flat timing.
   * - ``lwaftr_bank_port_budgets.rpt``
     - each port group of the bank with its budget, the slack of the bank
       alone against its own constraints, and the slack in flat timing
       through the pins of each of ``u_bank0`` to ``u_bank3``, in each mode
       at SS and FF
   * - ``crossing_paths.rpt``
     - the worst setup and hold path into and out of each bank instance in
       flat timing, in each mode at SS and FF. The full paths stay in
       ``build/handoff/flat/``.
   * - ``lwaftr_top_liberty_vs_flat.rpt``
     - the model check above

The flat sessions read the hand-off netlists and SPEF of both levels, and
the top's hand-off SDC of the mode. The bank's SRAMs get the same 10%
derate as in the bank's own constraints. The bank's budgets are the time
outside the bank (600 ps for every input, 550 ps for the results, 40% of
the period for scan). So a negative flat slack at an instance, where the
bank alone passes, is time that the top's side of the crossing has
overspent.

The committed reports come from the layouts of runs ``top-signoff`` and
``bank-signoff``, which are older than the current flow. They show, in the
functional mode at SS, the write port from ``u_ingress`` into ``u_bank0``
and ``u_bank2`` at -479.8 and -478.8 ps, the lookup keys into ``u_bank1``
and ``u_bank3`` at -260.1 and -260.8 ps, the results of ``u_bank1`` and ``u_bank2`` at
-58.3 and -112.0 ps, and ``ds_req_ready`` at -299.3 ps. At FF, hold fails on
the results of all four banks (-39.4 to -69.9 ps), while the bank alone
passes with 55.3 ps. The reports must be written again from the final
signed-off run, and until then these figures are not the slice's.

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
