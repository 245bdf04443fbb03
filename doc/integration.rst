================================
Blowhole-DUC integration notes
================================

Blowhole-DUC sits in the row below the eCPRI MAC, the IFFT engine and the DAC transport, and all its wide interfaces
face them on the north edge. The radio unit carries two of these blocks, one per polarization, each feeding one DAC
with two 400 MHz carriers. The block is a flat ASAP7 hard macro with a die of 198.72 x 102.60 um that uses M1 to M7
and leaves M8 and M9 to your grid. The ports and registers are specified in the interface specification.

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
transport) must reach the port registers of the neighbour with the same latency as the registers inside the block,
because the port budgets count from the mean arrival of the clock inside the block. Balance your trees to the mean
insertion delays below. Inside the block, clk_core and clk_smp have at most 350 ps of insertion delay at SS, and each
tree has at most 80 ps of skew.

Insertion delay
---------------

The insertion delay runs from the clock pin to the clock pins of the registers and register files of a tree. In shift
mode it runs from scan_clk, through the clock mux and a balance delay of each tree. The figures come from the
hand-off of the closure run on commit 6ac2ea0 (runs, "Closure with the ECO stage"), each corner on its own
extracted wires, and they are
estimates because the register files have a typical timing view only. Each hand-off repeats them, for its own run,
in blowhole_duc_clocks.rpt.

.. list-table:: Insertion delay in ps, mean (least to greatest)
   :header-rows: 1

   * - Mode
     - Clock
     - Tree
     - SS
     - TT
     - FF
   * - func
     - ``clk_core``
     - core
     - 211 (201 to 225)
     - 156 (149 to 167)
     - 126 (121 to 136)
   * - func
     - ``clk_fh``
     - fh
     - 173 (170 to 182)
     - 130 (127 to 136)
     - 106 (104 to 111)
   * - func
     - ``clk_smp``
     - smp
     - 136 (132 to 141)
     - 101 (98 to 104)
     - 82 (80 to 84)
   * - func
     - ``clk_cfg``
     - cfg
     - 132 (125 to 133)
     - 97 (92 to 98)
     - 78 (74 to 79)
   * - shift
     - ``scan_clk``
     - core
     - 251 (241 to 265)
     - 184 (178 to 196)
     - 148 (143 to 158)
   * - shift
     - ``scan_clk``
     - fh
     - 246 (243 to 255)
     - 180 (177 to 186)
     - 142 (139 to 146)
   * - shift
     - ``scan_clk``
     - smp
     - 268 (264 to 273)
     - 191 (188 to 194)
     - 148 (145 to 150)
   * - shift
     - ``scan_clk``
     - cfg
     - 276 (270 to 278)
     - 194 (189 to 195)
     - 146 (143 to 148)

Clock muxes and test mode
-------------------------

Each functional clock passes through a clock mux near the south edge whose select is ``test_mode``. With test_mode
at 1, scan_clk drives all four trees, the reset synchronizers are held released and ``scan_out`` is enabled. In
functional operation, tie or drive test_mode and ``scan_en`` to 0. test_mode is static. Change it only while the
clocks are stopped, and reset all domains after returning to functional mode. In shift, scan_en is timed on scan_clk
with half the period (5 ns) each way, like scan_in and scan_out.

Resets
======

The four resets (``rst_core_n``, ``rst_fh_n``, ``rst_smp_n``, ``rst_cfg_n``) are active low and asynchronous to
all clocks. Each must be held low for at least 80 ns, and its clock, as well as the clocks of the domains around it,
must run during that time, because the datapath flops are reset synchronously and the pointer hold counters count
clock edges. The specification, Resets, derives this length.

No order is required. You can reset all four together at power-up, or any one alone at any time while the others
run. A data port closes at once on the reset of its domain. On the reset of the domain behind it or of clk_cfg, it
takes no transfer from the third of its clock edges after the pin falls, or from the fourth if the block's first
sample of the pin is metastable. It opens again at most 100 ns after the last of those resets is released. The
register port takes its first request at the third clk_cfg edge after ``rst_cfg_n`` rises, or the fourth if the
first sample is metastable. The specification, Resets, gives these bounds for each port.

After a reset of clk_cfg the registers hold their defaults, and both carriers are disabled. A typical start writes
PRB_COUNT, EAXC_MAP, EAXC_MASK, RENORM_REF, the NCO words and FIFO_THRESHOLD, then CONTROL, and polls SETTINGS_STATUS
until it reads 0x7.

Reset bounds at the top
-----------------------

