Release 1.0
===========

Run: ``make signoff RELEASE=1`` on a fresh clone of commit 752790c with an
empty build folder, four threads (eight for routing and the ECO), then ``make
handoff HANDOFF_RUN="release 1.0"`` on the same build. The sign-off command ran
with its release bars, under which nothing may stand open.
``signoff/pending`` was empty.

Verdict::

  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1487 s
  signoff-scripts: 10 passed, 0 failed

``make signoff`` took 1,733 s in all, synthesis to GDS included, and ``make
handoff`` 72 s. The record check compared 14 figures with ``runs/signoff.csv``
(the closure run) and found every one equal. The final DEF is identical to the
closure run's, apart from its date line, so every figure of the record "Closure
with the ECO stage" holds for the release. In short: setup +41.3 ps (func SS),
hold +10.3 ps (FF, both modes), hold buffers 1.85%, IR drop 1.65% at SS, die
20,389 um2, mutants 28 of 30, coverage 99.7% of lines and branches.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock-skew
     - PASS, skew at SS 23.9 / 12.3 / 9.9 / 7.8 ps (core, fh, smp, cfg), insertion 225.0 and 141.4 ps
   * - hold-buffer-share
     - PASS, 1.85% of standard-cell area
   * - shift-hold-split
     - PASS, D +13.6, SI +10.6, SE +27.6 ps at FF
   * - scan-shift
     - PASS, 8 chains (11,293 flops) shift end to end, 3 lockups hold
   * - x-after-reset
     - PASS, no unknown control output after reset, RTL and synthesized netlist
   * - slvt-share
     - PASS, 2.8%
   * - floorplan-outline
     - PASS, fixed core, 53.2% at the floorplan (ceiling 56%)
   * - pin-order
     - PASS, 462 ports as planned
   * - return-latency
     - PASS, 22 core cycles (limit 26)
   * - power-sources
     - PASS, 370 feed points equal the committed ones

Hand-off views
--------------

Written by ``make handoff`` into ``build/handoff``. Each view except the GDS
names "release 1.0" and commit 752790c in its header, and the timing models and
the clock report are marked as estimates.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Content
   * - blowhole_duc.gds
     - 78,739,906
     - layout, register files as empty references
   * - blowhole_duc.v
     - 10,824,764
     - routed netlist with the scan chains
   * - blowhole_duc.lef
     - 77,571
     - abstract on M1 to M7 with M7 supply pins
   * - blowhole_duc_pins.csv
     - 22,652
     - pin plan as built, equal to the plan in edge, order and layer
   * - blowhole_duc_ss.lib, _tt.lib, _ff.lib
     - 1,142,424 / 1,175,765 / 1,154,021
     - timing models of func mode, one corner a session (estimates)
   * - blowhole_duc_ss.spef, _tt.spef, _ff.spef
     - 45,545,431 / 45,545,463 / 45,545,570
     - parasitics of each corner
   * - blowhole_duc_func.sdc, _shift.sdc
     - 200,305 / 198,360
     - constraints of both modes, resolved on the layout
   * - blowhole_duc_reset_bounds.sdc
     - 1,680
     - reset bounds that the timing models leave out
   * - blowhole_duc_clocks.rpt
     - 3,205
     - insertion delay per clock at SS, TT and FF, port hold at FF (estimate)
   * - blowhole_duc_manifest.txt
     - small
     - the list above with SHA-256 sums

The pin-plan check was seen to fail on the closure run's build with
``HANDOFF_PIN_PLAN=tests/cases/pins_swapped.csv``, a plan with two
``ifft_tx_`` ports swapped::

  handoff: ifft_tx_valid is planned (north 216 M5) and placed (north 217 M5)
  handoff: ifft_tx_sos is planned (north 217 M5) and placed (north 216 M5)
  handoff: FAIL, 2 ports differ in edge, order or layer from pins_swapped.csv

CI
--

``bash .ci/run`` on a fresh clone of 6609b18, with an empty HOME and a minimal
PATH, passed in about 9 minutes (10 passed, 0 failed). The commits after
752790c change the documents, the CI install step and the export of the
platform folder to synthesis, which the layout does not read.

What was not checked
--------------------

The same items as in the closure record: DRC on 44 of 220 windows, no LVS deck
for ASAP7, typical-only macro views under power, IR drop and the macro paths,
the ECO's setup repair and router fallback unexercised, 1,138 CORDIC compare
points left to random simulation in equivalence, and no run that enables a
carrier in traffic right after power-up. The hand-off views were checked by the
hand-off's own checks (ports, nets, pins and layers present, headers, pin plan)
and were not read back by a top-level run.
