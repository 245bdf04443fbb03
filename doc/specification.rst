==========================
Blowhole-DUC specification
==========================

Blowhole-DUC is the fronthaul decompressor and digital upconverter of one polarization of the radio unit. It takes
the split-7.2 U-plane of two 400 MHz NR carriers (120 kHz spacing, 273 PRBs, 4096-point IFFT at 491.52 Msps) from
the eCPRI MAC, expands the compressed resource elements for the IFFT engine, and turns the time-domain samples that
come back into one 983.04 Msps stream for the DAC transport. It is built on ASAP7 as one flat block named
``blowhole_duc`` of about 41,000 cells and ten SRAM macros. Being flat, it is timed in one view, in which hold
across its four clock domains is judged together. The two carrier chains are one module instantiated twice.

The ports, the packet format and the register map are given in the interface specification.

Data path
=========

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit (module)
     - Clock
     - Function
   * - ``duc_ingress``
     - clk_fh
     - AXI4-Stream input and skid registers, eCPRI and O-RAN U-plane header parser, eAxC to carrier map, 40-byte
       PRB aligner and 256-bit entry assembly
   * - ``duc_entry_buffer``
     - clk_fh write, clk_core read
     - Eight ``duc_sram_128x64``, four per carrier, so that one entry spans four macros. Each carrier is a
       128-entry circular buffer with Gray pointers.
   * - ``duc_decompressor``
     - clk_core
     - Carrier arbiter, entry capture register, unpacker (a fixed AND-OR selection per lane), exponent shifters
       and mu-law expander, and four resource elements a cycle to the IFFT port through a skid register
   * - ``duc_return_port``
     - clk_core
     - Return port register, exponent latch and ``ifft_rx_ready``
   * - ``duc_carrier`` (two)
     - clk_core
     - ``duc_renorm`` (per-symbol exponent), ``duc_halfband`` (interpolation by two, parameter ``TAPS``, with
       carry-save trees in ``duc_csa_reduce``), ``duc_nco`` (32-bit phase) and ``duc_cordic`` (rotation)
   * - ``duc_combiner``
     - clk_core
     - Sum of the enabled carriers, saturation to 16-bit I and Q, and pairing of samples into 64-bit words
   * - ``duc_output_fifo``
     - clk_core write, clk_smp read
     - Two ``duc_sram_64x64`` used as alternating banks, Gray pointers, admission count and overflow flag
   * - ``duc_dac_tx``
     - clk_smp
     - Prefetch and output register, start threshold, underflow count, and one 64-bit word (two samples) a
       cycle to the DAC transport
   * - ``duc_regs``
     - clk_cfg
     - Four-phase register port, register file, status snapshots (``duc_status_tx`` and ``duc_status_rx``) and the
       settings transfers to the other domains (``duc_settings_tx`` and ``duc_settings_rx``)

The ingress writes one 256-bit entry for each PRB that it receives, holding the PRB's mantissas as received and a
16-bit tag. The decompressor starts a read only when no read is pending and the previous macro output has been
captured, which allows at most one read every three cycles. It sends resource elements 0 to 3, 4 to 7 and 8 to 11
of the entry on three transfers. The two carriers are served round robin by entry.

The IFFT engine returns one time-domain sample per carrier per transfer, with a 4-bit exponent per symbol for each
carrier. Each carrier chain renormalizes the sample against a programmed reference, interpolates by two in a
fixed-coefficient half-band filter and rotates the result by its own NCO. The combiner adds the enabled carriers and
writes pairs of samples into the output FIFO, which feeds the DAC transport.

The return port takes at most one transfer every other cycle. Each transfer yields two output samples, which gives
one sample per core cycle. The DAC needs one sample every 1062.5 / 983.04 = 1.081 core cycles, which leaves 8% of
margin. Admission is decided once, at the return port, from the free space of the output FIFO less the words in
flight. Nothing after the return port stalls, and the latency from it is fixed.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - clk_core
     - 1062.5 MHz
     - 941.176 ps
     - decompressor, carriers, combiner, entry-buffer read side, FIFO write side
   * - clk_fh
     - 390.625 MHz
     - 2,560 ps
     - ingress, entry-buffer write side
   * - clk_smp
     - 491.52 MHz
     - 2,034.505 ps
     - FIFO read side, DAC port
   * - clk_cfg
     - 100 MHz
     - 10 ns
     - register port, register file
   * - scan_clk
     - 100 MHz
     - 10 ns
     - all four trees in shift mode

The functional clocks are mutually asynchronous. Each goes through a ``duc_clock_mux`` near the south edge whose
select is ``test_mode``. In test, scan_clk drives all four trees. The block has two modes with one SDC each, and
both are timed at SS, TT and FF. In ``func``, test_mode, scan_en and scan_in are held at 0 by case analysis. In
``shift``, only test_mode is held (at 1). scan_en is then a timed input on scan_clk, which times the scan enable
tree and the SE pins. Because the ASAP7 scan flop keeps its setup and hold arcs on D in shift, paths into D pins are
timed as well, and paths between trees become same-clock paths.

Each crossing between domains goes through ``duc_sync`` or a Gray pointer and is constrained with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. Settings cross from clk_cfg by a four-phase request and
acknowledge handshake with the data held, and status returns the same way. Clock gates (``duc_clock_gate``, whose
test enable is scan_en) gate the decompressor's entry capture register and its IFFT port register, each half-band
delay line, and each carrier, which is clocked while it is enabled and for one cycle after.

The four resets are described under `Resets`_.

Crossing verification
=====================

