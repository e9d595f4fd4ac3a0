R03 line-buffer request stage
=============================

The clean-checkout CI run of commit 74a5161 placed the design with
``clk_core`` WNS -0.677 ns and TNS -0.695 ns over two endpoints, where R02 had
met the clock with +1.025 ns. Both failing endpoints were address registers of
line buffers in the east channels::

    u_window_sequencer.evict_mod7[0]  (clock to Q 0.436)
    ... row decode, 10 gates                        2.937
    rebuffer6102/Y (sg13g2_inv_1)    0.033 pF       3.669
    rebuffer12929/Y (sg13g2_inv_1)   0.165 pF       4.512
    _38070_/Y (sg13g2_nor2b_1)       0.161 pF  2.09 ns slew  6.620
    u_line_buffer.g_buffer[5].address[2]/D          7.253   slack -0.677

The sequencer computes which line buffer each evicted row goes to (rows mod 7)
and the word address, and the pin registers sit about 700 um away at the SRAM
pins. The decode takes about 2.9 ns and the long wire was left to small gates,
so the path depended on how repair happened to buffer it. A trial that bounded
wire length at repair (``repair_design -max_wire_length 400``) made it worse
(-1.020 ns), because the wire still ended on one small gate of the address
multiplexer, so that setting was not kept.

Fix in the RTL: the line-buffer requests (selects, word addresses, half, data)
pass one register stage beside the sequencer before they reach the pin
registers. Every line-buffer access moves one cycle later, and the drain's
return pipeline gains one stage. The bench passes bit-exact and the frame gap
grows by one cycle to 147 at W = 64.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - Commit 74a5161
     - -0.677
     - -0.695
     - 2
   * - Same, repair with wire length bounded at 400 um
     - -1.020
     - -3.503
     - 5
   * - Commit 886e990, request stage
     - +0.932
     - 0
     - 0

The worst path is now the crossbar merge into ``port_value`` (+0.93 ns),
followed by the SRAM read captures (+1.04 ns). Not checked here: clock trees,
hold, and any corner but the slow one.
