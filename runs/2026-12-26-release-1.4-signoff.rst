Release 1.4 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit 2701649 with
an empty build folder and the locked limits beside it, four threads (eight
for routing and the timing ECO), then ``make handoff HANDOFF_RUN="release
1.4"`` on the same build. The sign-off command ran with its release bars,
under which nothing may stand open, and ``signoff/pending`` was empty.

Release 1.4 changes no RTL, flow script or constraint. It states the timing
of a setting changed with traffic in the interface specification, applies it
in the reference model, and adds the settings segments to test=carrier (run
record "Settings changed with traffic"). The configuration has no frozen
table, since no fix or ECO is made (design review, G1).

The first release run, on commit 17d3335, failed the design check with
``fail bench/runs: 13 runs (at most 12)`` and was stopped there (design
review, H2). Commit e715f15 moved the settings segments into test=carrier.

Verdict
-------

::

  PASS  design       14 of 14 items passed, 54 s
  PASS  bench        19 of 19 items passed, 819 s
  PASS  coverage     3 of 3 items passed, 1036 s
  PASS  gatesim      24 of 24 items passed, 1181 s
  PASS  mutants      2 of 2 items passed, 1334 s
  N/A   frozen       the configuration freezes nothing
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1341 s
  signoff-scripts: 12 passed, 0 failed

Release 1.4 is signed off under the release bars. The bench, gate-level and
mutant checks ran the twelve runs with the settings segments in test=carrier.
The record check found all 16 figures equal to ``runs/signoff.csv`` (the run
"Release 1.2 layout" on 7c4b000)::

  figures: bench_core_cycles_per_sample=1 synth_cells=41013 die_area_um2=20389 core_area_um2=19318
    cell_area_um2=8100.9 wire_length_um=2.474e+05 power_mw=90.85 period_ns=0.94118
    setup_slack_ns=0.038142 hold_slack_ns=0.013015 timed_endpoints=56645 exceptions=26
    excepted_endpoints=822 max_delays_ns=15.536

The other checks passed with the notes of release 1.3: the DRC deck ran on 44
of the 220 windows, the register files are black boxes in LVS and DRC, and
mutants 15 and 21 survive. CI on the same commit gave coverage of 99.7% of
lines and 99.7% of branches, and 28 of 30 mutants caught with 20 of 20 in
control.

Own checks
----------

All twelve passed. The two that show the layout unchanged and the late
samples::

  layout-unchanged: PASS final DEF identical to release 1.2's (35c3af0), 1152514 lines, sha256 b68b6627ee00571a
  late_samples: reset release: 897 late samples, none in 52 of 208 runs
  late_samples: reset notice: 3667 late samples, none in 0 of 208 runs
  late_samples: Gray pointer: 1617942 late samples, none in 0 of 208 runs
  late_samples: settings handshake: 8752 late samples, none in 2 of 208 runs
  late_samples: status handshake: 161213 late samples, none in 0 of 208 runs
  late_samples: PASS 208 of 208 runs passed with the model on, seeds 1-16

The late-sample totals are higher than release 1.3's (8,752 against 6,635 in
the settings handshake), because test=carrier now runs the settings segments.
The other ten gave release 1.2's figures: clock skew 19.3, 10.9, 12.1 and
11.4 ps at SS, 8 chains shift end to end, no unknown control output after
reset, 22 core cycles of return latency, SLVT 2.9%, 53.2% at the floorplan,
the pin order as planned, and the 370 supply points equal to the committed
ones.

``make signoff`` took 1,806 s in all, the rebuild of release 1.2's layout
included.

Hand-off views
--------------

``make handoff`` (136 s) wrote fifteen views, each except the GDS naming
"release 1.4" and commit 2701649 in its header, and compared each with the
view that ``make base-handoff`` wrote from release 1.2's rebuilt layout::

  handoff: blowhole_duc.gds identical to release 1.2, 7091464 records apart from time stamps
  handoff: blowhole_duc.v identical to release 1.2, 271592 lines below the header
  handoff: blowhole_duc.lef identical to release 1.2, 3826 lines below the header
  handoff: blowhole_duc_ss.lib identical to release 1.2, 30945 lines below the header
  handoff: blowhole_duc_ff.lib identical to release 1.2, 31938 lines below the header
  handoff: blowhole_duc_ss.spef identical to release 1.2, 1826295 lines below the header

and so on for the pin plan, the spare list, the TT views, the SDC of both
modes, the reset bounds and the clock report: 15 of 15 identical. Release
1.3's views were release 1.2's in the same comparison (run record "Release
1.3 sign-off"), so the hand-off views of release 1.4 equal release 1.3's.

What was not checked
--------------------

The items of the layout run's record of release 1.2 apply, and those of the
run records "Late synchronizer samples" and "Settings changed with traffic".
The hand-off views were not read back by a top-level run.
