==========================
Blowhole-DUC release notes
==========================

A release of Blowhole-DUC is a commit that signs off under the release bars. ``make signoff RELEASE=1`` on a fresh
clone of the commit with an empty build folder must give SIGNOFF PASS with nothing open and every own check passed,
and ``make handoff`` on the same build writes the views. Each release names its commit and its sign-off run, which
is a row of the runs table with a run record of the same title. Releases 1.2 to 1.8 share one layout, and release 1.9
changes its metal layers alone, which releases 1.10 and 1.11 keep, so the figures of the README, Targets and
results, hold for all ten except the synthesized cell count.

Release 1.11
============

Release 1.11 is commit 5f48ccc, signed off in the run "Release 1.11 sign-off" on a shallow clone. It is test
work on release 1.10's design: the bench now checks three settings timings of the interface specification that no
run checked (design review, T1 to T5). The RTL, the constraints, the layout and every hand-off view are release
1.10's, and the ID register still reads 0x0D0C_0101.

Changes
-------

* The interface specification states the edges that the new checks predict, each with its late alternative: the
  clk_smp edge at which a written word joins the DAC occupancy, the clk_cfg edge at which a settings handshake
  completes and SETTINGS_STATUS bit D rises, when a domain reset lets that handshake complete, that a read returns
  the registers as they were before its edge, and when the fronthaul parser takes a header or PRB.
* test=carrier changes FIFO_THRESHOLD with words waiting and the stream idle, and checks the clk_smp edge at which
  ``dac_valid`` rises: E + 2 for a lowered threshold, E + 1 for a start that still uses the old value, and no start
  for a raised one. The run ``+test=threshold_change`` runs it alone.
* test=malformed raises and lowers PRB_COUNT inside a section of numPrbu = 0 and checks every PRB on the IFFT port
  and in the four fronthaul counters. A raised count still ends the section at the old count, and a lowered one
  drops the PRBs at or past the new count. Where a PRB is in progress at the apply edge, either outcome is
  accepted and counted. The run ``+test=prb_count_change`` runs it alone.
* test=registers lets each domain's reset pin fall at eight phases around a settings transfer of that domain and
  reads SETTINGS_STATUS at every edge from the fall to the bound, one fall for each read. The run
  ``+test=status_race`` runs it alone.
* ``tb/run_bench.sh`` and the late-sample runs take their runs from ``design.json``, and the late-sample runs add
  only the power-up test.
* ``make handoff`` compares every view with release 1.10's, rebuilt from its sign-off commit 0e5129a.

Each new check was seen to fail on a copy of the RTL with one fault that only it catches, which every run of
release 1.10's bench passes: the threshold registered one edge late, a section's PRB count taken again for each
PRB, and a transfer refused once the first flop of the reset notice is set. None failed on the released RTL.

Sign-off
--------

``make signoff RELEASE=1`` on a shallow clone of 5f48ccc with an empty build folder gave "SIGNOFF PASS
blowhole_duc: 31 passed; not applicable: antenna, rebuilt, levels", with frozen 7 of 7, the ECO goals 7 of 7,
faults 13 of 13, record 16 of 16 and the 13 own checks passed, in 2,746 s. The new checks passed in the sign-off
bench, in the gate simulations and in all 208 late-sample runs, which reached the fifth-edge read at the bound 54
times. Coverage (99.726% of lines, 99.655% of branches) and the mutants (28 of 30, 20 of 20 in control) are
unchanged. Synthesis ran again for the changed bench and repeated exactly, and the final DEF is byte for byte
release 1.10's (7bff87897df49404). With the history fetched, ``make handoff`` took 1,256 s, every planted copy
failed, and all 21 views equal release 1.10's.

For integrators
---------------

Nothing changes for your top. Every view equals release 1.10's below its header, and ATPG patterns written for
release 1.9 stay valid.


Release 1.10
============

Release 1.10 is commit 0e5129a, signed off in the run "Release 1.10 sign-off" on a shallow clone. It hands off
release 1.9's layout and views unchanged. It puts release 1.2's layout stages back in the
checkout and builds release 1.2's database from them, so that the metal-only change of release 1.9 starts from
files of this checkout and needs no history (design review, Q1 to Q7). The ID register still reads 0x0D0C_0101,
since the layers and netlist are release 1.9's and there is no new metal revision.

Changes
-------

* The clock-tree, routing, timing-ECO and finishing stages, the decap library, the block settings with the timing
  ECO's pass count and the clock-tree hook are back, each equal to release 1.8's file (commit 984d540).