In silicon, a bit that changes close to a sampling edge can leave the first flop of a synchronizer metastable, and
the bit is then taken one edge later. Every bound in this specification and the interface specification that counts
edges across a synchronizer or a reset synchronizer release therefore gives both values, in the form "the third
edge, or the fourth if the first sample is metastable". Where a path crosses twice, as a handshake does, each
crossing can add an edge of its own clock.

The project's simulations replace ``duc_sync`` and ``duc_reset_sync`` with models that take a bit late by this rule:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Taken
   * - Bit that changed less than the window before the sampling edge
     - at that edge or the next, drawn from the run's seed (``+seed``) and the instance path
   * - Bit that has been stable for longer
     - as it is
   * - Release of ``duc_reset_sync``
     - by the same rule, at the second or the third edge
   * - Assertion of ``duc_reset_sync``
     - at once, as in the RTL

The window is 800 ps unless ``+late_window_ps`` sets another value, and the model stops the run if the window is
not below 941 ps, the clk_core period. Only a bit that changed at the last edge of its source clock can therefore be
late, as in silicon, and a Gray pointer is taken as its old or its new value, not as a mix of two steps. Each bit is
drawn alone, so a bus that changes several bits at one edge, such as a pointer zeroed at a reset, can be taken as a
mix for one edge. Each instance counts the late samples that it takes and prints them at the end of the run as
``LATE_SAMPLES <instance> <data|release> N late of M in the window``.

The models enter through the file list of these simulations alone. The RTL wrappers and the runs of the
sign-off testbench are unchanged. The check ``late-samples`` runs the test of each bench run in the design
description once, the power-up test, and a random start state with the models, over seeds 1 and 2 in CI and seeds 1
to 16 in sign-off. It takes the tests from the design description, as ``tb/run_bench.sh`` takes its runs, so that a
test added to a run reaches both. It fails on a BENCH FAIL, an $error, a failed assertion,
a crash or a time-out, and on a run in which the models took no late sample. The testbench allows the extra edge of a
bound only where the model took a late sample, so a bound that is exceeded without one still fails.

With the models, a run exercises the logic behind each crossing with either outcome of a metastable first sample.
It cannot show a sample that stays metastable for longer than one cycle, which the second flop of each synchronizer
is there to absorb. No MTBF figure is given, because the ASAP7 flops have no metastability data (no tau or T0).

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Write clock
     - Read clock
   * - entry buffer
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - clk_fh
     - clk_core
   * - output FIFO
     - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - clk_core
     - clk_smp

Only the ``duc_sram_128x64`` and ``duc_sram_64x64`` wrappers instantiate macros. The wrappers tie wmask high,
because entries and words are always written whole. The simulation models of the macros are written for the
project. A write happens on the rising edge of wclk when wen_in is high, and a read on the rising edge of rclk when
ren_in is high, with one cycle of latency. rdata_out holds its value otherwise. The macros have a typical view only
(clock to output 218 ps, input setup and hold 50 ps). They are derated by 10%, and figures that rest on them are
estimates.

Macro m (0 to 3) of a carrier holds entry bits [64m+63:64m] at the entry's slot address. Output word k goes to bank
k mod 2 at address floor(k / 2) mod 64.

Ports
=====

The block has 462 pins. The north edge carries 360 wide-interface pins and the south edge 102. The interface
specification, Ports, lists each port with its budget, drive and load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Clock
     - Pins
     - Edge
   * - Fronthaul AXI4-Stream
     - ``fh_``
     - clk_fh
     - 76
     - north
   * - IFFT out
     - ``ifft_tx_``
     - clk_core
     - 143
     - north
   * - IFFT return
     - ``ifft_rx_``
     - clk_core
     - 75
     - north
   * - DAC transport
     - ``dac_``
     - clk_smp
     - 66
     - north
   * - Register port
     - ``cfg_``
     - clk_cfg
     - 75
     - south
   * - Clocks, resets and test
     - ``clk_``, ``rst_``, ``scan_``, ``test_mode``
     -
     - 27
     - south

Floorplan
=========

The outline is 2:1 with the long edge north, and it is fixed at RTL freeze, so that the top can plan against the
hand-off abstract. It was sized for 53% utilization of cells and macros together, from the synthesized cell area
after the flops have been swapped for scan flops. The macros take 8 x 8.36 x 33.6 + 2 x 8.36 x 28.0 = 2,715
um\ :sup:`2`, and the 40,991 synthesized cells took 7,478 um\ :sup:`2` after the swap. The core area is then
(7,478 + 2,715) / 0.53 = 19,233 um\ :sup:`2`. Each row is 0.27 um high and adds 0.54 um of width, which keeps the
core at exactly 2:1, so 364 rows are needed and the core is 196.56 x 98.28 um. Margins of 1.08 um east and west and
2.16 um north and south keep the sites and rows on the routing grid, and the die is 198.72 x 102.60 um (20,389
um\ :sup:`2`). The 360 north pins are placed at a pitch of 0.48 um (ten M5 tracks), centred on the edge.

The floorplan flow states these numbers and no longer derives them from the netlist. The floorplan check reports
the utilization that a netlist gives in this core and fails above 56%. The ceiling leaves 3 points, about 590
um\ :sup:`2` or 8% of the cell area, for changes after freeze. Placement, the clock tree and repair add about 2.6
points on top of that, so a routed block stays near 59% or below. A larger change needs a new outline, agreed with
the top. The spare cells (0.8% of the core) and the decap (about 24%) are placed on top of these figures, in sites
that the logic leaves free, and the floorplan check reports them separately.

The data flows west to east under the north pins:

