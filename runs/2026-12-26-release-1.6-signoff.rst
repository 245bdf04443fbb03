Release 1.6 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit 39752ac with
an empty build folder and the locked limits beside it, four threads, then
``make handoff HANDOFF_RUN="release 1.6"`` on the same build. The sign-off
command ran with its release bars, under which nothing may stand open, and
``signoff/pending`` was empty. The whole ``make signoff`` took 2,391 s and
the hand-off 446 s.

Release 1.6 changes no RTL and no layout script. The shift constraints change
in one comment only, the written reason of the hold exception at the reset
pins (design review, K2). The hand-off gains the scan chain list and the
register files' simulation models, the timing views are held to the block at
three drives and loads, and the integration notes' reset-to-output table is
checked (design review, K1 to K7). The configuration has no frozen table,
since no fix or ECO is made (design review, G1).

Verdict
-------

::

  PASS  design       14 of 14 items passed, 65 s
  PASS  bench        19 of 19 items passed, 1288 s
  PASS  coverage     3 of 3 items passed, 1253 s
  PASS  gatesim      24 of 24 items passed, 1663 s
  PASS  mutants      2 of 2 items passed, 1817 s
  N/A   frozen       the configuration freezes nothing
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1827 s
  signoff-scripts: 12 passed, 0 failed

Release 1.6 is signed off under the release bars. The record check found all
16 figures equal to ``runs/signoff.csv`` (the run "Release 1.2 layout" on
7c4b000)::

  figures: bench_core_cycles_per_sample=1 synth_cells=41013 die_area_um2=20389 core_area_um2=19318
    cell_area_um2=8100.9 wire_length_um=2.474e+05 power_mw=90.85 period_ns=0.94118
    setup_slack_ns=0.038142 hold_slack_ns=0.013015 timed_endpoints=56645 exceptions=26
    excepted_endpoints=822 max_delays_ns=15.536

The other checks passed with the notes of release 1.5: the DRC deck ran on 44
of the 220 windows and the register files are black boxes in LVS and DRC.

Own checks
----------

All twelve passed. The scan shift check now reads the handed-off chain list,
which the sign-off make writes from the final layout before the check::

  scan_shift: PASS 8 of 8 chains (11293 flops) shift end to end as listed, 11296 of 11296 cells in their listed position and polarity, 3 of 3 lockups hold
  layout-unchanged: PASS final DEF identical to release 1.2's (35c3af0), 1152514 lines, sha256 b68b6627ee00571a
  late_samples: PASS 208 of 208 runs passed with the model on, seeds 1-16

Hand-off
--------

``make handoff`` wrote 21 views and the manifest. The chain list gives
chains 0, 2 and 5 with 1,411 flops and scan_out inverted, the other five with
1,412 and scan_out as sent, and lockup latches in chain 6 (positions 938 and
1126) and chain 7 (position 281), in the same order as the placement stage's
list. Its judging against the scan shift simulation passed, and both faulty
copies failed::

  scan_shift: self-test: the list passes as it must: 8 of 8 chains (11293 flops) shift end to end as listed, 11296 of 11296 cells in their listed position and polarity, 3 of 3 lockups hold
  scan_shift: self-test: the list with chain 3 positions 100 and 101 swapped fails as it must: 7 of 8 chains (11293 flops) shift end to end as listed, 11294 of 11296 cells in their listed position and polarity, 3 of 3 lockups hold; failing: chain 3
  scan_shift: self-test: the list with chain 1's polarity flipped fails as it must: 7 of 8 chains (11293 flops) shift end to end as listed, 9884 of 11296 cells in their listed position and polarity, 3 of 3 lockups hold; failing: chain 1

Each timing view passed the view check at its own drive and loads and at the
two others, which now fail like the main check::

  handoff: SS shift: every one of 908 checks is within 1 ps of the block or more pessimistic
  handoff: SS shift, inputs driven by BUFx2_ASAP7_75t_R, outputs loaded with 20 fF: every one of 908 checks is within 1 ps of the block or more pessimistic
  handoff: SS shift, inputs driven by BUFx12f_ASAP7_75t_R, outputs loaded with 1 fF: every one of 908 checks is within 1 ps of the block or more pessimistic

The same lines stand for func at SS, TT and FF (874 checks) and for shift at
TT and FF. The planted faults on the fast func view failed (the hold arc at
``ifft_rx_c0_exp[3]`` by 9.9 ps, the four loose reset bounds with 0.8 to
0.9 ps), as did the path planted 1 ps over the block's limit into each reset
pin at each corner and mode (24 paths, failing by 1.1 to 2.0 ps against 1.0 to
1.1 ps in release 1.5, since the reset pins' arcs now take the worst move over
the three drives and loads).

The worst difference of view and block at any check, in ps, positive where
the view is optimistic. "Before" is release 1.5's views in the run "Release
1.5 sign-off", "after" is this run:

