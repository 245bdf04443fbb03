Hold repair on extracted wires
==============================

Run: ``make signoff THREADS=4`` on the tree of commit 2ddf25d, in a fresh copy
with an empty build folder and the locked limits beside it.

The signed-off layout of d5c4be6 kept only +4.1 ps of hold in shift at FF
(sign-off) and +3.0 ps on an SI pin in the flow's own extraction, although the
flow repairs hold to a 10 ps margin. The route stage repaired hold on
global-route parasitics and then routed in detail, and nothing timed hold
again. Global routes overstate the long port and scan wires, so the hold cells
on them came out faster once routed:

.. list-table::
   :header-rows: 1

   * - scan_in[4] to first_c_q[14]/SI, shift at FF
     - Global-route estimate
     - Extracted
   * - Port net capacitance
     - 16.84 fF
     - 12.14 fF
   * - Delay of the HB2xp67 hold cell
     - 51.03 ps
     - 36.91 ps
   * - Slack
     - +17.7 ps
     - +3.0 ps

The route stage now extracts after detailed routing, repairs hold to the margin
on those wires, legalizes, routes the added cells and extracts again. The
repair added 606 hold buffers and resized 37 cells, and the incremental route
left no violation.

.. list-table::
   :header-rows: 1

   * - Sign-off worst slack (ps)
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +38.2
     - +38.2
     - +29.2
     - +32.0
   * - func TT
     - +274.1
     - +275.7
     - +17.7
     - +20.1
   * - func FF
     - +328.9
     - +329.1
     - +8.4
     - +12.9
   * - shift SS
     - +3,953.8
     - +3,955.4
     - +10.0
     - +32.0
   * - shift TT
     - +4,187.3
     - +4,185.0
     - +14.5
     - +20.1
   * - shift FF
     - +4,314.6
     - +4,314.6
     - +4.1
     - +12.9

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Shift hold at FF by pin, D / SI / SE (flow's extraction)
     - +14.1 / +3.0 / +24.0 ps
     - +20.6 / +13.4 / +25.6 ps
   * - Hold-buffer share, scan / macro / port / crossing / other
     - 0.28 / 0.67 / 0.57 / 0.28 / 0.05%
     - 0.62 / 0.66 / 0.60 / 0.32 / 0.10%
   * - Hold-buffer share, total (limit under 8%)
     - 1.85%
     - 2.31%
   * - Placed cells and standard-cell area
     - 47,073, 7,945.2 um2
     - 47,679, 7,979.6 um2
   * - SLVT share
     - 3.0%
     - 2.9%

Skew, insertion delay, IR drop (VDD 1.62%, VSS 1.65%) and power (90.7 mW) did
not move, because the clock trees and the grid are unchanged. The whole run
gave SIGNOFF PASS, and the nine own checks all passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  crossings    8 of 8 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  grid         7 of 7 items passed, 473 s
   PASS  placement    4 of 4 items passed, 552 s
   PASS  routing      6 of 6 items passed, 889 s
   PASS  bench        19 of 19 items passed, 890 s
   PASS  macros       11 of 11 items passed, 1034 s
   PASS  power        6 of 6 items passed, 1058 s
   PASS  parasitics   3 of 3 items passed, 1101 s
   PASS  electrical   13 of 13 items passed, 1101 s
   PASS  slack        42 of 42 items passed, 1104 s
   PASS  corners      11 of 11 items passed, 1104 s
   PASS  coverage     3 of 3 items passed, 1125 s
   PASS  clocks       19 of 19 items passed, 1629 s
   PASS  constrained  19 of 19 items passed, 1629 s
   PASS  exceptions   3 of 3 items passed, 1630 s
   PASS  sdc          24 of 24 items passed, 1630 s
   PASS  rtl          7 of 7 items passed, 1679 s
   PASS  ir           2 of 2 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 1756 s
   PASS  mutants      2 of 2 items passed, 1939 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-scripts: 9 passed, 0 failed

The repair is a single pass, and the flow does not compare its last extracted
table with the margin, so only shift_hold_split.tcl would show a later layout
that ends below it (and only below 0 ps). The repair pads every endpoint it
touches to about 13 ps, which is where most of the added buffers come from.
