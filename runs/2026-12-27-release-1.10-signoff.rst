Release 1.10 sign-off
=====================

Run: ``make signoff RELEASE=1`` on a shallow clone (depth 1) of commit
0e5129a with an empty build folder and the locked limits beside it, four
threads (eight for routing, the timing ECO and the metal-only ECO stage).
The history was then fetched into the same clone (``git fetch
--unshallow``) and ``make handoff HANDOFF_RUN="Release 1.10 sign-off"`` ran
on the same build. The sign-off command ran with its release bars, and
``signoff/pending`` was empty. CI ran on a full clone of the same commit
beside it and passed (13 passed, 0 failed, 839 s). The whole ``make
signoff`` took 2,921 s, of which the sign-off command took 2,383 s, and the
hand-off 1,398 s. The sign-off took longer than release 1.9's because
another hand-off, with two release rebuilds, ran on the same machine for its
first 20 minutes, and the hand-off rebuilds two releases where release 1.9's
rebuilt one.

Release 1.2 built from the tree
-------------------------------

With no history in the clone, ``make signoff`` built release 1.2's database
from ``rtl/`` and the restored layout stages in build/base, checked the ECO
file against the netlist difference and applied it. The restored files are
those of commit 984d540 byte for byte (``git diff 984d540`` is empty for
each), so no line had to differ.

::

  base: synthesis of rtl/, 4 threads, log in build/base/synth/synth.log
  base: floorplan of release 1.2, 4 threads, log in build/base/flow/blowhole_duc_floorplan.log
  base: place of release 1.2, 4 threads, log in build/base/flow/blowhole_duc_place.log
  base: clock of release 1.2, 4 threads, log in build/base/flow/blowhole_duc_clock.log
  base: route of release 1.2, 8 threads, log in build/base/flow/blowhole_duc_route.log
  base: eco of release 1.2, 8 threads, log in build/base/flow/blowhole_duc_eco.log
  base: finish of release 1.2, 4 threads, log in build/base/flow/blowhole_duc_finish.log
  eco-plan: PASS, eco/id_revision.eco follows from the netlist difference
  metal: PASS, 1 spares used, 4 nets routed again
  base-unchanged: PASS build/base/flow/blowhole_duc_final.def is release 1.2's final DEF, 1152514 lines,
    sha256 b68b6627ee00571a6973ab20f1040588b516df471ded0e4c183b43e1fbf9d05b

The committed sha256 comes from the run "Release 1.2 from its commit":
``make base-from-commit`` on a fresh full clone of 4baa4f0, which rebuilt
release 1.2 from commit 35c3af0 in a worktree in 275 s. Its final DEF's
sha256 begins with b68b6627ee00571a, the prefix that releases 1.3 to 1.8
recorded. After the hand-off, ``make base-from-commit`` in this clone
compared the tree-built base with the commit rebuild that the hand-off made:

::

  base-from-commit: release 1.2's final DEF, sha256 b68b6627ee00571a6973ab20f1040588b516df471ded0e4c183b43e1fbf9d05b
  base-from-commit: the tree-built base is identical

The files of the two builds were compared with ``cmp``:

=============================  ==========================  ===========
File                           Tree (build/base)           Commit
=============================  ==========================  ===========
synthesized netlist            synth/blowhole_duc.v        identical
floorplan DEF                  flow/..._floorplan.def      identical
placed DEF                     flow/..._place.def          identical
final database                 flow/..._final.odb          identical
final DEF                      flow/..._final.def          identical
final netlist                  flow/..._final.v            identical
=============================  ==========================  ===========

The final DEF is byte for byte release 1.9's (sha256 7bff87897df49404).

Verdict
-------

::

  PASS  frozen       7 of 7 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 250 s
  PASS  bench        19 of 19 items passed, 1078 s
  PASS  coverage     3 of 3 items passed, 1434 s
  PASS  rtl          7 of 7 items passed, 1992 s
  PASS  mutants      2 of 2 items passed, 2196 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       13 of 13 items passed, 172 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 31 passed; not applicable: antenna, rebuilt, levels
  signoff: command exited with 0 in 2383 s
  signoff-scripts: 13 passed, 0 failed

The frozen check started from the tree-built base's final DEF and found 0
changes of ports, placement, base layers, pins, pin order, outline and clock
trees, with 0 cells added, removed, resized or moved and 4 nets routed again.
The record check found all 16 figures equal to ``runs/signoff.csv`` (the run
"Release 1.9 layout"): setup +38.1 ps, hold +13.0 ps, 40,980 synthesized
cells, 90.8 mW. Coverage stays at 99.726% of lines and 99.655% of branches,
and the mutants at 28 of 30 and 20 of 20 in control, with the same two
survivors (15 and 21). The sign-off read the design description that
``make sources`` wrote from ``design.json``.

The faults check saw each of the 13 own checks fail on its planted fault,
the new one included (``moved_base_cell``: "base-unchanged: FAIL" with one
flop of the base DEF moved by one site). The own checks gave the figures of
release 1.9: skew 19.3 ps (core), a hold-buffer share of 2.25%,
shift-hold-split D +18.7, SI +13.2 and SE +30.9 ps at FF, 8 of 8 chains
shifting end to end, no unknown control after reset, SLVT 2.9%, 22 return
cycles, the 370 supply points unchanged, 208 of 208 late-sample runs and no
path between clk_fh and clk_smp.

Hand-off
--------

With the history fetched, ``make handoff`` first found both commits in it,
then rebuilt release 1.2 from its commit in build/base-commit for its views
and release 1.9 from b6251ef in build/previous, whose own make files built
release 1.2 once more from its commit. It wrote 21 views with a manifest.
Each of its checks failed its planted copy (16 lines "failed as it must"),
the new one included::

  handoff: 21 views identical to release 1.9: blowhole_duc.gds, blowhole_duc.v, blowhole_duc.lef, ...
  handoff: failed as it must, blowhole_duc_func.sdc differs from release 1.9 from line 12

Against release 1.2, the LEF, the pin plan and the shift SDC are identical,
and every other view differs or is new as declared, as in release 1.9. The
integration notes' figures agree with this run's clock report and view
checks. Compared after the run with ``scripts/handoff_views.py compare``,
all 21 views also equal those of the run "Release 1.9 sign-off" below their
headers, the GDS record by record apart from its time stamps.

In another shallow clone of commit 0e5129a, with no build, ``make handoff``
stopped at once with exit 2 and the message that the README quotes::

  history: FAIL, commit 35c3af0 is not in this checkout's history
  history: the hand-off compares with release 1.2 (35c3af0) and release 1.9 (b6251ef), each rebuilt from its commit
  history: fetch the history (git fetch --unshallow) and run again

Not checked
-----------

Antennas are checked nowhere, because the kit has no antenna rules. The
base's database and netlist were compared with the commit rebuild's in this
record only, and ``make base-unchanged`` holds the final DEF alone. The
comparison with release 1.9 rests on release 1.9 rebuilt from its commit,
whose final DEF equals that of the run "Release 1.9 sign-off".
