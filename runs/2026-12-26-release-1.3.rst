Release 1.3
===========

Run: ``make signoff RELEASE=1`` on a fresh clone of commit 61acf70 with an
empty build folder and the locked limits beside it, four threads (eight for
routing and the timing ECO), then ``make handoff HANDOFF_RUN="release 1.3"``
on the same build. The sign-off command ran with its release bars, under
which nothing may stand open. ``signoff/pending`` listed the frozen check
with a 'tool:' reason.

Release 1.3 changes the simulations, the bench and the documents, and no RTL,
constraint or layout script, so its layout must equal release 1.2's. ``make
base`` rebuilt release 1.2's layout from commit 35c3af0, and sign-off's frozen
table keeps the netlist, placement, base layers, clock trees, pins, pin order
and outline against it.

Verdict
-------

::

  ERROR frozen       0 of 1 items passed, 16 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL blowhole_duc (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
  signoff: command exited with 1 in 1682 s
  signoff-scripts: 12 passed, 0 failed

Every check but one passed, and the record check found all 16 figures equal to
``runs/signoff.csv`` (the run "Release 1.2 layout" on 7c4b000). The frozen
check stopped before it compared anything, because its start, release 1.2's
final DEF rebuilt from its commit, equals the final DEF of this run byte for
byte, which it takes for a start that names the final layout. That is the
outcome that a release which keeps the layout must show, so the check cannot
serve this release, and the release bars, under which the open item fails,
cannot be met. The own check that stands in for it passed::

  layout-unchanged: PASS final DEF identical to release 1.2's (35c3af0), 1152514 lines, sha256 b68b6627ee00571a

Without the release bars the same configuration gave ``SIGNOFF OPEN
blowhole_duc (not signed off): 28 passed; open: frozen`` on commit 068411b,
whose layout was the same.

Own checks
----------

All twelve passed, among them the two that release 1.3 adds::

  late_samples: reset release: 884 late samples, none in 52 of 208 runs
  late_samples: reset notice: 3599 late samples, none in 0 of 208 runs
  late_samples: Gray pointer: 1609301 late samples, none in 0 of 208 runs
  late_samples: settings handshake: 6635 late samples, none in 2 of 208 runs
  late_samples: status handshake: 155679 late samples, none in 0 of 208 runs
  late_samples: PASS 208 of 208 runs passed with the model on, seeds 1-16

The others gave release 1.2's figures: 8 chains shift end to end, no unknown
control output after reset, 22 core cycles of return latency, SLVT 2.9%,
53.2% at the floorplan, and the pin order as planned.

``make signoff`` took 2,284 s in all, the rebuild of release 1.2's layout
included, and ``make handoff`` 160 s. CI (``bash .ci/run`` with an empty
HOME) passed on a fresh clone of 61acf70: 11 passed, 0 failed, in 732 s.

Hand-off views
--------------

``make handoff`` wrote fifteen views, each except the GDS naming "release
1.3" and commit 61acf70 in its header, and compared each with the view that
``make base-handoff`` wrote from release 1.2's rebuilt layout::

  handoff: blowhole_duc.gds identical to release 1.2, 7091464 records apart from time stamps
  handoff: blowhole_duc.v identical to release 1.2, 271592 lines below the header
  handoff: blowhole_duc.lef identical to release 1.2, 3826 lines below the header
  handoff: blowhole_duc_pins.csv identical to release 1.2, 463 lines below the header
  handoff: blowhole_duc_spares.csv identical to release 1.2, 1350 lines below the header
  handoff: blowhole_duc_ss.spef identical to release 1.2, 1826295 lines below the header

and so on for the Liberty and SPEF of each corner, the SDC of both modes, the
reset bounds and the clock report: 15 of 15 identical. No view changes.

What was not checked
--------------------

The frozen check did not run, for the reason above. The items of the layout
run's record of release 1.2 apply, and those of the run record "Late
synchronizer samples". The hand-off views were not read back by a top-level
run.

Correction of 2026-12-26
------------------------

The conclusion above is wrong: the configuration was at fault, not the
command. The frozen check compares a fix or an ECO with its start
(``signoff help logic``, section "frozen"), and release 1.3 makes neither, so
its configuration should have had no frozen table. A start that equals the
final layout is outside the check's stated scope, and the 'tool:' reason in
``signoff/pending`` was untrue. The table and the row are removed (design
review, G1), so the check is not applicable and nothing stands open.

The run that replaces this one is "Release 1.3 sign-off" on commit d84414c,
which gave SIGNOFF PASS under the release bars with the frozen check not
applicable.