* The eight entry-buffer macros stand in the south-west corner as four columns of two, carrier 0 above carrier 1,
  flush with the west and south core edges. Their pins sit on one long edge on M4, so they stay unrotated (R0 or MY)
  and face each other in pairs across two channels about 12 um wide, which hold the write-data and read-capture
  registers. The block is 4 x 8.36 + 2 x 12 = 57 um wide and 2 x 33.6 = 67 um tall.
* The ingress is placed north of these macros under the ``fh_`` pins. The decompressor is placed east of them under
  the ``ifft_tx_`` pins, with its output registers within 20 um of those pins.
* The carrier chains fill the centre and east under the ``ifft_rx_`` pins, carrier 0 in the north half and carrier 1
  in the south half, and meet at the combiner.
* The two output-FIFO macros stand against the east core edge with their pins facing west, and ``duc_dac_tx`` sits
  between them and the ``dac_`` pins.
* ``duc_regs`` is placed at the south centre by the ``cfg_`` pins, and the clock muxes by the clock pins.
* A keep-out band about 5 um deep along the north edge holds only port registers and buffers, so that the wide buses
  stay clear of the pin escape.

Signals must stay on M1 to M7, because M8 and M9 belong to the top's grid. The flow routes them on M2 to M7 and
leaves M1 to the cells and rails, because signal wires on M1 left corner-spacing violations by the cells' pins.

Clock trees
===========

One tree is built per domain from its mux output, with the clock wire modelled on M5. Each domain must have at most
80 ps of skew at SS over all its sinks, macro clock pins included. clk_core and clk_smp must have at most 350 ps of
insertion delay at SS. The macro clock pins are balanced with the flops that drive them, with no designed offset,
because an offset set at FF grows by 1.6 to 1.95 times at SS and alone would use up the skew limit.

