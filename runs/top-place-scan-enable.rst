Top placement: scan enable during repair
========================================

``scan_en`` reaches every flop and clock gate of the top (3,158 pins). The
functional mode holds it at 0 and the shift mode runs at 10 ns, so neither
sign-off mode times it at 1 GHz. We tried three ways of treating it in the
placement stage.

Released for all of repair, setup repair started from the scan enable pins,
timed at 1 GHz from a 400 ps input delay::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -125.660 |   -12925.7 |  -110642.6 |   1788 | u_ingress.wr_t0_bucket\[2\]$_DFFE_PP_/SE
    final |    1 |      85 |        8 |      2 |     0 |    +0.0% |   -7.694 |   -12807.7 |     -782.6 |    202 | u_engine.u_rx.packet_header\[57\]$_DFFE_PP_/SE

Held at 0 for all of repair, the net was never buffered, and its slew
reached the gates that share an input with it::

     1    0.9 24269.9   15.6   69.0 v _9124_/Y (NOR2x1_ASAP7_75t_SL)
     2   18.7 1001.9 2630.3 2699.4 v place2057/Y (BUFx3_ASAP7_75t_SL)
                                -1795.7   slack (VIOLATED)

The flow now releases ``scan_en`` for ``buffer_ports`` and ``repair_design``
only, which give it a port buffer and a buffer tree, and holds it at 0 for
setup repair. The shift paths need hold repair rather than setup repair, and
that is judged after the clock tree.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in placement
     - WNS at placement (SS, functional)
     - WNS after global route
   * - free for all repair
     - +66.8 ps, after 202 shift endpoints were left failing at 1 GHz
     - -9.3 ps
   * - at 0 for all repair
     - -1795.7 ps, unbuffered enable
     - not run
   * - free for electrical repair, at 0 for setup repair
     - +20.0 ps
     - +60.3 ps

The runs used a provisional bank abstract and an incomplete engine. The
first and last rows also differ in the reset pin's path, which has a record
of its own.