* ``make base`` builds release 1.2's database in build/base: synthesis of ``rtl/`` without the patches of ``eco/``,
  then floorplan, placement, clock tree, routing, timing ECO and finishing, in layout sessions of four threads with
  eight for routing and the timing ECO, as release 1.2 was laid out. The metal-only stage, the frozen check,
  ``make eco-plan``, ``make netlist-difference``, ``make equivalence-base`` and floorplan-outline read it.
* A new own check, ``make base-unchanged``, holds the final DEF of ``make base`` to release 1.2's sha256, taken from
  the run "Release 1.2 from its commit" and kept in ``flow/base.mk``. Its planted fault moves one flop by one site.
* ``make base-from-commit`` rebuilds release 1.2 from its commit in build/base-commit. ``make handoff`` takes
  release 1.2's views from there, and compares every view with release 1.9's as well, rebuilt from its sign-off
  commit b6251ef, where no view may differ. Both compares need the history, and ``make handoff`` stops before any
  view in a shallow clone.
* ``make sources`` writes the design description of the patched copy from ``design.json``, in place of the
  committed ``eco/design.json``.

Sign-off
--------

``make signoff RELEASE=1`` on a shallow clone of 0e5129a with an empty build folder gave "SIGNOFF PASS
blowhole_duc: 31 passed; not applicable: antenna, rebuilt, levels", with frozen 7 of 7 against the tree-built base,
the ECO goals 7 of 7, faults 13 of 13, record 16 of 16 and the 13 own checks passed, in 2,921 s. The tree-built
base's final DEF has release 1.2's sha256 (b68b6627ee00571a), and its synthesized netlist, floorplan, placement,
database, DEF and netlist are identical to those of the commit rebuild. The final DEF is byte for byte release 1.9's
(7bff87897df49404). With the history fetched, ``make handoff`` took 1,398 s, every planted copy failed, and all 21
views equal release 1.9's.

For integrators
---------------

Nothing changes for your top. The GDS, netlist, LEF, SPEF, Liberty views, SDCs, pin plan, spare list, clock report,
chain list and models equal release 1.9's below their headers, and ATPG patterns written for release 1.9 stay
valid.

Release 1.9
===========

Release 1.9 is commit b6251ef, signed off in the run "Release 1.9 sign-off". It gives the ID register fields and a
value of its own (design review, P1), made as a metal-only change on the spare cells of release 1.2's layout, and
closes the findings of the review of its plan (P2 to P7). Its figures were recorded in the run "Release 1.9
layout".

Changes
-------

* ID (0x00) reads 0x0D0C_0101: block code 0x0D0C, base-layer set 1 (release 1.2's layout) and metal revision 1
  (interface specification, Register port). Releases 1.0 to 1.8 all read 0x0D0C_0001.
* The RTL change is a patch in ``eco/`` with the bench's new expected value, which make applies to a copy of
  ``rtl/`` and ``tb/``. ``rtl/`` stays release 1.2's, so that ``make base`` rebuilds release 1.2's layout from its
  commit and ``make equivalence-base`` proves release 1.2's netlist against ``rtl/``.
* The layout is release 1.2's final database with one spare AND gate of the register block, spare_regs_05_and2_0,
  put into the read path of cfg_rdata[8] and four nets routed again. No cell was added, moved, resized, renamed or
  removed, and the decap and fill stay. The ECO file follows from the netlist difference between release 1.2's
  synthesis and the patched RTL's, which ``make layout`` checks (``make eco-plan``).
* The sign-off configuration has a frozen table with release 1.2's final DEF as its start, keeping ports,
  placement, base layers, pins, pin order, outline and clock trees, and goals of no cell added, removed, resized or
  moved and four nets routed again. ``make layout-unchanged`` and its planted fault are retired.
* The layout stages after placement are no longer part of this checkout. ``make base`` runs them from release 1.2's
  commit.
* ``make handoff`` declares each view that the change moves and compares every view with release 1.8's as well.
  The spare list marks the spare in use.

For integrators
---------------

No port and no pin moves, and the LEF and pin plan equal release 1.2's, so your top needs no change of floorplan
or routing. Read ID to tell release 1.9 from earlier releases. The capture logic of cfg_rdata[8] changes, so ATPG
patterns written for release 1.8 must be written again, with the same chain list.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.8
   * - GDS
     - four nets routed again on M2 to M5 and V1 to V4 around spare_regs_05_and2_0; every other layer identical
   * - Netlist
     - the spare's pins and one input of ``u_regs._1576_`` on new nets; no cell added, removed or resized
   * - SPEF
     - the parasitics of the four nets, and of the nets beside them
   * - Liberty, func and shift
     - arcs at the cfg ports, and in shift mode at TT and FF at most ports, moved by the new paths and by the
       reference pins that the budgets count from
   * - SDC, func
     - the reference pins of the clk_cfg port budgets, chosen again from the clock arrivals; every other line
       identical
   * - Clock report
     - shift-mode port hold at FF moved by 0.1 ps in most groups and by 6.7 ps at ``ifft_tx_data[16]`` and
       ``ifft_rx_ready``; insertion delays identical
   * - Spare list
     - spare_regs_05_and2_0 marked used, with the nets of its pins
   * - LEF, pin plan, SDC of shift mode, reset bounds, chain list, register-file models
     - identical

Sign-off
--------

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 31 checks passed, 3 not applicable and
nothing open. The frozen check passed 7 of 7 against release 1.2's final DEF, the goals of the ECO 7 of 7 (no cell
added, removed, resized or moved, four nets routed again), the faults check all 12 planted faults in 148 s, the
record check all 16 figures of the run "Release 1.9 layout", and all twelve own checks passed. The whole run took
2,245 s. ``make handoff`` on the same build (1,065 s) wrote 21 views, each of its checks failed its planted copy,
14 views differ from release 1.8's as declared and 7 are identical, and all 21 equal those of the run "Release 1.9
layout" below their headers.