The 50 ps hold requirement of the macro inputs is met by one hold cell (HB1xp67 to HB4xp67, which are taken off the
don't-use list only while hold is repaired) on each macro input. With wmask tied there are 8 x 80 + 2 x 78 = 796
such inputs.

In shift mode scan_clk drives all four trees, whose insertion delays differ. scan_clk reaches each tree's mux
through a balance delay chosen so that the four insertion delays measured from scan_clk agree within 80 ps. The hold
violations that remain between trees are fixed with hold buffers, counted in the crossing class below.

Power grid
==========

The grid uses M1 and M2 rails along the rows, M5 and M6 straps, and M7 straps that are the block's supply pins for
the top's M8 and M9 grid. The macros get M5 straps over their M4 supply pins.

Static IR drop is judged at SS (0.63 V, 100 C), where the targets are stated. The limit is 2% of 0.63 V, or 12.6 mV
on each rail. This is the share of the block, because the drop in the top-level grid adds to it. Each macro is taken
at 3 mW, which is 3 / 0.63 = 4.76 mA. The eight entry-buffer macros then draw 38 mA from the south-west corner, and
the straps over them are sized for that current. The supply is assumed to be fed where the M8 straps of the top
cross the M7 pins, every 21.6 um for each net (VSS from y = 2.7 um, VDD from y = 13.5 um). The output FIFO at the
east edge gets one VDD M7 strap in addition to the regular pattern. The pattern ends on a VSS strap there and leaves
only one VDD strap over the two macros.

Decoupling capacitance
======================

Decap cells are placed after the clock trees and before routing, so that the router sees their M1 obstructions,
and the filler takes the sites that are left after routing. They go first where many loads switch on one clock
edge and then into the rest of the free sites, in this order: beside the registers and leaf drivers of the clk_core
tree, in the half-band and CORDIC area, in the port band under the north pins, along the macros' pin edges, and
elsewhere. Each region is found by query, and the cells are placed FIXED as decap_<region>_<n>.

The route and ECO stages add hold cells and repair buffers after the decap, so a reserve of free sites is kept: 5
sites beside every logic cell (one HB2xp67 or BUFx2), 10 beside scan flops, lockup latches and clock-tree cells and
in the macro region, and a 5-site gap after every 44 sites of decap. The clock stage fails if a 5.4 um bin with
decap keeps under 5% of its sites free in runs of a hold cell or more, or if the decap raises the global-route
overflow, which must stay 0. Without decap, the two stages added 1,070 cells, at most 14 in one bin, which is 3.5%
of a bin.

ASAP7's decap cells have no Liberty view and no capacitance figure. Their area is reported by region in every run
record, and no charge or dynamic drop is claimed for them.

Spare cells
===========

Spare cells let a fault that is found after the base layers are made be mended in the metal layers alone. They are
placed in clusters after the scan chains are stitched, so that no chain takes their flops. One cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - INVx1, NOR2x1, OR2x2
     - 2 each
   * - NAND2x1, AND2x2, AO21x1, OA21x2, AOI21x1, OAI21x1, AO22x1, AOI22x1, OAI22x1, XOR2x1
     - 1 each
   * - SDFHx1 scan flop
     - 1
   * - TIELOx1, TIEHIx1
     - 1 each

The mix follows the fixes of release 1.1 (OA21, NOR2, OR2, AO21 and AND2), with NOR2 and OR2 twice because those
fixes took each twice. ASAP7 has no MUX2, so an AO22 and an inverter stand in for one. Every input is on a net of
the cluster's tie cells, chosen so that each gate follows its A or A1 input alone once a fix frees that pin. No
output of an unused spare has a load. The gates and ties are fixed and dont_touch, and a metal-only fix clears
dont_touch on exactly the spares and tie nets that it edits and sets it again once they are routed. The flop's clock
pin is on the clock net of the domain that most of the cluster's registers use, so the tree builder makes it a sink
of that tree and a metal-only fix needs no new clock wiring. Instances are named spare_<region>_<NN>_<kind>_<i>, and
the tie cells spare_<region>_<NN>_tielo and _tiehi.

Clusters stand at the centres of the registers in squares of 24.57 um (an eighth of the core's width and a quarter
of its height). Squares of half that pitch that hold 12 or more registers of the register block and status
receivers, the ingress parser and counters, or the reset and crossing logic get a cluster of their own, because
later fixes are likeliest there. More clusters are then added at the farthest registers until each register lies
within 22 um. The place stage fails if any register lies more than 25 um (Manhattan) from a cluster. At that reach
an x1 spare at SS that drives 25 um of wire (4.3 fF and 0.81 kohm) is about 30 ps slower and has a rise slew of
about 75 ps, which fits within the setup margin that clk_core keeps after routing. About 70 clusters are needed for
that reach over 11,300 registers, which is about 1.9% of the logic cell area. Clusters keep out of the north band
and 4 um off the macro pin edges, where the macro hold cells stand.

Hold buffers
============

Hold must be met at SS, TT and FF in both modes, with hold buffers under 8% of standard-cell area (about 598 um\
:sup:`2` at the 7,478 um\ :sup:`2` of the synthesized cells after the scan swap). The area counts the placed
standard cells without fill, taps, decap and unused spare cells. A spare in use counts as a standard cell, and as a
hold buffer where it reads a single signal. The allocation below guides hold
repair, and each run record gives the measured split by class in both modes.

.. list-table::
   :header-rows: 1

   * - Hold class
     - Share of cell area
     - Area at 7,478 um\ :sup:`2`
   * - Scan (chain hops, lockups, SE)
     - 3.5%
     - 262 um\ :sup:`2`
   * - Macro inputs (796 inputs, about one HB2xp67 each)
     - 0.9%
     - 67 um\ :sup:`2`
   * - Ports
     - 0.7%
     - 52 um\ :sup:`2`
   * - Crossings (paths between trees, timed in shift)
     - 0.8%
     - 60 um\ :sup:`2`
   * - Other functional paths
     - 0.6%
     - 45 um\ :sup:`2`
   * - Total of the classes
     - 6.5%
     - 486 um\ :sup:`2`
   * - Reserve below the limit
     - 1.5%
     - 112 um\ :sup:`2`

The reserve is margin to the limit and is not a budget to be spent. An earlier allocation summed to 8.0%, the limit
itself, with no reserve (Blowhole-DUC design review, Findings, R10).

Scan
====

All flops except the reset synchronizers are replaced by SDFH scan flops before the floorplan. After the first
global placement the scan flops are stitched by placement into 8 chains, which must balance within 10%. A chain
keeps to one tree where the counts allow. Because the four trees have unequal insertion delay from scan_clk, a
lockup latch (DLLx1) is placed wherever a chain changes tree. No chain, and no tree segment of a chain, ends on a
synchronizer flop. In the run record "First placement at the real clock", the 11,293 scan flops form chains of 1,411
or 1,412 flops with 3 lockup latches.

The ASAP7 SDFH has only a QN output. Each hop goes through QN, and the data is inverted at each flop of a chain,
which your test patterns must allow for. scan_out[i] is the QN of the last flop of chain i ANDed with test_mode,
which holds it at 0 in func mode. In the RTL, scan_out is 0 until the chains are stitched.

The reset synchronizer flops (DFFASRHQN, the only flops with an asynchronous reset) stay off the chains, and
test_mode holds their outputs released. scan_en has a buffer tree of its own to the 11,293 SE pins of the flops and
the 6 clock gates.

While test_mode is 1, the tester must hold every reset pin high, through shift and capture alike, and may change
a reset pin only while scan_clk is stopped. The far-side notice flops take the inverted reset pins on their D inputs
and are on the chains, so a reset pin that moved at a capture edge would be a data input whose hold is timed
nowhere. The shift constraints drop that hold for this reason.

The chains of the final layout, with each element's position, tree and polarity, are handed off as a chain list
(the integration notes, Scan test). Each new placement orders the chains afresh.

Size and timing
===============

The block is sized for about 50,000 cells, estimated at 44,500 before scan and repair, and the half-band length is
the parameter chosen to come nearest that size. Whole-design synthesis at the real clock gave these sizes for the
allowed lengths (run record "Half-band length from the first synthesis"):

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - 23
     - 27
     - 31
     - 35
     - 39
   * - Cells
     - 36,965
     - 37,813
     - 38,821
     - 38,909
     - 41,175

``TAPS`` is therefore 39, the longest allowed (``HalfbandTaps`` in ``blowhole_duc``). The block comes out below the
estimate because its function needs fewer cells, and no logic is added to reach it. The synthesis of the run record
"First placement at the real clock" gives 40,991 cells, 3.1% of them SLVT:

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (31 taps)
     - Design (39 taps)
   * - Ingress
     - 4,000
     - 3,361
   * - Entry buffer control and pointers
     - 1,000
     - 1,196
   * - Decompressor
     - 9,000
     - 4,400
   * - Two carriers (renormalizer, half-band, NCO, CORDIC)
     - 24,000
     - 27,157
   * - Return port, combiner, output FIFO and DAC stage
     - 2,000
     - 1,439
   * - Register file and settings transfer
     - 4,000
     - 2,606
   * - Clock, reset and test wrappers
     - 500
     - 50
   * - Top-level logic outside the units
     -
     - 782
   * - Total, before scan and repair
     - 44,500
     - 40,991

The decompressor needs half its estimate because the unpacker is a fixed AND-OR selection per lane rather than a
barrel shifter. At 31 taps the two carriers came to 25,047 cells, 4% above the estimate.

The library is ASAP7 with LVT and RVT cells, and SLVT only where a path needs it, at most 35% of cells. The long
paths are the macro read data into the unpacker, the exponent fan-out to the eight lane shifters (the shift is
registered once per lane and the saturation limit once per resource element), the half-band adder trees and the
CORDIC's chained add and sign (the angle of each double iteration is summed for both outcomes of the second step,
and the sign after the first step selects one). Each is pipelined in the RTL until placed slack at SS, with scan,
clock gates, OCV and uncertainty, is within 5% of the period.

