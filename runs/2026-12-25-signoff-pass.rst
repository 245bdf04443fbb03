Whole sign-off after the bench fix
==================================

Run: ``make signoff THREADS=4 ROUTE_THREADS=8`` in a fresh clone of commit
d5c4be6, with an empty build folder and the locked limits beside the checkout.
It rebuilt synthesis to GDS, ran the whole sign-off in both modes at SS, TT and
FF, and then the eight own checks.

The first whole run had failed gate simulation from random and all-ones start
states, because four-state variables of the bench (the hold checks' held
flags on ``ifft_tx`` and ``dac``) began at 1 and armed the checks before
any reset. Every bench state variable now has an initial value, and every run's
log on the RTL is unchanged. The IR drop and record failures of the first run
had been fixed there already. The layout is the one of the first sign-off
record, rebuilt from the committed files.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 175 s
   PASS  crossings    8 of 8 items passed, 208 s
   PASS  placement    4 of 4 items passed, 497 s
   PASS  equiv        6 of 6 items passed, 553 s
   PASS  parasitics   3 of 3 items passed, 676 s
   PASS  electrical   13 of 13 items passed, 676 s
   PASS  slack        42 of 42 items passed, 678 s
   PASS  corners      11 of 11 items passed, 678 s
   PASS  power        6 of 6 items passed, 776 s
   PASS  grid         7 of 7 items passed, 808 s
   PASS  routing      6 of 6 items passed, 873 s
   PASS  coverage     3 of 3 items passed, 880 s
   PASS  macros       11 of 11 items passed, 1018 s
   PASS  bench        19 of 19 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  constrained  19 of 19 items passed, 1227 s
   PASS  clocks       19 of 19 items passed, 1227 s
   PASS  exceptions   3 of 3 items passed, 1228 s
   PASS  sdc          24 of 24 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  mutants      2 of 2 items passed, 1565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, run by ``make signoff`` after the command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock skew and insertion at SS, all sinks with macro clock pins
     - core 21.2 ps and 218.9 ps, fh 8.0 and 178.5, smp 8.0 and 142.1, cfg 4.2 and 130.9
   * - Hold-buffer share
     - 1.85% (scan 0.28, macro 0.67, port 0.57, crossing 0.28, other 0.05)
   * - Scan shift on the final netlist
     - 8 of 8 chains, 11,293 flops, 3 of 3 lockups hold
   * - No unknown control output after reset
     - 0 unknown samples on the RTL and on the synthesized netlist
   * - SLVT share
     - 3.0% of 47,073 cells
   * - Utilization and outline
     - 53.2% at the floorplan, core 196.56 x 98.28 um (2:1)
   * - Pin order
     - 462 of 462 ports as planned
   * - Return port to FIFO write
     - 22 core cycles, fixed over 600 words

Timing is that of the first sign-off record: worst setup +38.2 ps (func, SS,
clk_core), worst hold +4.1 ps (shift, FF, ``scan_in[4]`` to the first SI pin).
That hold margin is thin. DRC sampled 44 of the die's 220 windows, LVS traced
metal to the cells' pins only, and the register files have no drawn layout, so
power, IR drop and the macro paths rest on their typical-only views and are
estimates.
