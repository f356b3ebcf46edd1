Bank placement: scan enable timed at the functional clock
=========================================================

The first placement constraints of the bank left ``scan_en`` free, so that
repair would also see the shift paths through the scan muxes. Timing-driven
global placement then reported the scan enable as the worst path:

.. code-block:: text

     400.0  400.0 v input external delay
      29.0  429.0 v scan_en (in)
      57.0  486.0 v load_slew1216/Y (BUFx16f_ASAP7_75t_R)
   ...                  (20 buffers in series)
       5.6 1598.0 v u_up.g_slot[1].capture_data[82]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    -682.7   slack (VIOLATED)

The net reaches 2,277 scan flops and 29 clock gates, and slew repair had
strung its buffers in one chain. The scan enable is timed only in shift
mode, at 100 MHz, where 4 ns of its 10 ns budget lie outside the bank.
Closing it at 1 GHz would have cost a tree that the specification does not
ask for, and its slack also skewed the net weights of timing-driven
placement.

The placement now reads the functional constraints, with ``scan_en`` held
at 0. The case analysis is released only around port buffering and design
repair, so the net still gets a buffer tree within the slew, capacitance
and fanout limits, and set again before timing repair. The timing views for
the top are written from constraints that leave ``scan_en`` free, so they
keep its arcs.

.. list-table::
   :header-rows: 1

   * - constraints in placement
     - worst slack at SS
   * - ``scan_en`` free
     - -682.7 ps (scan enable)
   * - functional, ``scan_en`` = 0
     - +52.1 ps (``rst_n`` to ``u_up.t3_look``)

Hold on the shift paths (QN to SI) is not repaired in placement. It is for
the clock tree stage, with the shift constraints.