Entry format
============

Bits [8j+7:8j] of an entry hold payload byte j (j = 0 to 29), not including the udCompParam byte. Bytes beyond the
payload length are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [239:0]
     - payload bytes 0 to 29
   * - [243:240]
     - exponent (BFP) or shift (mu-law), from udCompParam[3:0]
   * - [245:244]
     - format: 0 BFP8, 1 BFP9, 2 BFP10, 3 mu-law 8
   * - [254:246]
     - PRB index
   * - [255]
     - start of symbol (sos)

The payload is 24 bytes for BFP8 and mu-law, 27 for BFP9 and 30 for BFP10. The sos rule is given in the interface
specification, Start of symbol.

Decompression
=============

The 24 values of a PRB (I0, Q0, I1, Q1 and so on to Q11) are packed MSB first. Value v of width w occupies bitstream
positions v x w to v x w + w - 1, and bitstream position s is bit 7 - (s mod 8) of payload byte floor(s / 8).

For BFP (w = 8, 9 or 10), m is the value as a two's complement number and e the tag exponent (0 to 15). The output
is sat16(m x 2\ :sup:`e`).

For mu-law (w = 8), the code c is split into a sign s = c[7], a segment x = c[6:4] and a step t = c[3:0]. The
magnitude is ((2t + 33) << x) - 33, from 0 to 8,031. The value is the magnitude, negated when s is 1, and the output
is sat16(value x 2\ :sup:`shift`) with the tag shift (0 to 15).

Here and below, sat16(v) = min(max(v, -32768), 32767), and floor rounds towards minus infinity.

Transfer group g (0, 1, 2) of an entry carries resource elements 4g to 4g + 3. Lane k (0 to 3) of the transfer holds
the I value of resource element 4g + k in ``ifft_tx_data[32k+15:32k]`` and its Q value in
``ifft_tx_data[32k+31:32k+16]``.

Return path arithmetic
======================

Each stage below works on one carrier, N = 0 or 1, with 16-bit signed I and Q.

Renormalization
---------------

The carrier's latched exponent E (reset to 0) takes ``ifft_rx_cN_exp`` on every transfer with ``ifft_rx_sos`` = 1,
and the new value already applies to that transfer. It latches whether or not the carrier is enabled. With the
reference ref from RENORM_REF, the shift is s = E - ref, from -15 to 15. Each of I and Q (x) becomes:

* sat16(x x 2\ :sup:`s`) for s >= 0,
* sat16(floor((x + 2\ :sup:`-s-1`) / 2\ :sup:`-s`)) for s < 0.

Half-band interpolator
----------------------

The filter has ``TAPS`` = 4K + 3 taps and is built as a polyphase pair: an odd phase of P = 2K + 2 symmetric taps c\
:sub:`0` to c\ :sub:`P-1`, and a centre tap C = 39,796. Let x[n] be the renormalized input of transfer n of the
carrier counted from its enable, with x[n] = 0 for n < 0, so the delay line starts cleared. Transfer n gives two
outputs, in this order:

* z\ :sub:`first` = sat16(floor((sum over k = 0 to P-1 of c\ :sub:`k` x[n-k] + 2\ :sup:`15`) / 2\ :sup:`16`))
* z\ :sub:`second` = sat16(floor((C x[n-K] + 2\ :sup:`15`) / 2\ :sup:`16`))

The coefficients are a Kaiser-windowed (beta 6) ideal half-band, with the odd phase normalized to sum to C, rounded,
and the innermost pair adjusted so that the sum is exact. The generator ``model/halfband_coefficients.py`` writes
``rtl/duc_halfband_coefficients.sv``.

.. list-table::
   :header-rows: 1
   :widths: 8 5 5 72 10

   * - TAPS
     - K
     - P
     - Odd phase c\ :sub:`0` to c\ :sub:`P-1`
     - Centre C
   * - 23
     - 5
     - 12
     - -34, 296, -1053, 2795, -6862, 24756, 24756, -6862, 2795, -1053, 296, -34
     - 39796
   * - 27
     - 6
     - 14
     - 29, -197, 630, -1542, 3332, -7288, 24934, 24934, -7288, 3332, -1542, 630, -197, 29
     - 39796
   * - 31
     - 7
     - 16
     - -25, 141, -415, 954, -1930, 3708, -7561, 25026, 25026, -7561, 3708, -1930, 954, -415, 141, -25
     - 39796
   * - 35
     - 8
     - 18
     - 22, -106, 292, -640, 1236, -2232, 3980, -7750, 25096, 25096, -7750, 3980, -2232, 1236, -640, 292, -106, 22
     - 39796
   * - 39
     - 9
     - 20
     - -20, 84, -216, 454, -848, 1471, -2466, 4179, -7885, 25145, 25145, -7885, 4179, -2466, 1471, -848, 454,
       -216, 84, -20
     - 39796

Both phases carry the compensation of the CORDIC gain G = 1.6467602578654548. In a plain half-band the centre tap is
0.5 and the odd phase sums to 0.5, but an interpolator by two must have a gain of two to keep the level of the
zero-stuffed input, so each phase must sum to 1 / G. C is round(2\ :sup:`16` / G) - 1 = 39,796, the even value next
to 39,796.93, so that the odd phase sums to C with a symmetric set. The path from the renormalizer to the combiner
then has a gain of 39,796 / 2\ :sup:`16` x G = 0.99998. A constant input of 16,384 gives z\ :sub:`second` = 9,949
and an output of 16,384 after the CORDIC. A centre tap of 0.5 / G would leave out the gain of two of the
interpolator and halve the passband level.

