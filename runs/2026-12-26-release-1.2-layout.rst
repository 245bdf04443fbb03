Release 1.2 layout
==================

Run: ``make signoff RECORD=1`` on a fresh clone of commit 7c4b000 with an
empty build folder, four threads (eight for routing and the timing ECO), then
``make timing-report`` on the same build. ``make base`` rebuilt release 1.1
in a worktree of commit 6e7ccfc with that commit's own make files, and its
final DEF is identical to the one of the release 1.1 run. The commits after
7c4b000 change no flow script that the run used.

Verdict::

  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: command exited with 0 in 1762 s
  signoff-scripts: 10 passed, 0 failed

The whole ``make signoff`` took 2,251 s, the rebuild of release 1.1 included.
The layout came out identical to that of an earlier run of the same scripts
in another build folder.

What changed
------------

Release 1.2 lays out the release 1.1 function again from synthesis, with
decap and spare cells, in the outline, macro places, pin plan and power grid
of release 1.1.

- The bench cases and the three fixes of release 1.1 are folded into
  ``rtl/`` and ``tb/``. The folded sources are byte-identical to the patched
  copies of the release 1.1 run, and synthesis gave a netlist byte-identical
  to that run's. ``make equivalence-base`` proved release 1.1's synthesized
  netlist equivalent to the folded RTL in 32 s, and
  ``make netlist-difference`` found none of 24,342 endpoints changed.
- The bench's check after a core reset no longer assumes an ingress latency.
  It takes a PRB as written once 8 more beats were taken before the fall,
  from the interface specification's bound on what the ingress holds.
- The clock stage places decap by a plan, and the place stage adds 71 spare
  clusters (specification, Decoupling capacitance and Spare cells).
- Global routing derates M6 by 0.10 instead of 0.25. M6 over the entry-buffer
  macros' pin edges had left 9 gcell edges one track over the derated
  capacity (14 in release 1.0), though all had free tracks.

Sign-off's frozen check compared the final DEF with release 1.1's and kept
the ports, pins, pin order and outline (0 changes each). It does not keep the
placement, which is new: 43,292 cells moved, 5,430 added, 3,977 removed.

Decap and spares
----------------

From the clock and place stage logs. The logic area is that of the clock
stage without taps, fill, spares and decap::

  decap: clock      7708 cells   1737.6 um2  22.0% of logic
  decap: halfband   4261 cells    916.2 um2  11.6% of logic
  decap: band       2190 cells    681.4 um2   8.6% of logic
  decap: macro       946 cells    251.3 um2   3.2% of logic
  decap: rest       3886 cells    969.5 um2  12.3% of logic
  decap: total     18991 cells   4556.0 um2  57.7% of logic (7893.6 um2)
  decap: at least 5.3% of the sites free in runs of a hold cell or more in every bin with decap
  decap: overflow 0 before, 0 after
  spares: 1349 cells in 71 clusters, 148.0 um2, 1.92% of the logic cells' 7700.1 um2
  spares: 11301 registers, nearest cluster at most 21.7 um, 8.1 um on average, bound 25.0 um

.. list-table::
   :header-rows: 1

   * - Spare clusters by region
     - regs
     - ingress
     - reset
     - core
   * - Clusters / cells
     - 12 / 228
     - 13 / 247
     - 5 / 95
     - 41 / 779

The spare flops are sinks of their domains' trees: 42 on clk_core, 21 on
clk_fh, 6 on clk_cfg and 2 on clk_smp. ASAP7's decap has no Liberty view and
no capacitance figure, so no charge or dynamic drop is given for it.

Global-route overflow was 0 before and after the decap and in the route
stage, and detailed routing ended with 0 violations. The ECO stage found 8
hold endpoints under its margin (2 port, 6 scan) and lifted them in one pass
with 624 cells (36.5 um2).

