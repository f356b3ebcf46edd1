Anole-LWAFTR integration notes
==============================

The slice is delivered as one hard block, ``lwaftr_top``, which the chip
places once per packet pipeline. It contains four placements of the bank
partition ``lwaftr_bank`` and four SRAMs of its own. It runs on one clock
and one synchronous reset, talks to the packet parser, the encapsulation
stage and the CPU port over registered ports, and takes its supply from
the chip's bump array through its own M9 straps.

The outline and the pin positions below are those of the floorplan of run
``top-spine-islands``. ``flow/top/floorplan.tcl`` computes them from the
bank's abstract, so they move if the bank's outline changes, and the first
routed run of this floorplan will confirm them. The bank passes sign-off
in run ``bank-pin-edge`` and the top is not signed off yet. Every power
and timing figure here is an estimate (see Estimates).

Outline
-------

The die is a square of 363.96 um (132,467 um2). The four banks stand in a
2 x 2 cluster with their port edges facing a 10 um spine between the two
rows, a west strip holds the request side and an east strip the result
side, the update engine and the shadow SRAMs. The top floorplan document
derives these sizes.

.. list-table:: Outline, floorplan of run ``top-spine-islands``
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - die
     - 0 to 363.96
     - 0 to 363.96
   * - core (one row of margin all round)
     - 0.27 to 363.69
     - 0.27 to 363.69
   * - west strip
     - 0.27 to 37.97
     - full height
   * - bank cluster
     - 37.97 to 313.70
     - 0.27 to 363.43
   * - spine
     - 37.97 to 313.70
     - 176.85 to 186.85
   * - east strip
     - 313.70 to 363.69
     - full height

The abstract (``lwaftr_top.lef``) blocks every layer that the slice
occupies over its whole outline, and its pins sit on the die edge.

Pins
----

Positions are the centres of the pins, measured from the south-west corner
of the die: y on the west and east edges, x on the south edge. Each group
is placed in the order given, starting at the first position. The
"outside" column is the chip's share of each port's budget, counted from
the mean clock arrival at the slice's port registers. Every minimum delay
is 0 ps.

.. list-table:: Signal pins, floorplan of run ``top-spine-islands``
   :header-rows: 1
   :widths: 30 10 8 22 8 10 12

   * - ports, in placement order
     - edge
     - layer
     - position (um)
     - pitch (um)
     - outside
     - driver, load
   * - ``clk``
     - west
     - M4
     - 181.836, the spine's centre line
     - –
     - clock pin
     - BUFx4_ASAP7_75t_R
   * - ``us_req_valid``, ``us_req_ready``, ``us_req_ip4_src``,
       ``us_req_port``, ``us_req_tag``, ``us_req_ip6_src``
     - west
     - M4
     - 185.868 up to 278.508
     - 0.48
     - 400 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ds_req_valid``, ``ds_req_ready``, ``ds_req_ip4_dst``,
       ``ds_req_port``, ``ds_req_tag``
     - west
     - M4
     - 177.852 down to 146.652
     - 0.48
     - 400 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_in[0]`` to ``scan_in[7]``
     - west
     - M4
     - 291.852 up to 298.572
     - 0.96
     - 40% of the period
     - BUFx4_ASAP7_75t_R
   * - ``scan_en``, ``scan_in[8]`` to ``scan_in[15]``
     - west
     - M4
     - 121.836 down to 114.156
     - 0.96
     - 40% of the period
     - BUFx4_ASAP7_75t_R
   * - ``us_vdt_valid``, ``us_vdt_code``, ``us_vdt_tag``,
       ``ds_res_valid``, ``ds_res_hit``, ``ds_res_tag``, ``ds_res_b4``
     - east
     - M6
     - 150.160 up to 213.136
     - 0.384
     - 450 ps
     - 20 fF
   * - ``scan_out[0]`` to ``scan_out[7]``
     - east
     - M6
     - 231.824 up to 238.544
     - 0.96
     - 40% of the period
     - 10 fF
   * - ``scan_out[8]`` to ``scan_out[15]``
     - east
     - M6
     - 131.856 down to 125.136
     - 0.96
     - 40% of the period
     - 10 fF
   * - ``rst_n``, ``cfg_in_ready``, ``cfg_in_valid``, ``cfg_in_last``,
       ``cfg_in_data``
     - south
     - M7
     - 315.216 east to 336.656
     - 0.32
     - 550 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_last``,
       ``cfg_out_data``
     - south
     - M7
     - 336.976 east to 358.096
     - 0.32
     - 550 ps
     - BUFx4_ASAP7_75t_R, 10 fF