Release 1.8
===========

Release 1.8 is commit 984d540, signed off in the run "Release 1.8 sign-off". It closes five findings of a reading of
the RTL and the reference model of release 1.7 at limits, errors and mode changes (design review, N1 to N5). The
reading found no fault of the RTL, so the RTL and the layout of release 1.2 are kept, and every hand-off view equals
release 1.7's.

Changes
-------

* The reference model sets sos by comparing each written entry's key with the carrier's last written key, as the
  interface specification (Start of symbol) states. Before, a packet with a new key that wrote nothing made the
  model give sos = 1 to the next entry of the old key, where the RTL gives 0. test=malformed now carries that case on
  both carriers, with PRBs dropped past PRB_COUNT, discarded at tlast, and a section of numPrbu = 0 that writes
  nothing between the packets.
* The interface specification gives the first start judged against a new FIFO_THRESHOLD (edge E + 2 after the smp
  domain applies it), the clk_cfg edge from which SETTINGS_STATUS bit D reads 0 after D's reset pin falls (the
  fourth, or the fifth if the first sample is metastable), which applied PRB_COUNT a section of numPrbu = 0 uses
  for its count and for each PRB's range check, and the clk_fh edge from which beats held at a fall of rst_cfg_n
  are parsed with the defaults.
* The model takes a section's PRB count and each PRB's range check from the PRB count applied at the beat that
  completes them.
* test=registers reads SETTINGS_STATUS at exactly the bound edge after each of rst_fh_n, rst_core_n and rst_smp_n
  falls.
* The README lists the FIFO_THRESHOLD edge, the PRB_COUNT change inside a section and the SETTINGS_STATUS race as
  items that no bench run checks, and introduces its table as open items, unchecked items and caveats of passing
  checks.

For integrators
---------------

Every view is identical to release 1.7's below its header, so nothing changes for your top. If your testbench
checks SETTINGS_STATUS during a domain reset, read it from the fourth clk_cfg edge after the pin falls (interface
specification, Settings).

Sign-off
--------

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 30 checks passed, 4 not applicable and
nothing open. The faults check passed all 13 planted faults in 186 s, the record check found all 16 figures equal to
release 1.2's, all thirteen own checks passed, and the whole run took 2,757 s.
``make handoff`` on the same build (467 s) wrote 21 views, each of its checks failed its planted copy, and every view
equals release 1.7's below its header (compared after the run, as its record says).

Release 1.7
===========

Release 1.7 is commit 1e54192, signed off in the run "Release 1.7 sign-off". It closes six faults that a reading of
the repository, the constraints and the flow of release 1.6 found (design review, L1 to L6). The RTL and the layout
of release 1.2 are kept, and every hand-off view equals release 1.6's.

Changes
-------

* Each of the thirteen own checks that ``make signoff`` runs is shown to fail by the sign-off's faults check, on a
  fault planted in its own input (``signoff/blowhole_duc.faults.toml``, with the patches and build scripts in
  ``tests/cases/faults``). The faults check passes where it was not applicable before. The self-test modes and
  targets that the faults replace are gone (``make late-samples-self-test``, the chain list's judging of two faulty
  copies and the scripts' ``--self-test`` options).
* Each check that runs only in ``make handoff`` (the view check, the pin plan, the spare list, the notes' figures, the
  models and the compare with release 1.2) runs again there on a planted copy, which must fail.
* The tests of the hand-off scripts and their CI steps (``make notes-tests``, ``view-tests`` and
  ``scan-chain-tests``) are gone, since tests of build scripts are out of the project's scope.
* The router's own options (the clock tree's skew bound and its bar on gate copies, and the extraction handed
  straight to the timer) stand in the tool folder as two layout hooks. The clock stage keeps the 50 ps skew target
  as a setting.