Inside the block, each path from a reset pin to a reset synchronizer or a far-side notice flop is bounded to one
period of the clock that takes it up. The timing models leave these bounds out and keep only a setup arc against
each clock, which a top would otherwise time as a single-cycle path between unrelated clocks. The hand-off carries
them in blowhole_duc_reset_bounds.sdc, which is generated from the functional constraints. Read it once per instance
after your clocks are created, with ``duc_instance`` set to the instance. Where the clock at a clock pin of the block
has another name in your design, set ``duc_clock`` to that name first, for example:

.. code-block:: tcl

   set duc_instance u_duc_pol0
   set duc_clock(clk_core) pll_core_clk
   read_sdc blowhole_duc_reset_bounds.sdc

The bounds ignore clock latency, as inside the block, and are in ps. Note that with the timing models the setup arc
of a reset pin counts from the clock pin of the block, which makes the bound looser by the insertion delay of the
capturing clock. Subtract that delay from your reset path where the margin matters, or time the top flat with the
netlist and SPEF, where the bound is exact.

Pin plan
========

The north edge carries 360 pins, west to east in the order in which the pins of the neighbours already face the
block. The east and west edges carry none. Inside each bus, bit 0 is the westernmost pin and the bits ascend
eastwards, on both edges. blowhole_duc_pins.csv in the hand-off gives each port as built, with its edge, its order
along the edge from the west, the centre of its pin shape (x and y in um), its layer and its width. ``make handoff``
fails if the order, edge or layer of any port differs from the plan in flow/blowhole_duc/pins.csv.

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

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 20 8 72

   * - Group
     - Pins
     - Ports in order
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

The register port is placed near the centre of the south edge, with the clock, reset and test pins east of it and
the clock muxes just inside them. The block is timed with each input driven by BUFx4_ASAP7_75t_R and each output
loaded with 5 fF on the north edge and 10 fF on the south edge. Keep the wires from the neighbours short enough to
stay within those figures.

Hold margin at the ports
------------------------

The table gives the worst hold slack at FF of the paths from the input ports and to the output ports of each group,
against the budgets of the interface specification. It is the skew that you can add between the clock at the
neighbour and the mean clock inside the block before hold fails, with the clock at the neighbour early for an input
and late for an output. The figures come from the same run as the insertion delays, with the sign-off constraints,
and are estimates as well.

.. list-table:: Worst hold slack at FF in ps
   :header-rows: 1

   * - Group
     - func, inputs
     - func, outputs
     - shift, inputs
     - shift, outputs
   * - ``fh_``
     - 61.2
     - 65.7
     - 30.7
     - 78.2
   * - ``ifft_tx_``
     - 61.3
     - 24.4
     - 32.9
     - 43.9
   * - ``ifft_rx_``
     - 45.6
     - 41.3
     - 16.4
     - 60.9
   * - ``dac_``
     - 57.6
     - 28.9
     - 27.4
     - 33.2
   * - ``cfg_``
     - 37.9
     - 66.2
     - 28.9
     - 49.9
   * - ``scan_``
     - constant in func
     - constant in func
     - 13.4
     - 63.6

Power
=====

VDD and VSS leave the block as M7 straps, which are its supply pins. Your M8 straps connect to them by vias where
they cross. Static IR drop inside the block is held under 2% of 0.63 V (12.6 mV per rail) at SS, with 3 mW taken for
each SRAM macro and the supply assumed where M8 straps of each net cross the M7 pins every 21.6 um, VSS from y = 2.7
um and VDD from y = 13.5 um. If your grid differs, the feed points must be generated again (``make power-sources
WRITE=1``) and the drop measured again. The drop in your
M8 and M9 grid must be budgeted on top of this share. The eight entry-buffer macros in the south-west corner draw
about 38 mA together, and that corner needs M8 straps close by.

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
  and up to three entries already read still arrive whole after it, or four if the block's first sample of
  rst_fh_n is metastable. The engine returns one sample per carrier per transfer on ``ifft_rx_``, with sos and
  both exponents on the first transfer of each symbol, and holds each transfer until ``ifft_rx_ready`` takes it.
  The block takes at most one return transfer every other cycle. To keep the DAC fed, the engine must deliver
  491.52 million transfers a second on average, one every 2.16 core cycles.

The DAC transport
  takes one word of two samples per clk_smp cycle from ``dac_``, earlier sample in the low half. It should keep
  ``dac_ready`` high in steady state. A cycle with ``dac_ready`` high and no word is an underflow, which is counted,
  and the stream then waits for the start threshold again. It must accept ``dac_valid`` falling without a transfer at
  a reset.

Changes in release 1.1
======================

