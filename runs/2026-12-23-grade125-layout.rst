Speed grade 125 MHz: layout
===========================

The grade's layout runs the released flow's stages with the grade's constraints, layer parasitics and hooks
(``flow/grade125.mk``) into ``build/grade125``, at eight threads. Each decision below was judged at the clock tree
or at global route, from the paths at both corners, each corner in a session of its own, and the congestion report.

Early clock of the SRAMs
------------------------

On release 1.3's RTL at 8 ns the map read missed by 0.84 to 1.52 ns at placement with ideal clocks. Three ways of
clocking the SRAMs early were tried on that baseline.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM clock arrival (ns)
     - capture registers (ns)
     - map read at the tree (ns)
   * - 1: a buffer beside the pad, its net left to the tree builder
     - 2.26 to 2.34
     - 2.20 to 2.27
     - -1.195
   * - 2: the SRAMs off the root net while the tree is built, then a tree of their own on that buffer
     - 1.81 to 1.84
     - 2.25 to 2.29
     - -0.684
   * - 3: the SRAMs off the root net, then a chain of buffers a SRAM from beside the pad, one every 400 um
     - 1.24 (``u_map3``) to 1.86 (``u_fifo_lo``)
     - 2.45 to 2.50
     - -0.441

The tree builder balances every sink that it can reach through buffers (trial 1) and clusters a separate tree's
sinks as it does the registers' (trial 2), so the SRAMs came early only with chains laid by hand after the tree
(trial 3, ``flow/early_clock.tcl`` and ``flow/early_clock_tree.tcl``). With one capture register shared by two SRAMs
on opposite sides of the core, the read still crossed the core. After the capture moved beside each SRAM (RTL record)
the worst read at global route was -0.120 ns, at ``u_map0``, whose chain is the longest of the maps. A delay cell
behind the capture gate of ``u_map0`` and ``u_map1`` then took the capture later where its paths onward had 0.53 ns.

Result port and status pins
---------------------------

The constraints time the ``adc_clk`` duty cycle of 45 to 55% by a source latency of -0.4 and +0.4 ns on the falling
edge, from which the divider makes ``res_clk``. On the first trial tree this moved the result port's setup from +0.370
to -0.030 ns at the slow corner and its hold from +1.071 to +0.671 ns. The flow's hold repair, which loads both
corners in one session and so mixes the forwarded clock's latencies, then padded the result outputs with about 1 ns
of delay cells until the fast corner's setup failed (-0.350 ns). The grade's flow constraints take the result and
code outputs' hold out of the flow's repair, and sign-off judges it one corner at a time. With the padding gone, the
slacks of each number of delay cells in front of the ``res_clk`` pad, read at global route with one corner at a time:

.. list-table::
   :header-rows: 1

   * - in front of the pad
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - a strong driver
     - +0.627
     - +0.164
     - +0.321
     - +1.098
   * - one delay cell and the driver
     - +0.903
     - -0.120
     - +0.389
     - +1.036
   * - two delay cells and the driver
     - +1.192
     - -0.402
     - +0.512
     - +0.914

The window is bound by hold at the slow corner, so any delay of ``res_clk`` moves its edges away from the middle, and
the grade keeps the driver alone.

The status registers, beside their pads on the registers' tree, still missed by 0.169 ns on ``lock``, whose register
also drives the lock logic in the core, so that its edge reached the pad cell with 0.59 ns of slew and the pad took
4.83 ns. Each status pad now has a strong buffer of its own beside the register.

Resets and routing
------------------

The reset stages are placed at the centre of their registers before the scan chains are stitched
(``flow/reset_stages.tcl``), and again after the spare clusters where a cluster covers one. Scan shift times ``rst_n``
through the stages' bypass to every register against the 8 ns bound, a path that the functional constraints hold off,
and at the first global route it missed by 0.883 ns through chains of 30 buffers that repair had left for slew only.
The grade's flow constraints therefore leave ``test_mode`` free, with the SPI clock mux held functional and no path
from ``test_mode`` itself, and the same path then kept +0.838 ns.

The first global routes left one track of overflow on Metal2 at the mouth of the corridor between ``u_map2`` and
``u_map3``. With 0.6 of Metal2 reserved in place of the released 0.65, the final congestion report of the global
route shows none, and detailed routing started without overflow (finding F23).