Buses are placed from bit 0. The request pins start 4 um from the spine's
centre line with their valid, ready and key fields nearest to it, and the
results are centred on it. The east pins use M6 because the shadow SRAMs
block M1 to M4 up to the east edge, and the south pins use M7 to keep
clear of the M5 straps below the east strip.

Every output comes straight from a flop. The verdict and result ports have
no ready and carry one answer 11 edges after each accepted request, so the
encapsulation stage must take one answer per cycle in each direction.

Routing over the slice
----------------------

The slice uses every metal layer of the kit inside its outline. Its
signals stop at M7 (the banks route on M1 to M5 and the top over them on
M6 and M7), and M8 and M9 carry its power straps. The chip therefore
routes no signal and no supply of its own over the slice. It reaches the
signal pins at the die edge on the layers of the table above, and the
supply only through the bumps over the M9 straps.

Supply
------

The slice has one supply, ``VDD``, and ground, ``VSS``. Its supply pins
are its M9 straps, which run north to south over the whole die, 1.6 um
wide at a pitch of 10 um for each net. The ``VDD`` straps lie at
x = 5.97 + 10i um (36 straps, to 355.97 um) and the ``VSS`` straps at
x = 2.77 + 10i um (37 straps, to 362.77 um), in the floorplan of run
``top-spine-islands``. M8 straps of the same width
and pitch run east to west below them, and via stacks take the supply down
to the top's M5 straps, the banks' M5 supply pins and the M5 grids over
the top's own SRAMs.

Four of the bank's M5 supply pins are short. In the bank's own
coordinates the straps at x 18.84 and 116.04 um (``VSS``) and at 19.032
and 116.232 um (``VDD``) end in the band at y 6.23 and 5.96 um, because
they lie over the keep-outs at the SRAM pin edges, where no rail feeds
them (views of run ``bank-pin-edge``). The band faces the spine in all
four banks, so the top's M8 straps can reach these four pins only there.
Every other strap crosses the whole bank.

The static IR drop check of the top models the chip's bumps as one
lattice per rail, each of 7 x 7 bumps at a pitch of 50 um, the two
lattices offset by about 25 um in both axes (``[power]`` in the top's
sign-off configuration). A bump is a 16 um pad, fed at three points 6 um
apart on the M9 strap of its rail under it:

.. list-table:: Bump lattice assumed for IR drop
   :header-rows: 1

   * - rail
     - bump centres x (um)
     - bump centres y (um)
     - feed points
   * - ``VDD``
     - 25.97 + 50i, i = 0 to 6
     - 25 + 50j, j = 0 to 6
     - y - 6, y and y + 6 on the strap at x
   * - ``VSS``
     - 52.77 + 50i, i = 0 to 6
     - 50 + 50j, j = 0 to 6
     - y - 6, y and y + 6 on the strap at x

In x each lattice point sits on a strap of its own rail. The check must be
run again with the chip's real bump positions, and the drop in the chip's
package and bumps is outside the slice's 3% per rail. That 3% is split as
2.0% for the top's grid and 1.0% for the banks'. The bank's share is met
with 0.567% (run ``bank-pin-edge``), and the top's drop has not been
measured yet (run ``top-signoff``).

The estimate at full rate is about 200 mW, most of it (168 mW) in the 36
SRAMs. The table SRAMs run at full rate, because the lookups of every
cycle read all slots of their buckets in every bank.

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

That is about 1.5 W/mm2 over the slice and 1.9 W/mm2 over the banks, and
about 6 mA for each of the 49 bumps of a rail.

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in function and 100 MHz in
scan shift, and the pin is on the west edge at the spine's centre line.
The port budgets assume that the pin is driven like a
``BUFx4_ASAP7_75t_R``. The slice builds its own tree, a trunk along the
spine with buffers at each bank column's clock pins, and balances its own
flops to the banks' insertion inside the block. The chip therefore sees
one clock sink.

The chip's tree must deliver ``clk`` to the pin early by the slice's
insertion delay, so that the mean arrival at the slice's port registers
lines up with the clock of the parser, the encapsulation stage and the CPU
port. Any skew left between them comes out of the outside share of each
port's budget. Because every minimum delay is 0 ps, a neighbour whose
clock arrives earlier than that mean must cover the difference with its own
clock-to-output and wire delay, or the slice's port registers miss hold.
Inside the slice, sign-off holds the port registers within 50 ps of their
mean arrival.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - slice insertion, ``clk`` pin to the mean of the port registers
     - from the next routed top run
     - from the next routed top run
     - from the next routed top run
     - –
   * - spread of the slice's port registers about that mean (at most
       50 ps)
     - from the next routed top run
     - from the next routed top run
     - from the next routed top run
     - –
   * - bank clock tree path, the bank's ``clk`` pin to its flops,
       earliest to latest
     - 243.8 to 294.8 ps
     - 181.5 to 227.9 ps
     - 143.8 to 192.1 ps
     - ``bank-pin-edge``

