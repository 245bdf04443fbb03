Release 1.1
===========

Run: ``make signoff RELEASE=1`` on a fresh clone of commit 6e7ccfc with an
empty build folder, four threads (eight for the patch, routing and the timing
ECO), then ``make handoff HANDOFF_RUN="release 1.1"`` on the same build. The
sign-off command ran with its release bars, under which nothing may stand
open. ``signoff/pending`` was empty.

Verdict::

  SIGNOFF PASS blowhole_duc: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1259 s
  signoff-scripts: 12 passed, 0 failed

``make signoff`` took 1,866 s in all, the rebuild of release 1.0 included,
and ``make handoff`` 60 s. The record check compared the 14 figures with
``runs/signoff.csv`` (the run "Release 1.1 functional ECO" on 1b841c3) and
found every one equal. The final DEF is identical to that run's, so every
figure of its record holds for the release: setup +41.3 ps (func SS), hold
+10.3 ps (FF, both modes), hold buffers 1.85%, IR drop 1.65% at SS (estimate),
die 20,389 um2, mutants 28 of 30 and 20 of 20, coverage 99.7% of lines and
branches. The frozen check and its goals passed as there: 7 cells added, none
removed, resized or moved, 20 nets routed again. ``make released-cases``
passed with all three new cases failing on the released RTL.

Hand-off views
--------------

``make handoff`` wrote the fourteen views of release 1.0 again, each except
the GDS naming "release 1.1" and commit 6e7ccfc in its header. The pin plan
as built matches ``flow/blowhole_duc/pins.csv`` in edge, order and layer of
all 462 ports. Against the views of release 1.0, with the header lines left
out:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0
   * - blowhole_duc.lef, blowhole_duc_pins.csv, blowhole_duc_reset_bounds.sdc
     - identical
   * - blowhole_duc.gds, blowhole_duc.v
     - the seven ECO cells, their wires and the rewired pins (78,749,984 and 10,825,097 bytes)
   * - blowhole_duc_ss.lib, _tt.lib, _ff.lib and the SPEF of each corner
     - written again from the patched layout
   * - blowhole_duc_func.sdc, _shift.sdc
     - the same constraints, with some port budgets referred to another sink of the same tree
   * - blowhole_duc_clocks.rpt
     - insertion delay within 0.1 ps, port hold at FF up to 1.4 ps larger (shift, fh_tready 78.2 to 79.6 ps)

What was not checked
--------------------

The items of the ECO record apply. The hand-off views were checked by the
hand-off's own checks and were not read back by a top-level run.
