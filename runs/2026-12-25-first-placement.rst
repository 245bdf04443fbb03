First placement at the real clock
=================================

Run: ``make synth floorplan place check-floorplan THREADS=4`` at commit 28dc7e4
(``TAPS`` = 39), ASAP7 SS with 5% OCV, 3% setup uncertainty, scan flops swapped
and eight chains stitched, clock gates instantiated, ideal clocks.

The first placements of the trial netlist missed clk_core by 2 to 13 ps, always
inside the CORDIC's angle path (two dependent 19-bit additions in one cycle) and
on the admission count, where ``ifft_rx_valid`` (375 ps of outside delay) fed a
seven-deep adder. Synthesis also showed ``ifft_tx_ready`` driving the enable of
143 skid flops. The RTL now computes both results of each CORDIC stage's second
iteration and picks one by the first sign, counts admissions from the registered
acceptance, and loads the IFFT port register through a clock gate. The mu-law
expansion lost its 14-bit carry chain.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
   * - clk_core
     - -2.8
     - +40.2
     - 0
   * - clk_fh
     - +823.4
     - +786.1
     - 0
   * - clk_smp
     - +538.8
     - +485.5
     - 0
   * - clk_cfg
     - +4,117.5
     - +4,133.7
     - 0

The limit is 5% of the period (-47 ps on clk_core), so every clock meets the
placement target with margin for the clock tree and extraction.

Ten worst clk_core endpoints, all in the CORDIC:

.. code-block:: text

   40.22 u_carrier_1.u_cordic.y_stage[3][1] -> x_stage[4][21]
   48.11 u_carrier_1.u_cordic.y_stage[3][1] -> x_stage[4][20]
   56.34 u_carrier_1.u_cordic.y_stage[3][1] -> x_stage[4][19]
   56.54 u_carrier_0.u_cordic.x_stage[2][3] -> x_stage[3][19]
   57.36 u_carrier_1.u_cordic.y_stage[3][1] -> x_stage[4][17]
   57.95 u_carrier_0.u_cordic.x_stage[5][2] -> y_stage[6][21]
   59.45 u_carrier_1.u_cordic.y_stage[1][1] -> x_stage[2][20]
   60.32 u_carrier_1.u_cordic.x_stage[5][14] -> y_stage[6][21]
   61.34 u_carrier_1.u_cordic.y_stage[3][11] -> y_stage[4][19]
   61.47 u_carrier_1.u_cordic.y_stage[7][17] -> y_stage[8][21]

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 40,991 (SLVT 3.1%)
   * - Placed standard cells
     - 44,425, plus 3,014 taps and end caps and 10 macros
   * - Core
     - 196.56 x 98.28 um (2:1), die 198.72 x 102.60 um
   * - Utilization at floorplan and after placement
     - 52.8% and 54.5%
   * - Scan chains
     - 8 of 1,411 to 1,412 flops, 3 lockup latches
   * - scan_en tree
     - 620 buffers to 11,299 SE pins, fan-out at most 64

Not checked in this run: hold (no clock tree yet), shift-mode timing, clock
skew and insertion delay. Synthesis alone still reports clk_core at -97 ps on
the CORDIC, because it leaves high-fanout nets unbuffered; placement with
repair closes it.