The slice's figures will come from the sign-off of the routed top and
from the Liberty model that the hand-off views write from it. The last
routed top (run ``top-signoff``) predates the present floorplan and clock
tree, so its figures are not given here. The top's runs so far were built
on the bank's earlier views, whose latest path at SS was 281.0 ps (run
``bank-port-delay``), so the top's balance target moves 13.8 ps later
when it is built again on the present views.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The slice has no
synchronizer of its own, so the chip synchronizes the reset beside the CPU
port and brings it to the slice with the configuration port's budget of
550 ps. A reset of one cycle is enough. The slice has one clock domain, so
a reset always covers all of it.

The three readies (``us_req_ready``, ``ds_req_ready`` and
``cfg_in_ready``) fall at the first edge that samples ``rst_n`` low, and
every request, beat and response in flight is dropped, apart from an answer
already loaded at that edge and a response beat that the CPU port takes at
the next edge. The CPU port must therefore discard a response that the
reset cuts short. After the reset ends, the banks clear their SRAMs in 256
cycles and the engine clears the shadow in 2,048 cycles, and the readies
stay low until both have ended, however short the reset was. The testbench requires them to rise within
64 cycles after those 2,048. The rules, the open batch and the status
counters are cleared as well, and the prefix table is not (see After
power-up). The interface document (section "Reset") gives the exact
edges.

Scan
----

The slice has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, and
a scan enable, which the chip's test controller drives. Every flop is a
scan flop and every clock gate is open while ``scan_en`` is high. The SRAM
chip enables are held off in shift, so shifting never writes a macro.
Each top chain passes through the top's own flops and through two chains
of one bank: top chain i runs through chains 2j and 2j + 1 of bank i / 4,
with j = i mod 4. The kit's scan flop has only an inverted output, so the
chains invert from flop to flop, and the chip's pattern tools must take the
polarity from the netlist.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - flops in a chain
     - run
   * - bank
     - 8
     - 284 or 285
     - ``bank-clock-trunks``
   * - slice
     - 16, through 32 bank chains
     - 1,033 to 1,036
     - ``top-signoff`` (``make scan-flush-top``)

The slice's chains are those of the last routed top. The new floorplan
restitches the top's flops, so its lengths will be measured again on the
next routed top run.

Shift runs at up to 100 MHz (a 10 ns period). The scan ports have 40% of
the period outside the slice, 4 ns at 100 MHz, with minimum delays of
0 ps, and ``scan_out`` is driven straight from the last flop of each chain
through a buffer. At 100 MHz a full load of the longest chain takes
1,036 cycles, about 10.4 us. ``scan_en`` is a constant in the constraints of
each mode (0 in function, 1 in shift), so no path from it is timed. The
test controller must therefore change it only while the clock is stopped,
or a whole shift period before the next edge, and hold it at 0 in
function.

Configuration port
------------------

The configuration port carries packets of 64-bit beats, with valid and
ready in both directions (``cfg_in_*`` into the slice, ``cfg_out_*`` back
to the CPU port) and a last flag on the final beat of each packet. Every
command gets exactly one response packet, in command order. The port
has the 550 ps budget in both directions, since it faces the far CPU port.
The receiver holds one complete packet while the engine runs the command
before it, and ``cfg_in_ready`` falls when that room is full, as well as
during reset and the clear. A response beat holds still until
``cfg_out_ready`` takes it, so the CPU port may apply back pressure at any
time, and no further command starts while a response waits. The opcodes,
fields and status codes are in the interface document (section
"Configuration packets"), and the sequence below gives the order in which
software loads the tables.

Estimates
---------

The kit's SRAM and register file models come with typical views only, so
sign-off gives their cell delays a 10% derate in both directions. These
figures rest on those views and are estimates:

* every timing figure through an SRAM, among them the bank's own stages
  (T2 and T3 read the SRAMs) and therefore the bank's Liberty views, which
  the top reads for each bank
* the slice's power and IR drop, which take the specification's
  estimated SRAM powers (5 mW per 256x128, 3 mW per 2048x39 and 1 mW per
  64x64 at full rate)
* the bump currents above, which follow from that power

The figures of runs ``top-signoff`` and ``bank-signoff`` in the sections
below come from layouts older than the present floorplan. They show what
each check measures and are not the slice's.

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
answer can take nearly as long. Each commit also settles every slot of
its batch, at one operation per 32 cycles at most, so a batch of 64 adds
takes 128 more operations.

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
