sagaing_pre integration notes
=============================

These notes are for the SoC integrator who places ``sagaing_pre`` in the chip. The
block is one flat hard macro with one supply, two clocks and three interfaces.

Views
-----

``make final`` builds the layout views from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - build/flow/final/sagaing_pre.gds
     - Layout, Metal1 to TopMetal1, with the SRAMs and cells merged
   * - LEF
     - build/flow/final/sagaing_pre.lef
     - Abstract with pins and obstructions
   * - Netlist
     - build/flow/final/sagaing_pre.v
     - Routed, with the scan chains stitched
   * - SDC
     - constraints/sagaing_pre_func.sdc, constraints/sagaing_pre_shift.sdc
     - One file for each mode

The Liberty timing views at the slow and fast corners and the SPEF of the
routed block are not built yet.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``s_axis_*``, ``clk_core``, ``rst_core_n``
     - Metal3
   * - East
     - ``m_axis_*`` (middle third of the edge)
     - Metal3
   * - North
     - ``h*``, ``clk_fabric``, ``rst_fabric_n``
     - Metal2
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2

The sample stream budget is 2.9 ns in and out, because the photon counters sit
next to the west edge. The pixel stream budget is 3.6 ns in and out. The register
port, ``rst_fabric_n`` included, has 9 ns in and out on ``clk_fabric``. Every
budget counts from the mean clock arrival at the block's registers.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the vertical
TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the chip. The
chip's TopMetal2 straps run horizontally at a pitch of 100 um for each net, VDD and
VSS alternating every 50 um, and join the block's TopMetal1 pins by vias where they
cross. The block's static IR drop is judged with its supply fed at exactly those
crossings. Any drop in the chip grid above TopMetal2 adds to the block's own.

Clocks and resets
-----------------

``clk_core`` runs at 140 MHz and ``clk_fabric`` at 50 MHz, asynchronous to each
other. In scan shift both run at 25 MHz from the same pins, with ``scan_en`` and
``test_mode`` high.

``rst_fabric_n`` is the AHB-Lite HRESETn and must be released on a ``clk_fabric``
edge. ``rst_core_n`` is asynchronous. Their minimum lengths, with both clocks
running, are 16 ``clk_fabric`` and 48 ``clk_core`` cycles for ``rst_fabric_n``,
and 8 ``clk_fabric`` and 16 ``clk_core`` cycles for ``rst_core_n``
(*sagaing_pre specification*, Resets).

Scan
----

Eight chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are clocked by
``clk_core`` and hold 792 to 794 flops each. Chain 7 is clocked by ``clk_fabric``
and holds 86 flops. The chains are stitched by placement, so their order changes
with each layout.