* The extra M7 VDD strap over the output FIFO is placed at an offset derived from the FIFO macros and the strap
  pattern (193.672 um, as before).
* The hold-buffer share leaves out the spare cells: 2.25% of 7,952.9 um\ :sup:`2`, against 2.21% of 8,100.9 um\
  :sup:`2` with them.
* The func constraints say that clk_fh and clk_smp share no path, and ``make timing-report``, now one of the own
  checks, fails if the timer finds one.
* The README names each sign-off check that is not applicable with its reason, and antennas as a weakness. The
  integration notes ask your top's antenna check to cover the block's routing.

For integrators
---------------

Every view is identical to release 1.6's below its header, so nothing changes for your top. The kit has no antenna
rules, so your top's antenna check must cover the block's routing (the integration notes, Antennas).

Sign-off
--------

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 30 checks passed, 4 not applicable and
nothing open. The faults check passed all 13 planted faults in 150 s, the record check found all 16 figures equal to
release 1.2's, all thirteen own checks passed, and the whole run took 2,305 s. ``make handoff`` on the same build
(442 s) wrote 21 views, each of its checks failed its planted copy, and every view equals release 1.6's below its
header (compared after the run, as its record says).

Release 1.6
===========

Release 1.6 is commit 39752ac, signed off in the run "Release 1.6 sign-off". It closes seven faults that a reading
of the test hand-off of release 1.5 found (design review, K1 to K7). The RTL and the layout of release 1.2 are kept.
The hand-off gains a chain list and the register files' models, the timing views change, and so do the documents.

Changes
-------

* ``make handoff`` writes the scan chain list (``blowhole_duc_scan_chains.txt``) by tracing each chain on the final
  layout from scan_out back to scan_in. It gives each chain's ports, length, lockup positions and scan_out polarity,
  and each element's position, instance, tree and polarity. The scan shift check reads the handed-off list and
  predicts every scan_out and every element from it at each of the last 48 shifts. ``make handoff`` judges the
  last simulation against the list and against two faulty copies (two flops swapped, a chain's polarity flipped),
  which must fail, and ``make scan-chain-tests`` in CI runs the same judging on a small own list.
* The two register-file simulation models of ``rtl/models/`` are handed off, and ``make handoff`` fails if either
  differs from the one that the gate simulations read.
* The timing views are held to the block at three drives and loads: the block's own, BUFx2_ASAP7_75t_R with 20 fF
  and BUFx12f_ASAP7_75t_R with 1 fF. The check tables' dependence on the slew at the port is derated like the
  clock-to-output arcs, and each port's arcs are moved by the worst difference over the three. The comparison at
  the two other drives and loads now fails where a view is more than 1 ps optimistic. Release 1.5's shift views
  were up to 2.2 ps optimistic there (``scan_in[5]`` setup at SS with BUFx2_ASAP7_75t_R and 20 fF).
* ``make handoff`` checks the integration notes' reset-to-output delays against the func view checks at SS and FF.
* The reset pins must stay high while test_mode is 1 and change only with scan_clk stopped. The specification,
  the interface specification and the integration notes state this, and the shift constraints give it as the
  reason of the hold exception at the reset pins. The integration notes no longer say that the reset pins are timed
  on scan_clk through the shift views.
* The integration notes gained a section Scan test (chains, pin states of shift and capture, what ATPG must know),
  and their Spare cells section says what a fix with a spare flop must do for scan.
* The README is short, and the release history is in these notes.

For integrators
---------------

The GDS, netlist, LEF, SPEF, SDC, pin plan, spare list and clock report are identical to release 1.2's, so your
floorplan and routing need no change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.5
   * - Liberty, func and shift
     - the arcs moved by the worst difference over three drives and loads. The shift views are pessimistic by up
       to 1.9 ps at the ``scan_in`` ports at the block's own drive and loads, and every view is within 1 ps of the
       block at each of the three. Time again with the new views.
   * - Chain list
     - new. Write your test patterns from it (the integration notes, Scan test).
   * - Register file models
     - new, fakeregfile_128x64.sv and fakeregfile_64x64.sv. Elaborate the netlist with these, not with the kit's
       model, whose ports differ.
   * - Others
     - unchanged

Your tester program and your top's test logic must hold the four reset pins high while test_mode is 1.

Sign-off
--------

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 29 checks passed, 5 not applicable and
nothing open. The record check found all 16 figures equal to release 1.2's, all twelve own checks passed (the scan
shift check on the handed-off chain list, ``make layout-unchanged`` and ``make late-samples`` with 208 of 208
runs), and the whole run took 2,391 s. ``make handoff`` on the same build (446 s) wrote 21 views. Every timing view
passed the view check at three drives and loads at SS, TT and FF in both modes, the chain list passed its judging
and both faulty copies failed, and the other views were identical to release 1.2's.