Release 1.1 is release 1.0 with a functional ECO that mends three interface faults (design review, F1 to F3). Every
cell of release 1.0 keeps its place and size, seven cells are added on free sites, and 20 nets are routed again. The
outline, the pins and their order are those of release 1.0, and the LEF and the pin plan as built are identical to
release 1.0's line for line, so a top placed against release 1.0 needs no change of floorplan or routing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.0
   * - GDS, netlist
     - the seven cells ``eco_f1_*``, ``eco_f2_count_idle`` and ``eco_f3_room``, their wires, and 64 input pins of
       released cells on the new cells' nets
   * - Liberty, SPEF
     - written again from the patched layout, to replace the release 1.0 views
   * - SDC
     - the same constraints. The reference pins of the port budgets are chosen again on the final layout, so some
       lines name another register of the same tree.
   * - Clock report
     - insertion delay within 0.1 ps of release 1.0, and port hold at FF within 1.4 ps
   * - LEF, pin plan, reset bounds
     - unchanged

Three behaviours change at the ports. A read of a counter or flag during the reset of its domain returns the last
value from before the reset, where release 1.0 returned 0. A packet that ends inside its common header or a
section header without an error beat no longer counts in PACKET_DROPPED. A PRB that waits in the ingress for room
when rst_core_n falls is sent after the reset, where release 1.0 lost it. The interface specification describes
all three, and no register or port was added.

Changes in release 1.2
======================

Release 1.2 is a new layout of the release 1.1 function, with decap and spare cells, in the outline and pin plan of
release 1.1. No port, register or behaviour at the ports changes. The LEF and the pin plan as built are identical to
release 1.1's line for line below their headers, which ``make handoff`` checks, so your top needs no change of
floorplan or routing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.1
   * - GDS, netlist
     - a new placement and routing of the same logic, with 71 spare clusters (1,349 cells named ``spare_*``) and
       decap cells (``decap_*``). The netlist lists the spares and leaves out decap and fill.
   * - Liberty, SPEF
     - written again from the new layout
   * - SDC
     - the same constraints, resolved on the new layout
   * - Clock report
     - insertion delays within 11 ps of release 1.1, most of them earlier (clk_core at SS 215.9 ps at most,
       against 225.0), and port hold at FF within 11.1 ps, the least 15.4 ps (scan_in[5] in shift)
   * - Spare list
     - new, described below
   * - LEF, pin plan, reset bounds
     - unchanged

Note that the spare flops are sinks of the clock trees (42 on clk_core, 21 on clk_fh, 6 on clk_cfg and 2 on
clk_smp), so the clock report counts 71 more clock pins than release 1.1.

Changes in release 1.4
======================

Release 1.4 keeps the layout and the function of releases 1.2 and 1.3. Only the reference model, the testbench and
the documents change. The hand-off views of release 1.4 are release 1.2's: in the release 1.4 sign-off run, ``make
handoff`` found all fifteen identical below their headers, the GDS record by record without its time stamps. Your
top therefore needs no change of floorplan, routing or timing, and you can keep the views of release 1.2 or 1.3.

The interface specification, Settings, now states the timing of a core setting changed while traffic runs, which
your software can rely on:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.4
   * - Apply edge E of a write to an idle core domain
     - the 13th or 14th clk_core edge after the edge at which ``cfg_ack`` rises, or the 15th if the first sample
       is metastable
   * - First transfer with a new RENORM_REF
     - the first accepted at E or later
   * - First sample with a new NCO_FREQ or NCO_PHASE
     - the first whose NCO edge (A + 9 for z\ :sub:`first`, A + 10 for z\ :sub:`second`) comes after E
   * - Writes applied together
     - those that one transfer carries. Write any core register first, for example CONTROL with the value that it
       holds, and up to three more right after it at the port's fastest rate.

A new frequency first moves the angle of the sample after the first one that uses it, and no change resets the
phase accumulator. A carrier that must start at a known phase is disabled and enabled again.

Changes in release 1.3
======================

Release 1.3 keeps the layout and the function of release 1.2. Only the simulations, the testbench and the
documents change. The hand-off views of release 1.3 are release 1.2's: in the release 1.3 sign-off run, ``make
handoff`` found all fifteen identical below their headers, the GDS record by record without its time stamps. Your
top therefore needs no change of floorplan, routing or timing, and you can keep release 1.2's views.

The simulations now let every synchronizer take a changed bit one edge late, as a metastable first sample can in
silicon (the specification, Crossing verification). The bounds that this moves are stated in both forms:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bound
     - Release 1.3
   * - A data port on the reset of the domain behind it or of clk_cfg
     - takes no transfer from the third edge of its clock after the pin falls, or from the fourth if the first
       sample is metastable
   * - First register request after rst_cfg_n rises
     - taken at the third clk_cfg edge, or the fourth
   * - Entries that still reach the IFFT engine after rst_fh_n falls
     - three, or four if the first sample of the notice is metastable
   * - DAC stream start after an acceptance at the return port
     - within 26 core and 6 clk_smp cycles, or 7 clk_smp cycles with a late pointer sample