NCO
---

The output samples of a carrier are numbered t = 0, 1, 2 and so on from its enable, so z\ :sub:`first` of transfer n
is sample 2n and z\ :sub:`second` is sample 2n + 1. The phase starts at phase\ :sub:`0` = 0 and advances by
phase\ :sub:`t+1` = (phase\ :sub:`t` + NCO_FREQ) mod 2\ :sup:`32`. The angle is theta\ :sub:`t` = (phase\ :sub:`t` +
NCO_PHASE) mod 2\ :sup:`32`, and the rotator takes its top 18 bits, a = theta\ :sub:`t` >> 14 (one turn is
2\ :sup:`18`). NCO_FREQ and NCO_PHASE are the values that sample t takes at its NCO edge, E9 for z\ :sub:`first`
and E10 for z\ :sub:`second` (see Latency), so a new NCO_FREQ first moves the angle of the sample after the first one
that uses it. The interface specification, Settings, gives which sample that is. Only an enable resets the
accumulator, and a change of frequency does not. A positive frequency word shifts the carrier up by
NCO_FREQ / 2\ :sup:`32` x 983.04 MHz (for example 873,813,333 for 200 MHz).

CORDIC
------

The rotator turns (x, y) counter-clockwise by 2 pi a / 2\ :sup:`18`, which multiplies the sample by e\ :sup:`+j 2 pi
a / 2^18` with the gain G.

1. Split the angle into a quadrant and a remainder: a' = (a + 2\ :sup:`15`) mod 2\ :sup:`18`, q = a' >> 16, and
   r = a - q x 2\ :sup:`16` taken as a signed 18-bit value, from -2\ :sup:`15` to 2\ :sup:`15` - 1.
2. Pre-rotate by q x 90 degrees: q = 0 gives (x, y), 1 gives (-y, x), 2 gives (-x, -y) and 3 gives (y, -x).
3. Scale by four: X = 4x, Y = 4y, z = r. Signed widths of 22 bits for X and Y and 19 bits for z do not overflow.
4. For i = 0 to 15, when z >= 0 set (X, Y, z) to (X - (Y >>> i), Y + (X >>> i), z - atan\ :sub:`i`), and
   otherwise to (X + (Y >>> i), Y - (X >>> i), z + atan\ :sub:`i`). The shift >>> is arithmetic (floor).
5. Round: I = sat16(floor((X + 2) / 4)) and Q = sat16(floor((Y + 2) / 4)).

The angle table atan\ :sub:`i` = round(2\ :sup:`18` atan(2\ :sup:`-i`) / 2 pi) is 32768, 19344, 10221, 5188, 2604,
1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1. Iterations 1 to 14 are done two per cycle (see Latency), with the
direction bits computed from the angle ahead of the X and Y data.

Combiner and word packing
-------------------------

A sample of the stream is sat16 of the sum of the I values of the contributing carriers, and sat16 of the sum of
their Q values. A disabled carrier contributes 0, whatever its gated registers hold, and with both carriers disabled
words of zero are still written. Each transfer gives one 64-bit word from its two samples:

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
   * - [15:0]
     - I of the z\ :sub:`first` sample
   * - [31:16]
     - Q of the z\ :sub:`first` sample
   * - [47:32]
     - I of the z\ :sub:`second` sample
   * - [63:48]
     - Q of the z\ :sub:`second` sample

CONTROL bit N reaches the carrier as ``carrier_enable[N]``, a clk_core flop of the applied core settings. At the
edge after it rises, the carrier clears its delay line, its NCO phase and the valid bits of its pipeline, and
nothing else. The other pipeline registers keep stale values, which no output uses, because each output of the
carrier is masked by its valid. The carrier clock stops one cycle after the enable falls, once the valid bits have
been cleared. A core reset clears the enable in the same edge as the carrier's enable register, and power-up
leaves the carrier clock stopped, so in those two cases the valid bits keep stale values until the clear. The
carrier's output valid is therefore passed only from the edge after the clear, and a carrier enabled in
mid-traffic adds nothing to the words of transfers accepted before it. The rules for which transfers and words a carrier takes part in are given in the interface
specification, Where requests meet.

Latency
=======

The latency runs from the clk_core edge E0 at which ``ifft_rx_valid`` and ``ifft_rx_ready`` are sampled high to the
edge at which the macro write of that transfer's word happens, with the half-band group delay ((``TAPS`` - 1) / 2
output samples) excluded. It is fixed at 22 cycles and must be at most 26, because the radio's transmit
timing is calibrated to that bound. z\ :sub:`first` and z\ :sub:`second` stay in order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Registered at that edge
   * - E0
     - Input register and exponent latch
   * - E1
     - Renormalizer shift amount
   * - E2
     - Renormalizer shift, clamped to 18 bits
   * - E3
     - Renormalizer rounding and saturation
   * - E4
     - Half-band pre-add of the symmetric taps (the delay line shifts)
   * - E5 to E7
     - CSD partial products and carry-save tree
   * - E8
     - Carry-propagate add
   * - E9
     - Saturation and z\ :sub:`first` out of the half-band, NCO angle
   * - E10
     - CORDIC quadrant map and iteration 0
   * - E11 to E17
     - Seven double iterations (1 and 2 to 13 and 14)
   * - E18
     - Iteration 15 and rounding
   * - E19
     - Saturation and z\ :sub:`first` out of the carrier (z\ :sub:`second` follows at E20)
   * - E21
     - Combiner sum of both samples and word register
   * - E22
     - FIFO macro write

