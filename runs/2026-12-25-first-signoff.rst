First sign-off of the routed block
==================================

Run: ``make layout THREADS=4 ROUTE_THREADS=8`` after commit b2e623b with the
flow changes below, then ``signoff run signoff/blowhole_duc.toml -j 4`` on the
final layout, both modes at SS, TT and FF with extracted parasitics and 5% OCV.
The checks that read the layout were run again with ``--only`` after the power
grid change, on the same netlist and placement.

Scan outputs without a port buffer
----------------------------------

``buffer_ports`` leaves out ports under case analysis, and func holds every
``scan_out`` low through its test_mode gate. The eight AND gates that end the
chains therefore drove the south pins over long wires (401 ps of slew on
``scan_out[5]``) and with no buffer, which sign-off's electrical check wants at
every port that switches. The placement stage now
inserts a BUFx3 at each ``scan_out`` pin, and the repair that follows buffers
the wire from the gate.

Hold cells on the macro inputs
------------------------------

Hold repair alone had put 515 buffers straight in front of the 796 timed macro
inputs, and 660 counted in the macro class. Of the inputs, 406 had no buffer,
269 had one, 117 had two and 4 had three. The worst hold slack at a macro was
8.5 ps at FF in the flow's extraction (``g_slice[3]`` of carrier 1,
``wdata_in[58]``), so it rested on wires that any later change moves.

The plan and the design review (R8) meet the 50 ps macro input hold with one
hold cell on each input, and the flow now follows them. The clock stage times
the design after setup repair and puts one HB cell at each macro input pin, the
smallest whose FF delay covers the pin's miss of a 15 ps target, and keeps it
with dont_touch. Hold repair then adds cells only where the largest falls
short. The plan's way was kept because it leaves every macro input with a known
delay of its own, costs only 0.14% of cell area more, and stays well inside the
0.9% allocated to the class.

.. code-block:: text

   clock: 316 macro hold cells HB2xp67_ASAP7_75t_R
   clock: 454 macro hold cells HB1xp67_ASAP7_75t_R
   clock: 26 macro hold cells HB3xp67_ASAP7_75t_R
   clock: 796 macro inputs with a hold cell

Afterwards 787 inputs have one cell, 2 have two and 7 have three, and the worst
macro hold slack is 23.9 ps at FF in the flow's extraction. The hold margin of
repair went from 5 to 10 ps in the clock and routing stages, for the difference
between the flow's estimates and extraction.

IR drop at the output FIFO
--------------------------

The first sign-off fed the grid where M8 straps of each net, assumed every
21.6 um, cross the M7 pins. VDD then dropped 2.19% at the lower output FIFO
bank, while VSS passed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1305 s
           fail drop/VDD: 2.1929 % (at most 2), 13.8 mV at u_output_fifo.store[0].u_sram.u_macro (193.46, 16.08)

The M7 pattern ends with a VSS strap at the east edge, so the FIFO lies under
two VSS straps but only one VDD strap, which carried 3.2 mA for the two banks.
The floorplan adds one VDD strap over the FIFO, midway between the pattern's
last VDD and VSS straps, and power.sources feeds it like the others. The
netlist and placement stayed the same, and the checks that read the layout
passed again:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1178 s
   drop/VDD: 1.6217 % (at most 2), 10.2 mV at u_output_fifo.store[0].u_sram.u_macro (193.46, 16.08)
   drop/VSS: 1.6467 % (at most 2), 10.4 mV at u_output_fifo.store[1].u_sram.u_macro (193.46, 44.16)

The record check failed in the first run only because ``runs/signoff.csv`` had
no row yet. The second run wrote it with ``--record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (b2e623b)
     - After
   * - Setup WNS, func SS, flow at global route (ps)
     - +26.4
     - +29.9
   * - Hold WNS, func FF, flow at global route (ps)
     - +10.3
     - +10.7
   * - Hold buffers, share of cell area
     - 1,942, 1.64%
     - 2,181, 1.85%
   * - Macro class
     - 660, 0.53%
     - 814, 0.67%
   * - Worst macro input hold at FF (ps)
     - +8.5
     - +23.9
   * - Ports without a buffer
     - 8 (scan_out)
     - 0
   * - Standard-cell area (um2)
     - 7,905.7
     - 7,945.2
   * - Router violations
     - 0
     - 0
   * - Static IR drop at SS, VDD and VSS
     - 2.19% and under 2% (first sign-off)
     - 1.62% and 1.65%

Sign-off figures of the final layout:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
   * - func SS
     - +38.2
     - +29.2
     - 0
   * - func TT
     - +274.1
     - +17.7
     - 0
   * - func FF
     - +328.9
     - +8.4
     - 0
   * - shift SS
     - +3,953.8
     - +10.0
     - 0
   * - shift TT
     - +4,187.3
     - +14.5
     - 0
   * - shift FF
     - +4,314.6
     - +4.1
     - 0

Every clock meets setup in every mode, so the TNS is 0 for each. The worst
func setup path is on clk_core. The worst hold path of all is in shift at FF,
from ``scan_in[4]`` to the SI pin of the first flop of its chain (+4.1 ps),
where the flow's estimate had read about +10 ps. Clock skew at SS over all
sinks is 21.2 ps on clk_core, 8.0 on clk_fh and clk_smp and 4.2 on clk_cfg, and
insertion at SS is 218.9 ps on clk_core and 142.1 ps on clk_smp, by the
project's skew script. Sign-off's own figures are 39.5 ps of clock skew and
29.1 ps of skew at the port registers, with 30.6 ps of clock-pin slew.

Power in the workload at SS is 90.7 mW. Of that, 71.0 mW is counted for the ten
macros, their Liberty power and the assumed 3 mW each, so power and IR drop are
estimates. Leakage is 1.5 mW.

Hold-buffer share by class, as area share of the 7,945 um2 of standard cells
(the overall row takes each buffer in the mode where its path has less slack):

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
     - Overall
     - Allocation
   * - Scan
     - 0.26%
     - 0.28%
     - 0.28%
     - 3.5%
   * - Macro inputs
     - 0.67%
     - 0.67%
     - 0.67%
     - 0.9%
   * - Ports
     - 0.55%
     - 0.57%
     - 0.57%
     - 0.7%
   * - Crossings
     - 0
     - 0.28%
     - 0.28%
     - 0.8%
   * - Other
     - 0.27%
     - 0.05%
     - 0.05%
     - 0.6%
   * - Total
     -
     -
     - 1.85%
     - under 8%

Still failing
-------------

Gate-level simulation fails in all 24 runs, 12 on the synthesized netlist and
12 on the final one, from the random and all-ones start states (seed1, seed3,
ones). The bench reports, 0.8 to 1.3 ns into each run, that
``ifft_tx_valid`` or ``dac_valid`` fell before the transfer was taken, which is
before its resets are applied. The same runs pass on the RTL. The item stands
in the open-items list with that figure.

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1484 s
           fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL, after: ERROR 1.3 ns: dac_valid fell before the word was taken
   SIGNOFF FAIL blowhole_duc (not signed off): 26 passed; failed: gatesim, ir, record

The hold margin of the scan input path is thin but positive. DRC ran on 44 of
the 220 windows of 10 um, as the sign-off command samples them, with 26,330
markers in the 13 rules that stock ASAP7 blocks break too. LVS traced metal and
vias to the cells' pins only, because ASAP7 has no LVS deck, and the register
files are black boxes.

After the grid change, lock, design, coverage, mutants, gatesim, equiv, rtl,
structure and crossings were not run again, because they read the unchanged
netlist or the sources.
