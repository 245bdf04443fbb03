Release 1.9 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit b6251ef with
an empty build folder and the locked limits beside it, four threads (eight for
the metal-only ECO stage's routing), then
``make handoff HANDOFF_RUN="Release 1.9 sign-off"`` on the same build. The
sign-off command ran with its release bars, and ``signoff/pending`` was
empty. CI ran on another clone of the same commit beside it and passed
(13 passed, 0 failed, 646 s). The whole ``make signoff`` took 2,245 s, of
which the sign-off command took 1,773 s, and the hand-off 1,065 s.

The build made release 1.2's layout from its commit, checked the ECO file
against the netlist difference and applied it, as in the run "Release 1.9
layout". The final DEF is byte for byte that run's (sha256 7bff87897df49404).

Verdict
-------

::

  eco-plan: PASS, eco/id_revision.eco follows from the netlist difference
  metal: PASS, 1 spares used, 4 nets routed again
  PASS  frozen       7 of 7 items passed, 135 s
  PASS  equiv        6 of 6 items passed, 319 s
  PASS  bench        19 of 19 items passed, 797 s
  PASS  coverage     3 of 3 items passed, 1014 s
  PASS  rtl          7 of 7 items passed, 1470 s
  PASS  mutants      2 of 2 items passed, 1613 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       12 of 12 items passed, 148 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 31 passed; not applicable: antenna, rebuilt, levels
  signoff: command exited with 0 in 1773 s
  signoff-scripts: 12 passed, 0 failed

The frozen check is no longer not applicable. Against release 1.2's final
DEF it found no change of ports, placement, base layers, pins, pin order,
outline or clock trees, with 0 cells added, removed, resized or moved and 4
nets routed again, the configuration's goals. Equivalence and the RTL check
compared the final netlist with the patched RTL. The record check found all
16 figures equal to ``runs/signoff.csv`` (the run "Release 1.9 layout"):
setup +38.1 ps, hold +13.0 ps, 40,980 synthesized cells, 90.8 mW. Line and
branch coverage stay at 99.726% and 99.655%, and the mutants at 28 of 30 and
20 of 20 in control, with the same two survivors (15 and 21).

Each planted fault failed its own check; the layout's unchanged check and its
moved-cell fault are gone, since the frozen check judges the layout. The own
checks gave skew of 19.3 ps (core), a hold-buffer share of 2.25%,
shift-hold-split D +18.7, SI +13.2 and SE +30.9 ps at FF, 8 of 8 chains
shifting end to end, no unknown control after reset, SLVT 2.9%, 22 return
cycles, the 370 supply points unchanged, 208 of 208 late-sample runs and no
path between clk_fh and clk_smp.

test=registers read ID as 0x0D0C_0101. With the bench patch alone on
release 1.2's RTL it fails at both reads of ID (0x0d0c0001 read, 0x0d0c0101
expected), as the commit of that patch records.

The metal-only stage's guards were each seen to stop the stage on an edited
ECO file: one that names the wrong net for the pin to take off
(``FAIL, u_regs._1576_/E is not on u_regs._0738_``) and one that names the
wrong master for the spare (``FAIL, spare_regs_05_and2_0 is no
OR2x2_ASAP7_75t_R``). ``make eco-plan`` failed on an ECO file with one net
changed.

Hand-off
--------

``make handoff`` rebuilt release 1.8 from its commit in ``build/previous``
and wrote 21 views with a manifest. Each of its checks failed its planted
copy (15 lines "failed as it must"), among them the spare list with the used
spare not named and the shift SDC with one budget moved onto another
reference pin. The integration notes' figures agree with this run's clock
report and view checks.

Against release 1.8, 14 views differ, each as declared (the GDS, the netlist,
the spare list, the six Liberty views, the three SPEF files, the func SDC in
the reference pins of its clk_cfg budgets alone, and the clock report), and 7
are identical (the LEF, the pin plan, the shift SDC, the reset bounds, the
chain list and both register-file models). Against release 1.2 the LEF and the
pin plan are identical. Compared after the run with
``scripts/handoff_views.py compare``, all 21 views equal those of the run
"Release 1.9 layout" below their headers, the GDS record by record apart from
its time stamps.

Not checked
-----------

Antennas are checked nowhere, because the kit has no antenna rules. The
reach of the spares on clk_core paths and the use of a spare flop remain
unrouted. The comparison with release 1.8 rests on release 1.8 rebuilt from
its commit, whose views were found equal to those of the run "Release 1.8
sign-off" by hand before this release.