Both samples of a word are summed at the same edge, E21, and a carrier therefore takes part in a word as a whole.
The testbench checks the latency in test=carrier, where the DAC stream must start within 26 core cycles and 6
clk_smp cycles of an acceptance, or 7 clk_smp cycles if the first sample of the write pointer is metastable. The
start times of 24 bursts must spread by less than one clk_smp period, or less than two if the write pointer was
taken late in some of them.

Resets
======

The pins ``rst_core_n``, ``rst_fh_n``, ``rst_smp_n`` and ``rst_cfg_n`` are active low and asserted asynchronously.
Each goes through a ``duc_reset_sync`` in its domain, which asserts at once and releases on the second edge of
the domain's clock after the pin rises (the third if the first sample is metastable). test_mode forces its output
released. Datapath flops use a synchronous reset from that output, because no ASAP7 scan flop has an asynchronous
one.

You can reset any domain alone at any time and in any order with the others, and the other domains keep running. The
far side of a two-clock store sees the reset pin of the other side through a ``duc_sync`` on its clock, which
asserts and releases synchronously. This is the far-side notice. It rises or falls at the second edge of its clock
after the pin changes, or the third if the first sample is metastable.

What one reset does
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - In its domain
     - Elsewhere
   * - rst_fh_n
     - Clears the ingress and the counters PRB_WRITTEN, PRB_DROPPED, PRB_DISCARDED and PACKET_DROPPED. The applied
       fh settings return to defaults. After release the ingress discards beats up to and including the first tlast,
       and the first entry written for each carrier has sos = 1.
     - Empties both carriers' entry buffers. The last read of the buffers can come at the third clk_core edge after
       the pin falls, or the fourth if the first sample of the notice is metastable. Entries read by then are still
       sent whole, and the IFFT engine does not see an entry cut short. They were written before the reset and are
       genuine, because the fh side keeps its write pointers for 16 cycles. The carriers, the FIFO and the DAC
       stream go on.
   * - rst_core_n
     - Clears the decompressor, both carriers (latched exponents included), the combiner, ENTRY_SENT and
       STATUS.overflow. The applied core settings return to defaults, so both carriers are disabled until the
       settings land. The arbiter starts with carrier 0.
     - Empties the entry buffers and the output FIFO. The last write of the ingress can come at the third clk_fh
       edge after the pin falls, or the fourth if the first sample of the notice is metastable, and ``fh_tready``
       closes at that edge. It keeps its parsing state and goes on after the notice ends, and the first entry then
       written for each carrier has sos = 1. A PRB that waits at the front of the window is held, as when its
       buffer is full, and is the first entry written after the notice. The DAC side closes ``dac_valid`` at the third
       clk_smp edge after the pin falls, or the fourth if the first sample of its notice is metastable, and the
       stream returns to idle at that edge without counting an underflow.
   * - rst_smp_n
     - Clears the read side, UNDERFLOW_COUNT, STATUS.underflow and the stream. The applied threshold returns to 32.
     - Empties the output FIFO. The core closes ``ifft_rx_ready`` at the third clk_core edge after the pin falls,
       or the fourth if the first sample of the notice is metastable. Words that reach the FIFO write while the
       notice is up are dropped without setting STATUS.overflow. The carriers keep their state.
   * - rst_cfg_n
     - Returns the register file to its defaults and closes ``cfg_ack``. Status snapshots read 0 until the first
       snapshot of each domain lands after release.
     - At the third edge of each domain's clock after the pin falls, or the fourth if the first sample of the
       notice is metastable, its applied settings return to defaults and its ports close. A transfer in progress
       waits and goes on when its port opens again. After release the defaults are sent to all domains, and
       readback then equals what is applied. Counters, stores and carrier state are kept. A stream that
       was running returns to idle without counting an underflow, and starts again from the words in the FIFO once
       the threshold is met.

The reset side of a store holds its Gray pointers unchanged for 16 cycles of its clock after entering reset and
zeroes them on the next edge. The far side stops at the third of its edges after the pin falls, or the fourth if
the first sample of its notice is metastable. The slowest far side, clk_fh behind a clk_core reset, then takes at
most 4 x 2.56 = 10.24 ns (7.68 ns without a late sample) against at least 16 x 0.941 = 15.06 ns for the hold, which
leaves 4.82 ns. clk_smp behind a clk_core reset takes at most 8.14 ns, and clk_core behind the other two at most
3.76 ns against 32.55 ns or more. The far side therefore cannot see a zeroed pointer while it is still running. On
its notice the far side zeroes its pointer and holds it at zero until the notice ends. Beats or transfers accepted in
the closing window, before the port closes, are processed normally, but the entries and words written from them are
lost with the store.

The handshake of a settings or status channel is cleared at both ends while either end is in reset, as seen through
a two-flop synchronizer at each end. The held data of a channel is loaded only when its sender starts a transfer, and
a reset does not change it. The status receiver keeps its last snapshot through a reset of the sending domain and
takes none while that domain's notice is up, so a read during that reset returns the last value from before it, and
the cleared value arrives with the first snapshot after the release. Otherwise a status snapshot could be captured
while the sending domain's reset clears it, and a read would return a torn value.

Port closing and opening
------------------------

