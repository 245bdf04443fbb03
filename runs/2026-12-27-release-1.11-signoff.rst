Release 1.11 sign-off
=====================

Run: ``make signoff RELEASE=1`` on a shallow clone (depth 1) of commit
5f48ccc with an empty build folder and the locked limits beside it, four
threads (eight for routing, the timing ECO and the metal-only ECO stage).
The history was then fetched into the same clone (``git fetch
--unshallow``) and ``make handoff HANDOFF_RUN="Release 1.11 sign-off"`` ran
on the same build. The sign-off command ran with its release bars, and
``signoff/pending`` was empty. CI ran on a full clone of the same commit
beside it and passed (13 passed, 0 failed, 877 s). The whole ``make
signoff`` took 2,746 s, of which the sign-off command took 2,271 s, and the
hand-off 1,256 s.

Release 1.11 changes the bench alone, so this run decides whether the three
new checks pass on the released RTL in every simulation that the sign-off
makes, and whether the layout and views stay release 1.10's.

Verdict
-------

::

  PASS  frozen       7 of 7 items passed, 154 s
  PASS  equiv        6 of 6 items passed, 694 s
  PASS  bench        19 of 19 items passed, 1294 s
  PASS  coverage     3 of 3 items passed, 1403 s
  PASS  rtl          7 of 7 items passed, 1555 s
  PASS  gatesim      24 of 24 items passed, 1852 s
  PASS  mutants      2 of 2 items passed, 2108 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       13 of 13 items passed, 148 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 31 passed; not applicable: antenna, rebuilt, levels
  signoff: command exited with 0 in 2271 s
  signoff-scripts: 13 passed, 0 failed

The change of ``tb/`` made synthesis run again, and it repeated exactly:
the record check found all 16 figures equal to ``runs/signoff.csv`` (the run
"Release 1.9 layout"), with 40,980 synthesized cells, setup +38.1 ps, hold
+13.0 ps and 90.8 mW. The tree-built base has release 1.2's sha256
(``base-unchanged: PASS``, b68b6627ee00571a), the frozen check found 0
changes, the goals 0 cells added, removed, resized or moved and 4 nets
routed again, and the final DEF is byte for byte release 1.10's
(7bff87897df49404). The own checks gave release 1.10's figures: skew 19.3
ps (core), a hold-buffer share of 2.25%, shift hold D +18.7, SI +13.2 and
SE +30.9 ps at FF, 8 of 8 chains, SLVT 2.9% and 22 return cycles.

The new checks
--------------

Each check ran in its bench run of the sign-off (two-state, on the RTL), in
the gate simulations of the final netlist, and in the 208 late-sample runs
of ``make late-samples`` (the tests of the twelve runs and power_up over
seeds 1 to 16, and a random start for each seed), which all passed.

=====================  ================================  ==========================================
Check (run)            Sign-off bench                    Late-sample runs, seeds 1 to 16
=====================  ================================  ==========================================
threshold change       E+2 three times, E+1 once, idle   the same edges in 16 of 16 runs, no timed
(test=carrier)         once                              change taken late
PRB_COUNT change       raise and lower as predicted,     the PRB in progress dropped 48 of 48 times,
(test=malformed)       PRB in progress dropped 3 of 3    written 0 times
status race            24 cases, 99 reads, 21 reads of   1,584 reads, 388 reads of 1 before the
(test=registers)       1 before the bound                bound, 243 notices late, 54 fifth-edge
                                                         bound reads (at least 1 in every run)
=====================  ================================  ==========================================

From the sign-off bench's logs::

  39778.3 ns: threshold lowered from 8 to 7 as a seventh word joins at E: stream started at clk_smp edge E+2
  12846.9 ns: prb 99 in progress at the apply edge, written 0 times, dropped 3 times
  56428.4 ns: status race, 24 cases, 99 reads, 0 notices late, 21 reads of 1 before the bound, 0 fifth-edge bound reads

The fifth-edge read at the bound, which no run reached before, was reached
54 times, because two of the eight fall phases lie 0.4 ns before a clk_cfg
edge, inside the late-sample window of the clk_cfg reset notice.

Coverage stays at 99.726% of lines and 99.655% of branches, and the mutants
at 28 of 30 caught and 20 of 20 in control, with the same two survivors (15
and 21), so no recorded figure moved and no record run was made.

Each new check seen to fail
---------------------------

Before the run, each check was run on a scratch copy of the released RTL
with one fault, never committed. Every run of design.json and the random
start passed each copy with release 1.10's bench (13 passed, 0 failed). With
this bench exactly the run that holds the new check failed in the four-state
runs (12 passed, 1 failed), and that run also failed in the late-sample runs
over seeds 1 to 8:

=========================================  ============================================================
Wrong copy                                 First failing line
=========================================  ============================================================
threshold registered one clk_smp edge      ERROR 39760.1 ns: threshold lowered from 8 to 7 as a seventh
late                                       word joins at E: DAC stream started at clk_smp edge E+3,
                                           expected E+2
section's PRB count taken again for each   ERROR 8579.9 ns: IFFT transfer 24 of carrier 0: seen carrier 0
PRB                                        prb 100 group 0 sos 0 data 00700006000b0000ff81000200640000,
                                           expected prb 100 group 0 sos 0 data
                                           80007fff7fff5800800080007fff3000
transfer refused once the first flop of    ERROR 33599.1 ns: SETTINGS_STATUS bit 0 read 0 at clk_cfg edge
the reset notice is set                    3 after rst_fh_n fell between S + 1 and S + 2 (S + 15.000 ns),
                                           expected 1
=========================================  ============================================================

Hand-off
--------

With the history fetched, ``make handoff`` first found both commits in it,
then rebuilt release 1.2 from its commit in build/base-commit for its views
and release 1.10 from 0e5129a in build/previous, whose own make files built
release 1.2's layout from its tree. It wrote 21 views with a manifest, and
each of its checks failed its planted copy (16 lines "failed as it must")::

  history: release 1.2 (35c3af0) and release 1.10 (0e5129a) are in the history
  handoff: 21 views identical to release 1.10: blowhole_duc.gds, blowhole_duc.v, blowhole_duc.lef, ...
  handoff: failed as it must, blowhole_duc_func.sdc differs from release 1.10 from line 12

Against release 1.2, the LEF, the pin plan and the shift SDC are identical,
and every other view differs or is new as declared, as in release 1.10. The
integration notes' figures agree with this run's clock report and view
checks.

In another shallow clone of commit 5f48ccc, with no build, ``make handoff``
stopped at once with exit 2 and the message that the README quotes::

  history: FAIL, commit 35c3af0 is not in this checkout's history
  history: the hand-off compares with release 1.2 (35c3af0) and release 1.10 (0e5129a), each rebuilt from its commit
  history: fetch the history (git fetch --unshallow) and run again

Not checked
-----------

The threshold checks time every change outside the late-sample window, so
their late alternatives never occur. The PRB in progress at the apply edge
was always dropped, so the written outcome was never seen. The PRB_COUNT
checks cover carrier 0, BFP8 and one packet layout. The status race chooses
its write edges for the default 800 ps window. Antennas are checked
nowhere, because the kit has no antenna rules.