The 80 ns minimum reset length, the opening of the ports within 100 ns and the 120 ns age of a status read are
unchanged, because each already covers the late case.

Spare cells
===========

The layout of release 1.2 carries clusters of spare gates and flops, so that a later fix can be made in the metal
layers alone. Each cluster has a tie-low and a tie-high cell, and every input of a spare is on the net of a tie
cell, except the clock pin of a flop, which is on a net of a clock tree. No spare output has a load. The names
follow spare_<region>_<NN>_<kind>_<i>, and the tie cells are spare_<region>_<NN>_tielo and _tiehi, with the regions
regs, ingress, reset and core. blowhole_duc_spares.csv in the hand-off lists every spare with one line per cell, and
with the final database it is all that a metal-only change needs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - instance, master
     - the instance name and the cell
   * - kind
     - the function of the cell (nand2, sdfh, tielo), which must begin with the kind in the name
   * - x, y, orientation
     - the placed origin in um, as in the DEF, and the orientation (R0, MX, MY, R180)
   * - status
     - PLACED or FIXED
   * - region, cluster
     - from the name
   * - clock_net, domain
     - for a flop, the net on its clock pin and the functional clock of its tree (clk_core, clk_fh, clk_smp, clk_cfg)
   * - inputs, outputs
     - pin=net pairs, separated by spaces. Every input is on a tie net, and an unconnected output is given as Y=.

``make handoff`` fails if the layout has no spare cells, if a spare is unplaced, off the sites of its row, turned
against the row or overlapping another cell, if a name breaks the convention, or if an output has a load or an
input is on no tie net. ``make layout`` also draws build/flow/blowhole_duc_final_spares.png, in which the spare
cells are marked in magenta and the decap cells in teal over the other cells in grey. The marks are drawn larger
than the cells, so that a cluster shows at 1000 pixels.

Hand-off views
==============

``make handoff`` writes the views from the final layout into build/handoff/ (HANDOFF names another folder). It brings
the layout up to date first, so after ``make signoff`` it writes the views of the signed-off layout without building
anything again. Each view except the GDS begins with a comment that names the run (HANDOFF_RUN, by default the
name of the build folder) and the commit, marked +changes when the checkout held uncommitted changes. The comment
also marks the views that rest on the typical-only timing of the register files as estimates.
blowhole_duc_manifest.txt lists every view with its size and SHA-256, and ``make handoff`` prints the list at the end.

Every view must equal that of release 1.2, whose layout release 1.3 keeps, so that your top needs no change.
``make handoff`` compares each view with the one that ``make base-handoff`` writes for release 1.2 into
build/base/build/handoff/ from its layout rebuilt by ``make base`` (BASE_HANDOFF names another folder). The text views
are compared line by line below their headers, and the GDS record by record, leaving out only the creation and
access times that every GDS file carries. It prints one line for each view that is identical, and otherwise the
first line or record that differs, and then fails without a manifest. Note that the comparison includes the line in
which the router names its own version in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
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
     - timing models at SS, TT and FF in func mode, each written with its own corner alone and without the driving
       cells of the input ports
   * - Netlist
     - blowhole_duc.v
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - blowhole_duc_ss.spef, blowhole_duc_tt.spef, blowhole_duc_ff.spef
     - parasitics extracted from the routed layout at each corner. ASAP7 has one set of extraction rules, so the
       three files differ only in rounding.
   * - SDC
     - blowhole_duc_func.sdc, blowhole_duc_shift.sdc
     - constraints for func mode and for shift mode as sign-off reads them, written out with the reference pins of
       the port budgets chosen on the final layout
   * - Reset bounds
     - blowhole_duc_reset_bounds.sdc
     - the bounds on the reset pins for your top, described under Resets
   * - Pin plan
     - blowhole_duc_pins.csv
     - each port as built, described under Pin plan. Lines that begin with # are comments.
   * - Spare list
     - blowhole_duc_spares.csv
     - every spare cell, described under Spare cells. Lines that begin with # are comments.
   * - Clock report
     - blowhole_duc_clocks.rpt
     - insertion delay of each tree at SS, TT and FF in both modes, and the hold slack at each group of ports at FF
   * - Manifest
     - blowhole_duc_manifest.txt
     - size, SHA-256 and content of every other view
