Release 1.5 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit 7b63d9b with
an empty build folder and the locked limits beside it, four threads, then
``make handoff HANDOFF_RUN="release 1.5"`` on the same build. The sign-off
command ran with its release bars, under which nothing may stand open, and
``signoff/pending`` was empty. The whole ``make signoff`` took 2,038 s and
the hand-off 392 s.

Release 1.5 changes no RTL, constraint or layout script. It checks each
timing view against the block's own port timing and writes views that pass,
with their clock-to-output arcs derated as the block's are, adds views of
shift mode, bounds the reset pins as endpoints, states the asynchronous fall
of five outputs at a reset, and takes the integration notes' clock figures
from the clock report (design review, J1 to J5; run record "Hand-off views
checked against the block"). The first release run, on 4bb8618, signed off
views without the derating (run record "First release run of release 1.5").
The configuration has no frozen table, since no fix or ECO is made (design
review, G1).

Verdict
-------

::

  PASS  design       14 of 14 items passed, 71 s
  PASS  bench        19 of 19 items passed, 945 s
  PASS  coverage     3 of 3 items passed, 983 s
  PASS  gatesim      24 of 24 items passed, 1356 s
  PASS  mutants      2 of 2 items passed, 1493 s
  N/A   frozen       the configuration freezes nothing
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: command exited with 0 in 1502 s
  signoff-scripts: 12 passed, 0 failed

Release 1.5 is signed off under the release bars. The record check found all
16 figures equal to ``runs/signoff.csv`` (the run "Release 1.2 layout" on
7c4b000)::

  figures: bench_core_cycles_per_sample=1 synth_cells=41013 die_area_um2=20389 core_area_um2=19318
    cell_area_um2=8100.9 wire_length_um=2.474e+05 power_mw=90.85 period_ns=0.94118
    setup_slack_ns=0.038142 hold_slack_ns=0.013015 timed_endpoints=56645 exceptions=26
    excepted_endpoints=822 max_delays_ns=15.536

The other checks passed with the notes of release 1.4: the DRC deck ran on 44
of the 220 windows and the register files are black boxes in LVS and DRC.

Own checks
----------

All twelve passed, among them::

  layout-unchanged: PASS final DEF identical to release 1.2's (35c3af0), 1152514 lines, sha256 b68b6627ee00571a
  late_samples: PASS 208 of 208 runs passed with the model on, seeds 1-16

Hand-off
--------

``make handoff`` wrote 18 views and the manifest. Before writing each view,
it compared the model writer's view with the block, which failed as in the
run record "Hand-off views checked against the block" (func: 874 of 874
checks more than 1 ps optimistic, by up to 132.9, 99.3 and 80.8 ps at SS, TT
and FF; shift: 904 of 908, by up to 45.8, 31.7 and 23.9 ps). The written
views then passed at every corner and mode, and the planted faults failed::

  handoff: SS func: every one of 874 checks is within 1 ps of the block or more pessimistic
  handoff: TT func: every one of 874 checks is within 1 ps of the block or more pessimistic
  handoff: FF func: every one of 874 checks is within 1 ps of the block or more pessimistic
  handoff: failed as it must, FF func, planted: the view is more than 1 ps optimistic at 3 of 874 checks, by up to 10.0 ps
  handoff: failed as it must, FF func, planted: a path 1 ps over the block's limit into rst_fh_n meets timing through the view and the reset bounds, with 0.9 ps
  handoff: SS shift: every one of 908 checks is within 1 ps of the block or more pessimistic
  handoff: TT shift: every one of 908 checks is within 1 ps of the block or more pessimistic
  handoff: FF shift: every one of 908 checks is within 1 ps of the block or more pessimistic

Each planted path 1 ps over the block's limit into a reset pin failed by 1.0
to 1.1 ps in both modes at every corner. At the two other drives and loads,
for information:

.. list-table::
   :header-rows: 1

   * - View
     - BUFx2_ASAP7_75t_R, 20 fF
     - BUFx12f_ASAP7_75t_R, 1 fF
   * - func SS, TT, FF
     - every check within 1 ps
     - every check within 1 ps
   * - shift SS
     - 7 of 908 checks over 1 ps, up to 2.2
     - every check within 1 ps
   * - shift TT
     - 2 of 908, up to 1.5
     - 1 of 908, up to 1.2
   * - shift FF
     - 1 of 908, up to 1.6
     - 2 of 908, up to 1.4

The fall of each reset pin to its outputs through the func views, early to
late, which the integration notes (Outputs at a reset) give::

                 SS              FF
  fh_tready      368.3 to 443.9  188.4 to 230.5   rst_fh_n
  ifft_tx_valid  275.5 to 324.7  142.3 to 167.4   rst_core_n
  ifft_rx_ready  280.8 to 320.4  147.7 to 168.8   rst_core_n
  dac_valid      384.9 to 453.1  183.1 to 216.8   rst_smp_n
  cfg_ack        260.2 to 305.3  122.9 to 143.7   rst_cfg_n

The compare with release 1.2's views, which releases 1.3 and 1.4 handed off,
found every view identical below its header (the GDS record by record
without its time stamps) except those that this release changes or adds::

  handoff: blowhole_duc.gds identical to release 1.2, 7091464 records apart from time stamps
  handoff: blowhole_duc.v identical to release 1.2, 271592 lines below the header
  handoff: blowhole_duc.lef identical to release 1.2, 3826 lines below the header
  handoff: blowhole_duc_pins.csv identical to release 1.2, 463 lines below the header
  handoff: blowhole_duc_spares.csv identical to release 1.2, 1350 lines below the header
  handoff: blowhole_duc_ss.lib differs from release 1.2 as this release intends: the block's own port timing is taken into the arcs, and arcs are added from the reset pins to the outputs that they drop (design review, J1 and J4)
  handoff: blowhole_duc_ss.spef identical to release 1.2, 1826295 lines below the header
  handoff: blowhole_duc_tt.lib differs from release 1.2 as this release intends: (the same)
  handoff: blowhole_duc_tt.spef identical to release 1.2, 1826297 lines below the header
  handoff: blowhole_duc_ff.lib differs from release 1.2 as this release intends: (the same)
  handoff: blowhole_duc_ff.spef identical to release 1.2, 1826301 lines below the header
  handoff: blowhole_duc_shift_ss.lib is new, release 1.2 has none: the timing view of shift mode (design review, J2)
  handoff: blowhole_duc_shift_tt.lib is new, release 1.2 has none: (the same)
  handoff: blowhole_duc_shift_ff.lib is new, release 1.2 has none: (the same)
  handoff: blowhole_duc_func.sdc identical to release 1.2, 1460 lines below the header
  handoff: blowhole_duc_shift.sdc identical to release 1.2, 1410 lines below the header
  handoff: blowhole_duc_reset_bounds.sdc differs from release 1.2 as this release intends: the bounds end at the reset pins, so that paths through them to the outputs stay timed (design review, J3 and J4)
  handoff: blowhole_duc_clocks.rpt identical to release 1.2, 54 lines below the header

The integration notes' clock figures passed their check against this clock
report, which names run release 1.5 and commit 7b63d9b::

  handoff: doc/integration.rst takes the figures from run "release 1.5 sign-off"
  handoff: doc/integration.rst gives the clock report's figures: insertion delay of 8 trees at SS, TT, FF, port hold at FF of 6 groups

CI (``bash .ci/run`` on a fresh clone with an empty HOME) passed on 7b63d9b:
14 passed, 0 failed, 663 s.
