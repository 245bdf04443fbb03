================================
Blowhole-DUC integration notes
================================

Blowhole-DUC sits in the row below the eCPRI MAC, the IFFT engine and the DAC transport, and all its wide interfaces
face them on the north edge. The radio unit carries two of these blocks, one per polarization, each feeding one DAC
with two 400 MHz carriers. The block is a flat ASAP7 hard macro with a die of 198.72 x 102.60 um that uses M1 to M7
and leaves M8 and M9 to your grid. These notes say what the block needs from the chip around it. The ports and
registers are specified in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
   * - ``clk_core``
     - 1062.5 MHz
     - chip PLL
   * - ``clk_fh``
     - 390.625 MHz
     - 25GbE MAC
   * - ``clk_smp``
     - 491.52 MHz
     - RF synthesizer
   * - ``clk_cfg``
     - 100 MHz
     - control fabric
   * - ``scan_clk``
     - 100 MHz
     - tester

The functional clocks are mutually asynchronous, and the block needs no phase relation between them. Each clock
that a neighbour shares with the block (clk_fh with the MAC, clk_core with the IFFT engine, clk_smp with the DAC
transport) must reach the neighbour's port registers with the same latency as the block's registers, because the
port budgets count from the mean arrival of the clock inside the block. Inside the block, clk_core and clk_smp have
at most 350 ps of insertion delay at SS, and every tree has at most 80 ps of skew.

Clock muxes and test mode
-------------------------

Each functional clock passes through a clock mux near the south edge whose select is ``test_mode``. With test_mode
at 1, scan_clk drives all four trees, the reset synchronizers are held released and ``scan_out`` is enabled. In
functional operation, tie or drive test_mode and ``scan_en`` to 0. test_mode is static: change it only while the
clocks are stopped, and reset every domain after returning to functional mode. In shift, scan_en is timed on
scan_clk with half the period (5 ns) each way, like scan_in and scan_out.

Resets
======

The four resets (``rst_core_n``, ``rst_fh_n``, ``rst_smp_n``, ``rst_cfg_n``) are active low and asynchronous to
everything. Each must be held low for at least 80 ns, and its clock, as well as the clocks of the domains around it,
must run during that time, because the datapath flops are reset synchronously and the pointer hold counters count
clock edges. The specification, Resets, derives this length.

No order is required. You can reset all four together at power-up, or any one alone at any time while the others
run. A data port closes at once on its own domain's reset and within 3 of its clock edges on the reset of the domain
behind it or of clk_cfg. It opens again at most 100 ns after the last of those resets is released. The register port
takes its first request at the third clk_cfg edge after ``rst_cfg_n`` rises.

After a reset of clk_cfg the registers hold their defaults, and both carriers are disabled. A typical start writes
PRB_COUNT, EAXC_MAP, EAXC_MASK, RENORM_REF, the NCO words and FIFO_THRESHOLD, then CONTROL, and polls SETTINGS_STATUS
until it reads 0x7.

Pin plan
========

The north edge carries 360 pins, west to east in the order in which the neighbours' pins already face the block. The
east and west edges carry none.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 20 8 72

   * - Group
     - Pins
     - Ports in order
   * - MAC (``fh_``)
     - 76
     - tdata 64, tkeep 8, tvalid, tlast, tuser, tready
   * - IFFT out (``ifft_tx_``)
     - 143
     - data 128, carrier, prb 9, group 2, sos, valid, ready
   * - IFFT return (``ifft_rx_``)
     - 75
     - c0_data 32, c1_data 32, c0_exp 4, c1_exp 4, sos, valid, ready
   * - DAC transport (``dac_``)
     - 66
     - data 64, valid, ready

.. list-table:: South edge
   :header-rows: 1
   :widths: 20 8 72

   * - Group
     - Pins
     - Ports
   * - Register port (``cfg_``)
     - 75
     - req, write, addr 8, wdata 32, ack, rdata 32
   * - Clocks
     - 4
     - clk_core, clk_fh, clk_smp, clk_cfg
   * - Resets
     - 4
     - rst_core_n, rst_fh_n, rst_smp_n, rst_cfg_n
   * - Test
     - 19
     - scan_clk, scan_en, test_mode, scan_in 8, scan_out 8