Release 1.5
===========

Release 1.5 is commit 7b63d9b, signed off in the run "Release 1.5 sign-off". It closes five faults that a reading of
the hand-off views of release 1.4 found (design review, J1 to J5). The RTL and the layout of release 1.2 are kept.
The timing views, the reset bounds and the documents change.

Changes
-------

* ``make handoff`` checks each timing view against the block. It times the view alone in a wrapper, under the
  block's clocks, port budgets (counted from the mean clock arrival inside the block) and uncertainty, and compares
  every port's setup and hold slack with the block's own, from the routed netlist with that corner's SPEF and 5%
  OCV. It prints the worst difference of each port group and fails where the view is more than 1 ps optimistic.
  The views of release 1.4 failed at all 874 func checks at every corner, by up to 28.2 ps at a data port and
  199.7 ps at a reset pin, at SS (run record "Hand-off views checked against the block").
* Each view is written from the model writer's output with its clock-to-output arcs scaled by the block's derates,
  and every port's arcs are then moved by the amount that its slack differed from the block's. The view thus
  carries the block's OCV and the reference of its budgets, and every view passes. At two other drives and loads,
  which ``make handoff`` also prints, the func views stay within 1 ps of the block and the shift views within
  2.2 ps. The check also fails a fast view planted with a hold arc 10 ps low, and ``make view-tests`` in CI runs its
  scripts on small own inputs, each failing case seen to fail.
* Timing views of shift mode at SS, TT and FF (``blowhole_duc_shift_*.lib``), with arcs at scan_clk, scan_en and the
  scan pins, pass the same check.
* The reset bounds end at the reset pins, one clk_core period each, and are exact for each pin's worst path through
  the views at every corner. The check plants a top path 1 ps over the block's own limit into each reset pin, which
  must fail. Paths through a reset pin to an output stay timed.
* The fall of a reset pin reaches ``fh_tready``, ``ifft_tx_valid``, ``ifft_rx_ready``, ``dac_valid`` and
  ``cfg_ack`` through gates alone, asynchronously to the port's clock. The specification, the interface
  specification and the integration notes state it with its delay through the views at SS and FF and what a
  neighbour must do, and the func views carry it as arcs from the reset pin to the output.
* The integration notes' insertion delays and port hold slacks come from the handed-off clock report.
  ``scripts/handoff_notes.py`` writes them, ``make handoff`` fails when they differ, and ``make notes-tests`` in CI
  shows the check fail on changed copies. Earlier notes gave an older layout's figures (clk_core at SS 211 ps mean,
  225 ps greatest, against 204.8 and 215.9 ps).
* The hand-off compare names the views that this release changes (the func Liberty views and the reset bounds) or
  adds (the shift Liberty views), with the reason, and requires every other view to equal release 1.2's.

For integrators
---------------

The GDS, netlist, LEF, SPEF, SDC, pin plan, spare list and clock report are identical to release 1.2's, so your
floorplan and routing need no change. Replace the timing views and the reset bounds, and time again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.4
   * - Liberty, func
     - the block's own port timing taken into the arcs (the integration notes, Timing views), which makes the views
       pessimistic against release 1.4's by up to 28 ps at the ports and by the capturing tree's insertion delay at
       the reset pins, and arcs from each reset pin to the outputs that it drops
   * - Liberty, shift
     - new, at SS, TT and FF
   * - Reset bounds
     - bound the paths that end at a reset pin, each to one clk_core period, in place of bounds through the reset
       pins into each clock. ``duc_clock`` is no longer read. The hold of paths through a reset pin to an output is
       no longer dropped.
   * - Others
     - unchanged

The design is unchanged, but the notes now state that the five outputs that a reset pin drops fall asynchronously
to the port's clock, so they can fall inside the setup and hold window of your receiving register. At each
neighbour, take one of the measures that the integration notes, Outputs at a reset, give. The views carry the
block's OCV, so do not derate the block's instance again.

Sign-off
--------

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 29 checks passed, 5 not applicable and
nothing open. The frozen check is not applicable, because the release makes no fix or ECO, and ``make
layout-unchanged`` shows the final DEF equal to release 1.2's byte for byte. The record check found all 16 figures
equal to release 1.2's, all twelve own checks passed, and the whole run took 2,038 s. ``make handoff`` on the same
build (392 s) wrote 18 views. Every timing view passed the view check at SS, TT and FF in both modes, the planted
faults failed, and the other views were identical to release 1.2's.

