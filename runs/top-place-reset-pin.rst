Top placement: where the reset enters
=====================================

``rst_n`` has a 550 ps input budget and feeds, with no register between,
the ready flop of the request ports (``us_req_ready``, merged with
``ds_req_ready`` in synthesis) and ``cfg_in_ready``. The request pins are on
the west edge and the configuration pins on the south edge below the east
strip, about 470 um apart along rows that can take buffers. The first
placement, with ``rst_n`` among the configuration pins, failed on it::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_ingress.us_req_ready$_DFF_P_
         1   46.0   39.2   44.9  695.4 ^ place1563/Y (BUFx10_ASAP7_75t_L)
         1    1.8   25.0  201.6  897.0 ^ place1562/Y (BUFx6f_ASAP7_75t_L)
                   491.1  161.6 1103.2 ^ u_ingress.us_req_ready$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                 -244.3   slack (VIOLATED)

The path crossed a bank with a 47 fF wire that no buffer could break. We
tried two other places for the pin, each on the same netlist:

* on the south edge under ``u_bank2``, equally far (about 245 um) from both
  ready flops, and
* on the west edge beside ``clk``, so that both paths could run along the
  spine's rows.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` pin
     - WNS at placement (SS)
     - WNS after global route (SS)
     - worst path
   * - south edge, below the east strip
     - -244.3 ps (first run), -98.0 and +20.0 ps (repeats)
     - +29.2 and +60.3 ps (repeats)
     - ``rst_n`` to ``us_req_ready``
   * - south edge under ``u_bank2``
     - -27.6 ps
     - -175.1 ps
     - ``rst_n`` to ``us_req_ready``, 57 fF wire over the bank, 455 ps
   * - west edge beside ``clk``
     - +7.8 ps
     - -56.5 ps
     - ``rst_n`` to ``cfg_in_ready``, three buffers along the spine

The placement estimate uses one average wire model, which overstates a long
wire that global routing then puts on M6 or M7 over a bank. After global
routing only the planned place meets the budget: the placer moves the request
ready flop to the south end of the west strip, ``rst_n`` crosses the south
banks once on the upper layers, and the ready output climbs the west strip.
We keep ``rst_n`` with the configuration pins, as the plan has it.

Placements of nearly the same input moved this slack by over 100 ps, so the
path is watched in every later run. These runs used a provisional bank
abstract and an incomplete engine, so the slacks are estimates. The path
must be read again on the final netlist, and after the clock tree, where the
ready flops' clock arrival counts too.
