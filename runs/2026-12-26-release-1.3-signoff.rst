Release 1.3 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit d84414c with
an empty build folder and the locked limits beside it, four threads (eight
for routing and the timing ECO), then ``make handoff HANDOFF_RUN="release
1.3"`` on the same build. The sign-off command ran with its release bars,
under which nothing may stand open, and ``signoff/pending`` was empty.

This run replaces the first release run of release 1.3 (run record "Release
1.3", commit 61acf70), which failed at the frozen check. Commit d84414c takes
the frozen table out of the configuration, since release 1.3 makes no fix or
ECO (design review, G1), and changes no RTL, bench, flow script or
constraint.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1352 s
  signoff-scripts: 12 passed, 0 failed

Release 1.3 is signed off under the release bars. The record check found all
16 figures equal to ``runs/signoff.csv`` (the run "Release 1.2 layout" on
7c4b000)::

  figures: bench_core_cycles_per_sample=1 synth_cells=41013 die_area_um2=20389 core_area_um2=19318
    cell_area_um2=8100.9 wire_length_um=2.474e+05 power_mw=90.85 period_ns=0.94118
    setup_slack_ns=0.038142 hold_slack_ns=0.013015 timed_endpoints=56645 exceptions=26
    excepted_endpoints=822 max_delays_ns=15.536

The other 28 checks passed as in the first run, with the same notes: the DRC
deck ran on 44 of the 220 windows, the register files are black boxes in LVS
and DRC, 1,149 of 36,923 compare points of the rtl check rest on random
cycles, and mutants 15 and 21 survive.

Own checks
----------

All twelve passed. The two that show the layout unchanged and the late
samples::

  layout-unchanged: PASS final DEF identical to release 1.2's (35c3af0), 1152514 lines, sha256 b68b6627ee00571a
  late_samples: reset release: 884 late samples, none in 52 of 208 runs
  late_samples: reset notice: 3599 late samples, none in 0 of 208 runs
  late_samples: Gray pointer: 1609301 late samples, none in 0 of 208 runs
  late_samples: settings handshake: 6635 late samples, none in 2 of 208 runs
  late_samples: status handshake: 155679 late samples, none in 0 of 208 runs
  late_samples: PASS 208 of 208 runs passed with the model on, seeds 1-16

The others gave release 1.2's figures: clock skew 19.3, 10.9, 12.1 and
11.4 ps at SS, 8 chains shift end to end, no unknown control output after
reset, 22 core cycles of return latency, SLVT 2.9%, 53.2% at the floorplan,
the pin order as planned, and the 370 supply points equal to the committed
ones. The late-sample totals equal the first run's, since the seeds are fixed.

``make signoff`` took 1,808 s in all, the rebuild of release 1.2's layout
included.

Hand-off views
--------------

``make handoff`` (144 s) wrote fifteen views, each except the GDS naming
"release 1.3" and commit d84414c in its header, and compared each with the
view that ``make base-handoff`` wrote from release 1.2's rebuilt layout::

  handoff: blowhole_duc.gds identical to release 1.2, 7091464 records apart from time stamps
  handoff: blowhole_duc.v identical to release 1.2, 271592 lines below the header
  handoff: blowhole_duc.lef identical to release 1.2, 3826 lines below the header
  handoff: blowhole_duc_ss.lib identical to release 1.2, 30945 lines below the header
  handoff: blowhole_duc_ff.lib identical to release 1.2, 31938 lines below the header
  handoff: blowhole_duc_ss.spef identical to release 1.2, 1826295 lines below the header

and so on for the pin plan, the spare list, the TT views, the SDC of both
modes, the reset bounds and the clock report: 15 of 15 identical, so the
hand-off views of release 1.3 are release 1.2's. Each corner's Liberty and
SPEF are written in a session that reads that corner's cells alone, and the
session stops if another corner's library is loaded.

What was not checked
--------------------

The items of the layout run's record of release 1.2 apply, and those of the
run record "Late synchronizer samples". The hand-off views were not read back
by a top-level run.