The register port is placed at the centre of the south edge, with the clock and reset pins beside it and the clock
muxes just inside them. Every port is driven, in the block's timing, by BUFx4_ASAP7_75t_R and loaded with 5 fF on
the north edge and 10 fF on the south edge, so keep the wires from the neighbours short enough to stay within those
figures.

Power
=====

VDD and VSS leave the block as M7 straps, which are its supply pins. Your M8 straps connect to them by vias where
they cross. Static IR drop inside the block is held under 2% of 0.63 V (12.6 mV per rail) at SS, with 3 mW taken for
each SRAM macro and the supply assumed where M8 straps of each net cross the M7 pins every 21.6 um. This is the block's share, so the drop
in your M8 and M9 grid must be budgeted on top of it. The eight entry-buffer macros in the south-west corner draw
about 38 mA together, so that corner needs M8 straps close by.

What the block expects of its neighbours
========================================

The MAC
  sends the U-plane as AXI4-Stream on clk_fh and holds a beat until ``fh_tready`` takes it. It marks an errored
  packet with tuser, and keeps tkeep contiguous from byte 0 on the tlast beat. It must accept ``fh_tready`` low for
  as long as a carrier's entry buffer is full, typically for one or two beats at each packet boundary, and
  ``fh_tready`` falling without a beat at a reset.

The IFFT engine
  takes three transfers per PRB from ``ifft_tx_`` and may hold them off with ``ifft_tx_ready``. It must accept
  ``ifft_tx_valid`` falling without a transfer at a reset. After a core reset the rest of that PRB is never sent,
  and after a clk_cfg reset the same transfer comes again once the port opens. An fh reset never cuts a PRB short,
  and up to three entries already read still arrive whole after it. The engine returns one sample per carrier per
  transfer on ``ifft_rx_``, with sos and both exponents on the first transfer of each symbol, and holds each
  transfer until ``ifft_rx_ready`` takes it. The block takes at most one return transfer every other cycle. To keep
  the DAC fed, the engine must deliver 491.52 million transfers a second on average, one every 2.16 core cycles.

The DAC transport
  takes one word of two samples per clk_smp cycle from ``dac_``, earlier sample in the low half. It should keep
  ``dac_ready`` high in steady state. A cycle with ``dac_ready`` high and no word is an underflow, which is counted,
  and the stream then waits for the start threshold again. It must accept ``dac_valid`` falling without a transfer at
  a reset.

Hand-off views
==============

The Makefile builds every view from a clean checkout. Figures that rest on the SRAM macros' typical-only timing are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Written by ``make handoff`` to build/handoff/
     - Content
   * - GDS
     - blowhole_duc.gds
     - the routed layout with the standard cells merged. The SRAM macros are references to their abstracts, because
       the kit gives no layout for them.
   * - LEF
     - blowhole_duc.lef
     - the abstract with the outline, the pin shapes and order of the pin plan, the M7 supply pins and the
       obstructions on M1 to M7
   * - Liberty
     - blowhole_duc_ss.lib, blowhole_duc_tt.lib, blowhole_duc_ff.lib
     - timing models at SS, TT and FF in func mode, each written with its own corner alone and without the input
       ports' driving cells
   * - Netlist
     - blowhole_duc.v
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - blowhole_duc_ss.spef, blowhole_duc_tt.spef, blowhole_duc_ff.spef
     - parasitics extracted from the routed layout at each corner. ASAP7 has one set of extraction rules, so the
       three files differ only in rounding.
   * - SDC
     - blowhole_duc_func.sdc, blowhole_duc_shift.sdc
     - constraints for func mode and for shift mode as sign-off reads them, written out with the port budgets'
       reference pins chosen on the final layout
