Release 1.2
===========

Run: ``make signoff RELEASE=1`` on a fresh clone of commit 35c3af0 with an
empty build folder and the locked limits beside it, four threads (eight for
routing and the timing ECO), then ``make handoff HANDOFF_RUN="release 1.2"``
on the same build. The sign-off command ran with its release bars, under
which nothing may stand open. ``signoff/pending`` was empty.

Verdict::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1703 s
  signoff-scripts: 10 passed, 0 failed

``make signoff`` took 2,177 s in all, the rebuild of release 1.1 included,
and ``make handoff`` 153 s, the hand-off views of release 1.1 included. The
record check compared the figures with ``runs/signoff.csv`` (the run "Release
1.2 layout" on 7c4b000) and found every one equal. The final DEF is identical
to that run's, so every figure of its record holds for the release.

Hand-off views
--------------

``make handoff`` wrote fifteen views, each except the GDS naming "release
1.2" and commit 35c3af0 in its header, and the manifest. The pin plan as
built matches ``flow/blowhole_duc/pins.csv`` in edge, order and layer of all
462 ports. The spare list names 1,349 spares in 71 clusters::

  handoff: 1349 spares in 71 clusters: 71 and2, 71 ao21, 71 ao22, 71 aoi21, 71 aoi22, 142 inv, 71 nand2,
           142 nor2, 71 oa21, 71 oai21, 71 oai22, 142 or2, 71 sdfh, 71 tiehi, 71 tielo, 71 xor2
  handoff: spare flops 6 on clk_cfg, 42 on clk_core, 21 on clk_fh, 2 on clk_smp, every other input tied, no output loaded
  handoff: blowhole_duc.lef identical to release 1.1, 3826 lines below the header
  handoff: blowhole_duc_pins.csv identical to release 1.1, 463 lines below the header

Against the views of release 1.1, which ``make base-handoff`` wrote from the
layout rebuilt from commit 6e7ccfc, with the header lines left out:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - blowhole_duc.lef, blowhole_duc_pins.csv, blowhole_duc_reset_bounds.sdc
     - identical
   * - blowhole_duc.gds, blowhole_duc.v
     - the new layout with spares and decap (69,941,938 and 11,777,666 bytes)
   * - blowhole_duc_ss.lib, _tt.lib, _ff.lib and the SPEF of each corner
     - written again from the new layout
   * - blowhole_duc_func.sdc, _shift.sdc
     - the same constraints, resolved on the new layout
   * - blowhole_duc_clocks.rpt
     - 71 more clock pins (the spare flops), insertion within 11 ps, port hold at FF within 11.1 ps
   * - blowhole_duc_spares.csv
     - new

What was not checked
--------------------

The items of the layout run's record apply. The hand-off views were checked
by the hand-off's own checks and were not read back by a top-level run.