The first release run, on commit 4bb8618, also gave SIGNOFF PASS with every view passing the check (run "First
release run of release 1.5"). A probe then found its views up to 7.1 ps optimistic at other drives and loads,
because their OCV was a constant at the block's own drive and loads. Commit e5795b0 derates the clock-to-output
arcs, and the probe is now part of the hand-off.

Release 1.4
===========

Release 1.4 is commit 2701649, signed off in the run "Release 1.4 sign-off". It closes the finding that the
reference model ignored an NCO_PHASE change on an enabled carrier (design review, H1). The RTL was right. Release
1.4 changes no RTL and keeps the layout of releases 1.2 and 1.3.

Changes
-------

* The interface specification, Settings, states when a core setting changed with traffic takes effect, how a burst
  of writes splits into transfers, and how to have up to three registers applied together.
* The reference model applies each setting to a live carrier at exactly that transfer or sample. A unit test holds
  the reported case, which fails on the release 1.3 model and passes now. ``make model-tests`` runs the model's
  unit tests, and CI runs them first.
* test=settings changes NCO_PHASE, NCO_FREQ, RENORM_REF and all three in one burst, on carrier 0, carrier 1 and
  both, with traffic on both carriers, in 24 segments. The words must match the model bit for bit at one apply edge
  for each settings transfer, inside the window that the acknowledges of the writes give. Sign-off allows the bench
  twelve runs, so the run test=carrier performs these segments after its own tests, in the sign-off bench, in CI
  and in ``make late-samples``, and ``+test=settings`` runs them alone (run record "Settings changed with
  traffic").
* A return or fronthaul vector set that is missing or empty stops the bench with an error. Before, a run could pass
  with nothing to compare.

For integrators
---------------

The hand-off views of release 1.4 are release 1.2's, so your top needs no change of floorplan, routing or timing,
and you can keep the views of release 1.2 or 1.3. Your software can rely on the timing of a core setting changed
while traffic runs, which the interface specification, Settings, now states:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.4
   * - Apply edge E of a write to an idle core domain
     - the 13th or 14th clk_core edge after the edge at which ``cfg_ack`` rises, or the 15th if the first sample
       is metastable
   * - First transfer with a new RENORM_REF
     - the first accepted at E or later
   * - First sample with a new NCO_FREQ or NCO_PHASE
     - the first whose NCO edge (A + 9 for z\ :sub:`first`, A + 10 for z\ :sub:`second`) comes after E
   * - Writes applied together
     - those that one transfer carries. Write any core register first, for example CONTROL with the value that it
       holds, and up to three more right after it at the port's fastest rate.

A new frequency first moves the angle of the sample after the first one that uses it, and no change resets the
phase accumulator. A carrier that must start at a known phase is disabled and enabled again.

Sign-off
--------

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 29 checks passed, 5 not applicable and
nothing open. The frozen check is not applicable, as in release 1.3, because no fix or ECO is made. The record
check found all 16 figures equal to release 1.2's, all twelve own checks passed (``make layout-unchanged``, and
``make late-samples`` with 208 of 208 runs, the settings segments included), and the whole run took 1,806 s.
``make handoff`` on the same build found all fifteen views identical to release 1.2's below their headers, the GDS
record by record without its time stamps, and so to release 1.3's.

The first release run, on commit 17d3335, failed sign-off's design check because test=settings was a thirteenth
bench run (design review, H2), and was stopped there (run "First release run of release 1.4"). The segments have
run inside test=carrier since.

Release 1.3
===========

Release 1.3 is commit d84414c, signed off in the run "Release 1.3 sign-off". It closes the finding that every
simulation took each synchronizer in exactly two edges (design review, M1 to M6). It changes no RTL and keeps the
layout of release 1.2.

Changes
-------

* Simulation models of ``duc_sync`` and ``duc_reset_sync`` in ``tb/models/`` take a bit that changed within 800 ps
  of a sampling edge at that edge or the next, at random from the seed, as a metastable first sample can in silicon.
  They replace the RTL's wrappers through the file list of the project's own runs. ``rtl/`` and the sign-off
  bench's runs are unchanged.
* ``make late-samples`` runs every bench test and a random start state with the models over seeds 1 to 16 (seeds
  1 and 2 in CI), and fails on any bench failure or a run without a late sample. ``make late-samples-self-test``
  shows that it catches pointers that cross in binary, which the plain runs pass.
* The documents state every bound that a late sample moves in both forms, as "the third edge, or the fourth if the
  first sample is metastable", and the specification's new section Crossing verification describes the models and
  what they cannot show. The margins hold with the extra edge. After an fh reset, four entries already read can
  reach the IFFT engine, not three.
* The bench allows the extra edge only where a model took a late sample, and its port guards fail a port still open
  at the third edge after a far reset. test=registers reads the counters against the 120 ns snapshot age of the
  interface specification, and two bench faults that the runs showed are mended (run record "Late synchronizer
  samples").
* ``make base`` rebuilds release 1.2's layout alone, and ``make handoff`` compares every view with release 1.2's.

For integrators
---------------

The hand-off views of release 1.3 are release 1.2's, so your top needs no change of floorplan, routing or timing,
and you can keep release 1.2's views. The bounds that a late synchronizer sample moves are stated in both forms
(the specification, Crossing verification):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bound
     - Release 1.3
   * - A data port on the reset of the domain behind it or of clk_cfg
     - takes no transfer from the third edge of its clock after the pin falls, or from the fourth if the first
       sample is metastable
   * - First register request after rst_cfg_n rises
     - taken at the third clk_cfg edge, or the fourth
   * - Entries that still reach the IFFT engine after rst_fh_n falls
     - three, or four if the first sample of the notice is metastable
   * - DAC stream start after an acceptance at the return port
     - within 26 core and 6 clk_smp cycles, or 7 clk_smp cycles with a late pointer sample

The 80 ns minimum reset length, the opening of the ports within 100 ns and the 120 ns age of a status read are
unchanged, because each already covers the late case.

Sign-off
--------

Sign-off's frozen check compares a fix or an ECO with its start, and release 1.3 makes neither. Its first
configuration nevertheless gave the check a table with release 1.2 rebuilt from its commit as the start, which
equals the final DEF byte for byte, so the check stopped with "frozen.start is the final layout itself". That was a
fault of the configuration, not of the command, and the table is gone, so the check is not applicable (design
review, G1). ``make layout-unchanged``, an own check, shows that the final DEF equals release 1.2's byte for byte.

``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars, with 29 checks passed, 5 not applicable and
nothing open. The record check found all 16 figures equal to release 1.2's, all twelve own checks passed (``make
layout-unchanged``, and ``make late-samples`` with 208 of 208 runs), and the whole run took 1,808 s. ``make
handoff`` on the same build found all fifteen views identical to release 1.2's below their headers, the GDS record
by record without its time stamps.

The first release run, on commit 61acf70 with the frozen table, gave SIGNOFF FAIL under the release bars with only
the frozen check failed, and otherwise the same results (run record "Release 1.3", with its correction).

Release 1.2
===========

Release 1.2 is commit 35c3af0, signed off in the run "Release 1.2". It closes two findings of the design review
(E1 and E2) and changes no function. Its layout is new, with decap and spare cells, in the outline and pin plan of
release 1.1.

Changes
-------

* The bench cases and the three fixes of release 1.1 are folded into ``rtl/`` and ``tb/``, and the build applies no
  patch. Synthesis of the folded RTL gives a netlist byte-identical to release 1.1's, and ``make equivalence-base``
  proves release 1.1's netlist equivalent to ``rtl/``. Every bench run passes.
* The layout is made again from synthesis in the outline, macro places, pin plan and power grid of release 1.1. It
  carries 71 clusters of spare gates and flops on a grid, every register within 25 um of one, with the flops on
  their domains' clock trees, and 18,991 decap cells placed by a plan after the clock trees (the specification,
  Decoupling capacitance and Spare cells). The hand-off lists every spare (``blowhole_duc_spares.csv``) for a
  later metal-only fix. A fix that uses a spare flop must also keep the scan plan (the integration notes, Spare
  cells).