Each ready or valid output is the AND of its flop, the reset_sync output of its domain, NOT of the far-side notice
of the store behind it, and the settings-applied flag of the domain. The reset of the port's own domain therefore
closes the port combinationally, with no clock edge, and the port accepts no transfer at an edge after the pin has
fallen by more than that gate delay. A far reset or a clk_cfg reset closes it from the notice flop, at the third
edge of the port's clock after the pin falls, or the fourth if the first sample of the notice is metastable. A port
that closes at an edge takes no transfer at that edge or later, and a port that opens at an edge can take one from
that edge on. A reset that is not listed for a port leaves it alone.

The combinational close is asynchronous to the port's clock. When the own reset pin falls, the output falls after
the delay of the pin's buffers, the synchronizer's clear and the AND gate, at any phase of the port's clock, so the
neighbour's register that samples it can see the fall inside its setup and hold window. In the hand-off views of
release 1.5 (run "release 1.5 sign-off") the fall reaches the port 123 to 231 ps after the pin at FF and 260 to
453 ps after it at SS, at the drive and load of the constraints. The integration notes, Resets, give each port's
figures. A neighbour must either reset its receiving register with the same reset, so that the register is held
while the output falls, or assert the reset in step with the port's clock, so that the fall is a path of that
clock. The views carry that path from each reset pin to the output, and the handed-off reset bounds leave it timed.
A synchronizer on the output at the neighbour also keeps metastability away, but it delays every handshake, so it
serves only a neighbour that is built for a late ready or valid.

.. list-table::
   :header-rows: 1

   * - Port
     - Own reset (combinational)
     - Closed at the third edge of the port's clock (fourth if metastable) by
     - Opens after the last of these is released
   * - ``fh_tready``
     - rst_fh_n
     - rst_core_n (entry buffer), rst_cfg_n
     - at most 100 ns after rst_fh_n or rst_cfg_n, third clk_fh edge after rst_core_n rises (fourth if
       metastable)
   * - ``ifft_tx_valid``
     - rst_core_n
     - rst_cfg_n (rst_fh_n stops new reads only, see below)
     - at most 100 ns after rst_core_n or rst_cfg_n
   * - ``ifft_rx_ready``
     - rst_core_n
     - rst_smp_n (output FIFO), rst_cfg_n
     - at most 100 ns after rst_core_n or rst_cfg_n, fourth clk_core edge after rst_smp_n rises (fifth if
       metastable)
   * - ``dac_valid``
     - rst_smp_n
     - rst_core_n (output FIFO), rst_cfg_n
     - at most 100 ns after rst_smp_n or rst_cfg_n, third clk_smp edge after rst_core_n rises (fourth if
       metastable)
   * - ``cfg_ack``
     - rst_cfg_n
     -
     - third clk_cfg edge after the pin rises (fourth if metastable)

After its own reset or a clk_cfg reset, a port opens when the first settings transfer of its domain has landed. The
clk_fh domain is the slowest. clk_cfg sees the release at its second edge, or its third if the first sample is
metastable, and raises the request at the next edge, at most 30 ns (40 ns) after the release. clk_fh takes the
request at its second edge, or its third, applies it at the next edge, and the port can take a beat at the edge
after that, at most 10.2 ns (12.8 ns) after the request. The port therefore opens at most 40.2 ns after the release,
or 52.8 ns with a late first sample at both synchronizers, and the bound of 100 ns holds with 47.2 ns to spare.
``ifft_rx_ready`` takes one more edge than the notice because it is a flop that also checks the previous
cycle. ``ifft_tx_valid`` is an output of data already read, and the fh notice does not close it. The notice stops
new reads of the entry buffer (What one reset does), and the entries already read go out whole. Whether
``ifft_tx_valid`` or ``dac_valid`` then rises depends on the data in the store.

Minimum reset length
--------------------

You must hold each reset pin low for at least 80 ns (8 clk_cfg cycles), with all clocks running. The needs below
come from the pointer hold counters, the far-side notices and the channel synchronizers. A pin that is watched by a
two-flop synchronizer must be low for 3 periods of the watching clock, so that at least one clean sample is taken
and acted on. This holds when the first sample is metastable, because the second sample then comes more than a
period after the fall and at least a period before the rise. After the reset side zeroes its pointer at the 17th
edge of its clock, the zero must pass the pointer synchronizer of the far side (3 far periods, or 4 if the first
sample of the pointer is metastable) before the far notice can end.

.. list-table::
   :header-rows: 1
   :widths: 12 52 20 16

   * - Reset
     - Longest need
     - Derivation
     - Need
   * - rst_fh_n
     - pointer hold and zero (17 clk_fh), then the clk_core pointer synchronizer
     - 17 x 2.56 + 4 x 0.941
     - 47.3 ns
   * - rst_core_n
     - clk_cfg must see it to clear the channels and resend the settings (pointer need 17 x 0.941 + 4 x 2.56 =
       26.2 ns)
     - 3 x 10
     - 30.0 ns
   * - rst_smp_n
     - pointer hold and zero (17 clk_smp), then the clk_core pointer synchronizer
     - 17 x 2.035 + 4 x 0.941
     - 38.4 ns
   * - rst_cfg_n
     - each domain must see it to clear its channel half and its applied settings
     - 3 x 2.56
     - 7.7 ns

Each of fh, core and smp also needs clk_cfg to see its reset (30 ns). Otherwise the settings would not be sent
again, and the ports of the domain would stay closed. The domain of the pin needs no more, because its reset_sync
holds the logic in reset for two edges after release. The longest need is 47.3 ns. The 80 ns minimum covers it with
32.7 ns (12 clk_fh cycles) to spare for register stages that the RTL places between the hold counter and the pointer
synchronizers, and one value for all pins keeps the reset controller of the chip simple. The same 80 ns drains the
return pipeline (22 core cycles, 20.7 ns) while a clk_smp notice is up, and no word from before an smp reset is
written after it.
