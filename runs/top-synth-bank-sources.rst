Top synthesis: the bank's sources
=================================

The first synthesis of ``lwaftr_top`` read every file of the design's file
list with slang. Elaboration stopped before any mapping::

    rtl/lwaftr_sram_256x128.sv:18:3: error: unknown module 'fakeram_256x128'
    ERROR: Design elaboration failed; see full log for details

The top reads the bank as a hardened block, so its Liberty view is loaded
and the 256x128 SRAM's is not. slang checks every module it is given, even
one that nothing instantiates, so the bank's own SRAM wrapper failed.

We now leave the bank's three sources (``lwaftr_bank.sv``,
``lwaftr_bank_replica.sv`` and ``lwaftr_sram_256x128.sv``) out of the
synthesis file list in ``flow/top/config.mk``. The design's file list keeps
them for simulation, and the bank's Liberty cell stands in for the module.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - all files
     - elaboration error, no netlist
   * - bank sources left out
     - netlist with four ``lwaftr_bank`` instances

The run used a provisional bank abstract and an engine that was not yet
complete, so its cell count says nothing about the final top.