* The new placement stitched every scan chain again, so the order of the flops on each chain differs from release
  1.1.
* The bench's check after a core reset no longer assumes an ingress latency.
* Global routing derates M6 less, which brought the overflow from 9 gcell edges to 0.

For integrators
---------------

No port, register or behaviour at the ports changes. The LEF and the pin plan as built are identical to release
1.1's line for line below their headers, which ``make handoff`` checks, so your top needs no change of floorplan or
routing. The scan chains change, however. Every chain was reordered, so test patterns written for release 1.0 or
1.1 do not apply to release 1.2 and later. Write them again for the chains of release 1.2, which later releases keep
with its layout (the chain list of the release 1.6 hand-off).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.1
   * - GDS, netlist
     - a new placement and routing of the same logic, with 71 spare clusters (1,349 cells named ``spare_*``) and
       decap cells (``decap_*``). The netlist lists the spares and leaves out decap and fill.
   * - Scan chains (netlist)
     - every chain stitched again, in a new order
   * - Liberty, SPEF
     - written again from the new layout
   * - SDC
     - the same constraints, resolved on the new layout
   * - Clock report
     - insertion delays within 11 ps of release 1.1, most of them earlier (clk_core at SS 215.9 ps at most,
       against 225.0), and port hold at FF within 11.1 ps, the least 15.4 ps (scan_in[5] in shift)
   * - Spare list
     - new, described in the integration notes, Spare cells
   * - LEF, pin plan, reset bounds
     - unchanged

