Top equivalence: bank scan inputs
=================================

In run ``top-signoff`` both equivalence checks found the even scan inputs
of all four banks (``u_bank*/scan_in[0]``, ``[2]``, ``[4]`` and ``[6]``,
16 pins) driven differently from the RTL. The RTL feeds each of them from
a top ``scan_in`` bit. The flow stitches the top's own flops into the 16
top chains after global placement, ahead of the banks' even chains, so in
the layout each pin is driven by the last top flop of its chain. The bank
ignores ``scan_in`` while ``scan_en`` is low, so the difference does not
matter in functional mode, but the checks compare macro inputs as they are.

We placed a trial synthesis (``-nofsm`` alone) with
``flow/top/floorplan.tcl`` and ``flow/top/place.tcl`` on three threads, and
compared that database with ``signoff run ... --only equiv -j 3`` under
three forms of ``[[inserted]]``, each in a scratch copy of the
configuration. The chains are stitched the same way in every synthesis.
The committed entry was then run on the placement of the final synthesis
of run ``logic-synth-rtl``, which stitched 463 to 465 top flops into each
chain. That placement has 28,216 cells (7,429 flops) and setup WNS
+64.3 ps at SS, -65.3 ps (TNS -2,577.6 ps) after its global route with 210
overflows, from ``place_summary.rpt`` and the route log.

.. list-table::
   :header-rows: 1

   * - ``[[inserted]]``
     - equiv
   * - ``ports = ["scan_in*", "scan_out*"]``, as committed before
     - ``fail macros: 16 of 1490 macro inputs differ from the synthesised
       netlist: u_bank3/scan_in[0], u_bank3/scan_in[2], ...``
   * - ``u_bank*/scan_in*`` or ``u_bank0/scan_in[0]`` added to ``ports``
     - ``error run: [[inserted]] ports: u_bank0/scan_in[0] matches no port
       of the final netlist``
   * - the 16 pins added to ``hold`` at 0, beside ``scan_en``
     - macros pass, ``note: compared only with scan_en = 0,
       u_bank*/scan_in[0] = 0, u_bank*/scan_in[2] = 0, ...``

``ports`` takes only the top's own ports, but ``hold`` takes an instance
pin, and that says what is true here: in functional mode the banks'
scan inputs carry nothing. The top's configuration now holds the 16 even
pins at 0. The odd pins, which take the bank's own even scan output in
both designs, are still compared.

With that entry, ``signoff run signoff/lwaftr_top.toml --only equiv,rtl
-j 3`` on the placed database (copied to ``build/top/final.odb``) gives::

   FAIL  equiv        6 of 7 items passed, 47 s
           fail pending/macros: nothing fails under the pending row lwaftr_top:equiv:macros: remove the row
   FAIL  rtl          7 of 9 items passed, 311 s
           fail pending/registers: nothing fails under the pending row lwaftr_top:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row lwaftr_top:rtl:macros: remove the row

Every real item passed (1,490 of 1,490 macro inputs in both checks, 7,429
of 7,429 registers against the synthesized netlist). The failures are the
pending rows of run ``top-signoff``, under which nothing fails on this
database.

The held pins also apply to gate-level simulation, where the banks then
see 0 on them. ``signoff run signoff/lwaftr_top.toml --only gatesim -j 3``
on the same synthesis and placement passes every run on both netlists,
from three random starts and from all ones::

   FAIL  gatesim      18 of 20 items passed, 611 s
           fail pending/synth/*: nothing fails under the pending row lwaftr_top:gatesim:synth/*: remove the row
           fail pending/final/*: nothing fails under the pending row lwaftr_top:gatesim:final/*: remove the row

The placed database has no clock tree yet, so this says nothing about the
SRAM clocks. The routed layout has not been rebuilt, so the six SRAM
clocks that its clock tree hung on gated nets still stand in its
equivalence and its gate-level simulation.