The floorplan check gives the area on top of the floorplan's 53.2%::

  area at the floorplan: logic 53.2% of the core, with spares +0.77% and decap +23.58% on top
  area as placed: logic 55.7%, spares 0.77%, decap 23.58%, fill 17.5% of the core

Before and after
----------------

Release 1.1 figures are those of its ECO run (commit 1b841c3), equal to its
release run's. Setup and hold per clock are the flow's extraction from
``make timing-report``. Sign-off's own worst figures are given separately.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func SS, clk_core / clk_fh / clk_smp / clk_cfg
     - +34.8 / +709.0 / +619.6 / +4,006.7 ps
     - +32.7 / +680.0 / +520.0 / +4,011.2 ps
   * - Setup, shift SS (scan_clk)
     - +3,935.1 ps
     - +3,742.8 ps
   * - Setup, sign-off's worst (func SS)
     - +41.3 ps
     - +38.1 ps
   * - Hold at FF, func clk_core / clk_fh / clk_smp / clk_cfg
     - +10.6 / +15.0 / +18.7 / +16.3 ps
     - +13.2 / +15.2 / +19.2 / +16.5 ps
   * - Hold at FF, shift (scan_clk), and sign-off's worst
     - +10.6 ps, +10.3 ps
     - +13.2 ps, +13.0 ps
   * - Shift hold at FF by pin: D / SI / SE
     - +13.6 / +10.6 / +27.6 ps
     - +18.7 / +13.2 / +30.9 ps
   * - Hold buffers: crossing / macro / port / scan / other, total
     - 0.26 / 0.78 / 0.48 / 0.25 / 0.08%, 1.85%
     - 0.28 / 0.67 / 0.54 / 0.59 / 0.13%, 2.21%
   * - Skew at SS: core / fh / smp / cfg
     - 23.9 / 12.3 / 9.9 / 7.8 ps
     - 19.3 / 10.9 / 12.1 / 11.4 ps
   * - Insertion at SS: clk_core / clk_smp
     - 225.0 / 141.4 ps
     - 215.9 / 138.0 ps
   * - IR drop at SS: VDD / VSS (estimate)
     - 1.62 / 1.65%
     - 1.62 / 1.65%
   * - Power in the workload at SS (estimate)
     - 90.8 mW
     - 90.8 mW
   * - SLVT share
     - 2.8%
     - 2.9%
   * - Utilization at the floorplan / routed logic
     - 53.2% / 55.7%
     - 53.2% / 55.7%, with spares 0.77% and decap 23.58% on top
   * - Cells synthesized / placed, cell area
     - 41,013 / 47,278, 7,951.4 um2
     - 41,013 / 47,382 and 1,349 spares, 8,100.9 um2 with the spares
   * - Spares / decap
     - none
     - 1,349 cells, 148.0 um2 / 18,991 cells, 4,556.0 um2
   * - Return latency / capacity
     - 22 cycles / 1.000
     - 22 cycles / 1.000
   * - Mutants: all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Coverage: lines / branches
     - 99.7 / 99.7%
     - 99.7 / 99.7% (728 of 730, 289 of 290)

Setup on clk_core lost 2 to 3 ps, within the range that a new placement
gives. The ten worst clk_core paths are the CORDIC's and the renormalizer's,
as before. The scan class of hold buffers grew, because the scan hops of the
new placement needed more hold cells in the ECO stage, and the total stays
far under 8%. The surviving mutants are still 15 and 21.

Not checked
-----------

- ASAP7's decap has no capacitance figure, so the decap's effect on dynamic
  drop is not judged. The static drop does not depend on it.
- The reserve that the decap leaves for later cells is sized from one run
  without decap (1,070 cells added by the route and ECO stages). A later ECO
  with larger hold margins may need more free sites than the 5% per bin.
- The spare reach of 25 um is judged from the flow's wire RC at SS for an x1
  gate. No metal-only fix has yet been routed with these spares.
- The router warns that each cluster's tie cells drive many pins (RSZ-9918),
  because the tie nets are kept whole for a later fix.
