Top clock tree: banks, gates and strips
=======================================

The top's clock-tree stage is ``flow/top/cts.tcl`` (``make top-cts``). It
reads the placed top and SS and FF views in one session, builds the tree,
hangs the SRAMs and banks on it, reads the functional constraints again
and repairs setup at SS and hold at FF. These trials ran on bank views
written from the bank's global-route database (clock pin 6.3 fF, insertion
delay 444 ps at SS and 200 ps at FF), because the routed bank was not
finished. Their figures are estimates on placement parasitics.

Stock tree with the banks as sinks
----------------------------------

The builder put the four banks and all 79 clock gates on one macro tree
and balanced the banks by their views' insertion delay:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 83 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 705 sinks.
   setup at ss: WNS -355.2 ps, TNS -256053.7 ps

The gates then sat as late as the banks' flops, and the flops behind them
came up to 400 ps after the free flops (550 to 1,071 ps at SS).

Banks off the tree
------------------

The SRAMs and banks are now taken off the net, and the tree is built over
the flops and gates alone. Each bank pin gets a BUFx8 beside it, fed from
the net whose arrival is nearest to the mean flop arrival less the view's
insertion delay. A first feed of its own from the clock port came at 172
to 211 ps, too late for a target of 92 ps. With taps near the pins the
banks came within 13 ps of their target.

The free flops still spread from 415 to 920 ps at SS. One branch of the
register tree crossed the bank cluster, where no buffer can stand, and
added about 190 ps at each of two levels:

.. code-block:: text

   clknet_1_0_1_clk_regs <- clkbuf_1_0_1_clk_regs/Y arr 339.6
   clknet_2_1_0_clk_regs <- clkbuf_2_1_0_clk_regs/Y arr 531.6
   clknet_3_3_0_clk_regs <- clkbuf_3_3_0_clk_regs/Y arr 710.5

Strip trunks and retaps
-----------------------

As in the bank, each strip now gets a trunk buffer at the spine's end,
which takes every sink on its side of the die's centre line. The spread
fell, and setup before repair went from TNS -225,802 ps to -931 ps. The
latency rose to a mean of about 935 ps, because the builder delays the
free tree to the gated branches.

The gated branches still differed. One gate's 226 flops came at 698 ps
against a mean of 934 ps. Each gate and each tree buffer that drives flops
is now moved to the free tree net within 60 um whose arrival brings its
flops' mean nearest to the mean of all flops.

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS after repair (ps)
     - hold at FF after repair (ps)
     - hold buffers
   * - stock tree, banks as sinks
     - -135.3
     - -325.2
     - 155 (gave up)
   * - banks off, feed from the port
     - -116.1
     - -297.8
     - –
   * - strip trunks, bank taps
     - -100.2
     - -94.2
     - 13 (gave up)
   * - subtree retaps (mean of free flops only)
     - -65.4
     - -96.5
     - 46 (gave up)

Open
----

The hold misses are scan shift paths between neighbouring flops on
differently timed branches. Hold repair stops on them (RSZ-0064), since
the same skew leaves their setup short as well. The setup misses are clock
gate enables driven straight from ``cfg_in_valid``, whose gates are clocked
about 220 ps before the flops that the port budget counts from. The first
retap trial averaged only the free flops, and its fix to include the gated
flops is in the script. The top has not yet been routed.