.. list-table::
   :header-rows: 1

   * - View
     - Own drive and loads
     - BUFx2_ASAP7_75t_R, 20 fF
     - BUFx12f_ASAP7_75t_R, 1 fF
   * - func SS, before / after
     - -0.04 / -0.05
     - +0.49 / -0.04
     - +0.22 / -0.04
   * - func TT
     - -0.04 / -0.05
     - +0.23 / -0.04
     - +0.11 / -0.04
   * - func FF
     - -0.04 / -0.04
     - +0.18 / -0.04
     - +0.04 / -0.04
   * - shift SS
     - -0.04 / -0.04
     - +2.22 (7 checks over 1 ps) / -0.04
     - +0.26 / -0.05
   * - shift TT
     - -0.04 / -0.05
     - +1.54 (2 checks) / -0.04
     - +1.21 (1 check) / -0.04
   * - shift FF
     - -0.04 / -0.05
     - +1.56 (``scan_in[5]`` hold) / -0.04
     - +1.38 (2 checks) / -0.05

The cost is pessimism at the ``scan_in`` ports of the shift views, where one
drive and load needed a move that the others did not: at most 1.9 ps at the
block's own drive and loads (``scan_in[5]`` setup at SS) and 3.6 ps at the
others (``scan_in[5]`` hold at FF with BUFx12f_ASAP7_75t_R and 1 fF, where the
block has 7.8 ps and the view 4.2 ps). The setup slack at these ports is about
4.5 ns. The figures were
read from the port tables of the two runs' view checks.

The new check at other drives and loads was run by hand on this build with
release 1.5's shift SS view in its place, and failed as it must::

  handoff: SS shift, inputs driven by BUFx2_ASAP7_75t_R, outputs loaded with 20 fF: setup at scan_in[5] is 2.2 ps optimistic: block 4472.2, view 4474.5
  handoff: FAIL, SS shift, inputs driven by BUFx2_ASAP7_75t_R, outputs loaded with 20 fF: the view is more than 1 ps optimistic at 7 of 908 checks, by up to 2.2 ps

The compare with release 1.2's views found every view identical below its
header except those that this release or release 1.5 changes or adds::

  handoff: blowhole_duc.gds identical to release 1.2, 7091464 records apart from time stamps
  handoff: blowhole_duc.v identical to release 1.2, 271592 lines below the header
  handoff: blowhole_duc.lef identical to release 1.2, 3826 lines below the header
  handoff: blowhole_duc_pins.csv identical to release 1.2, 463 lines below the header
  handoff: blowhole_duc_spares.csv identical to release 1.2, 1350 lines below the header
  handoff: blowhole_duc_ss.lib differs from release 1.2 as this release intends: the block's own port timing at three drives and loads is taken into the arcs, and arcs are added from the reset pins to the outputs that they drop (design review, J1, J4 and K5)
  handoff: blowhole_duc_ss.spef identical to release 1.2, 1826295 lines below the header
  handoff: blowhole_duc_shift_ss.lib is new, release 1.2 has none: the timing view of shift mode (design review, J2), held to the block at three drives and loads (design review, K5)
  handoff: blowhole_duc_func.sdc identical to release 1.2, 1460 lines below the header
  handoff: blowhole_duc_shift.sdc identical to release 1.2, 1410 lines below the header
  handoff: blowhole_duc_reset_bounds.sdc differs from release 1.2 as this release intends: the bounds end at the reset pins, so that paths through them to the outputs stay timed (design review, J3 and J4)
  handoff: blowhole_duc_clocks.rpt identical to release 1.2, 54 lines below the header
  handoff: blowhole_duc_scan_chains.txt is new, release 1.2 has none: the scan chain list, traced on the final layout (design review, K1)
  handoff: fakeregfile_128x64.sv is new, release 1.2 has none: the register files' simulation models (design review, K3)
  handoff: fakeregfile_64x64.sv is new, release 1.2 has none: the register files' simulation models (design review, K3)

The TT and FF views give the same lines as SS. The shift constraints as
written out are identical to release 1.2's, because the changed comment does
not reach them. Both models equal the files that the gate simulations read
(31 and 28 lines below their headers). The integration notes' clock figures
and reset-to-output table passed their check::

  handoff: doc/integration.rst gives the clock report's figures: insertion delay of 8 trees at SS, TT, FF, port hold at FF of 6 groups
  handoff: doc/integration.rst gives the view checks' figures: fall after a reset of 5 outputs at SS, FF

The release commit's notes named the run "release 1.5 sign-off" for these
figures, which this run reproduces exactly. The commit that records this run
names "Release 1.6 sign-off" there, and the same check passes on it against
this run's clock report and view checks.

Not checked
-----------

The views are held at three drives and loads only. No top-level run has
read the views, the chain list or the models. The requirement that the reset
pins stay high in test mode is on the tester and is checked nowhere in the
block.