Note that the spare flops are sinks of the clock trees (42 on clk_core, 21 on clk_fh, 6 on clk_cfg and 2 on
clk_smp), so the clock report counts 71 more clock pins than release 1.1.

Sign-off
--------

The figures of the README, Targets and results, were recorded by the layout run on commit 7c4b000. ``make signoff
RECORD=1`` on a fresh clone with an empty build folder gave SIGNOFF PASS (29 checks passed, 5 not applicable), and
all ten own checks passed (run "Release 1.2 layout", whose record compares every figure with release 1.1's). Sign-off's
frozen check kept the ports, pin shapes, pin order and outline against release 1.1's layout, rebuilt from its
commit.

For the release, ``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars (30 checks passed, 4 not
applicable, nothing open, all 16 record items equal), all ten own checks passed, and the whole run took 2,177 s.
Its layout is identical to the layout run's, and ``make handoff`` on the same build wrote the fifteen views listed
in the run record "Release 1.2".

To build release 1.2 again, run ``make layout`` in a worktree of commit 35c3af0. Its layout needs no earlier
release, whereas its ``make signoff`` and ``make handoff`` rebuild release 1.1 and 1.0 first.

Release 1.1
===========

Release 1.1 is commit 6e7ccfc, signed off in the run "Release 1.1". It mends three faults of release 1.0 that a
reading of its RTL against the interface specification found (design review, F1 to F3).

Changes
-------

* A counter or flag read during the reset of its own domain returned 0. It now returns the last value from before
  the reset.
* A packet cut inside its common header or a section header without an error beat counted in PACKET_DROPPED. It
  now counts in nothing.
* A PRB that waited in the ingress for room when rst_core_n fell was lost. It is now held and sent first after the
  reset.

Each fault was first written as a bench case from the documents and seen to fail on the released RTL. In release
1.1 the cases and the fixes were patches applied to a copy of the RTL and bench, and release 1.2 folded them into
``rtl/`` and ``tb/``. The layout is the routed database of release 1.0 with a functional ECO that adds seven cells
on free sites and routes 20 nets again, followed by the timing ECO stage and finishing as in release 1.0.

For integrators
---------------

Every cell of release 1.0 keeps its place and size. The outline, the pins and their order are those of release
1.0, and the LEF and the pin plan as built are identical to release 1.0's line for line, so a top placed against
release 1.0 needs no change of floorplan or routing. The three behaviours above change at the ports, and the
interface specification describes all three. No register or port was added.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.0
   * - GDS, netlist
     - the seven cells ``eco_f1_*``, ``eco_f2_count_idle`` and ``eco_f3_room``, their wires, and 64 input pins of
       released cells on the new cells' nets
   * - Liberty, SPEF
     - written again from the patched layout, to replace the release 1.0 views
   * - SDC
     - the same constraints. The reference pins of the port budgets are chosen again on the final layout, so some
       lines name another register of the same tree.
   * - Clock report
     - insertion delay within 0.1 ps of release 1.0, and port hold at FF within 1.4 ps
   * - LEF, pin plan, reset bounds
     - unchanged

Sign-off
--------

Sign-off's frozen check found no released cell moved, removed or resized, and the pins, their order, the outline
and the clock trees unchanged. ``make signoff RELEASE=1`` gave SIGNOFF PASS under the release bars (30 checks
passed, 4 not applicable, nothing open), all twelve own checks passed, and the whole run took 1,866 s. Its layout
is identical to the ECO run's (run "Release 1.1 functional ECO"), and ``make handoff`` on the same build wrote the
fourteen views listed in the run record "Release 1.1".

To build release 1.1 again, check its commit out in a worktree, which keeps the repository's history, and run make
there (``git worktree add ../release-1.1 6e7ccfc`` and ``make -C ../release-1.1 layout``). Its layout rebuilds
release 1.0 from commit 752790c in turn, from the shared history, so a ``git archive`` copy or a shallow clone does
not serve.

Release 1.0
===========

Release 1.0 is commit 752790c, signed off in the run "Release 1.0". ``make signoff RELEASE=1`` gave SIGNOFF PASS
under the release bars (29 checks passed, 5 not applicable, nothing open), all ten own checks passed, and the whole
run took 1,733 s. Its layout is identical to the closure run's (run "Closure with the ECO stage"), and ``make
handoff`` on the same build wrote the fourteen views listed in the run record "Release 1.0". To build it again, run
``make layout`` in a worktree or an archive of commit 752790c.
