Release 1.7 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit 1e54192 with
an empty build folder and the locked limits beside it, four threads, then
``make handoff HANDOFF_RUN="release 1.7"`` on the same build. The sign-off
command ran with its release bars, under which nothing may stand open, and
``signoff/pending`` was empty. The whole ``make signoff`` took 2,305 s and
the hand-off 442 s.

Release 1.7 changes no RTL. The layout scripts change in form only: the
router's own options move into two hooks of the tool folder, the output-FIFO
strap takes a derived offset, and the func constraints gain one comment
(design review, L2, L4 and L6). The final DEF stays byte for byte release
1.2's. The configuration gains thirteen planted faults, one for each own
check, and the tests of the hand-off scripts are gone (design review, L1).
The configuration has no frozen table, since no fix or ECO is made (design
review, G1).

Verdict
-------

::

  PASS  design       14 of 14 items passed, 63 s
  PASS  mutants      2 of 2 items passed, 1599 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       13 of 13 items passed, 150 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff: command exited with 0 in 1758 s
  signoff-scripts: 13 passed, 0 failed

Release 1.7 is signed off under the release bars. The faults check passed
where earlier runs reported it not applicable, so 30 checks passed against
29. The record check found all 16 figures equal to ``runs/signoff.csv`` (the
run "Release 1.2 layout" on 7c4b000)::

  figures: bench_core_cycles_per_sample=1 synth_cells=41013 die_area_um2=20389 core_area_um2=19318
    cell_area_um2=8100.9 wire_length_um=2.474e+05 power_mw=90.85 period_ns=0.94118
    setup_slack_ns=0.038142 hold_slack_ns=0.013015 timed_endpoints=56645 exceptions=26
    excepted_endpoints=822 max_delays_ns=15.536

The other checks passed with the notes of release 1.6: the DRC deck ran on 44
of the 220 windows, the register files are black boxes in LVS and DRC, and
no antenna was checked because the kit has no antenna rules.

Faults
------

The faults check planted each fault in a copy of the project and its build,
ran the own check's command on a clean copy, where it passed, and on the
planted one, where it failed with the named text. The thirteen took 150 s
together on four threads, inside the command's 1,758 s.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Own check
     - Planted fault
     - Failing text
   * - scan shift
     - chain 3 positions 100 and 101 swapped in the handed-off chain list
     - ``failing: chain 3`` (11,294 of 11,296 cells in place)
   * - late samples
     - the output FIFO's pointers crossed in binary (RTL patch), seeds 1 and 2
     - ``failed: test=workload seed=1`` (7 of 26 runs passed)
   * - unknowns after reset
     - the DAC transport's ``loaded`` flag without its reset (RTL patch, synthesized again)
     - ``dac_valid`` unknown in the RTL, ``ifft_rx_ready`` and ``dac_valid`` in the netlist
   * - return latency
     - the combiner's word valid one cycle late (RTL patch)
     - ``carrier 0 impulse not in its own word`` (23 cycles)
   * - clock skew and insertion delay
     - a clk_core leaf buffer of 57 flops changed from BUFx12f to BUFx2 in the final DEF
     - ``clock_skew: clk_core skew`` (94.9 ps over 80 ps at SS)
   * - hold-buffer share
     - an HB4xp67 hold buffer before D of each of the 7,810 carrier flops, as an over-repair would leave
     - ``hold_buffer_share: FAIL`` (11.16%)
   * - shift hold by pin
     - the three hold buffers before one SI pin changed to BUFx2 SLVT
     - ``shift_hold_split: SI hold slack`` (-15.8 ps)
   * - layout unchanged
     - one flop moved by one site, with its filler
     - ``layout-unchanged: FAIL final DEF differs``
   * - power sources
     - the output FIFO's VDD strap pin moved 1.08 um west
     - ``differs from signoff/blowhole_duc.power.toml``
   * - pin order
     - the pins of ``fh_tdata[3]`` and ``fh_tdata[4]`` swapped
     - ``FAIL north pin order west to east``
   * - outline and utilization
     - the outline setting grown to 201.96 x 100.98 um after the floorplan was made
     - ``FAIL core at the fixed outline``
   * - SLVT share
     - the 22,003 RVT logic cells of both carriers changed to SLVT in the final netlist
     - ``slvt_share: FAIL SLVT`` (48.1%)
   * - timing report
     - the D input of ``u_dac_tx.loaded`` (clk_smp) moved onto the output of ``u_ingress.head_valid`` (clk_fh)
     - ``paths join clk_fh and clk_smp, which no constraint bounds`` (6 paths)

The figures in parentheses are read from the planted commands' logs that the
faults check of this run keeps. Its own report gives only the named text.

Own checks
----------

All thirteen passed on the sign-off build, the timing report among them::

  scan_shift: PASS 8 of 8 chains (11293 flops) shift end to end as listed, 11296 of 11296 cells in their listed position and polarity, 3 of 3 lockups hold
  hold_buffer_share: total 2.25% of standard-cell area (limit under 8.0%)
  late_samples: PASS 208 of 208 runs passed with late samples, seeds 1-16
  layout-unchanged: PASS final DEF identical to release 1.2's (35c3af0), 1152514 lines, sha256 b68b6627ee00571a
  timing_report: clk_fh to clk_smp 0 setup and 0 hold, clk_smp to clk_fh 0 setup and 0 hold paths in func_slow, func_typical, func_fast
  timing_report: PASS, no path between clk_fh and clk_smp in either direction

The hold-buffer share now leaves the 1,349 spare cells (148.0 um\ :sup:`2`)
out of the standard-cell area, found by the query that writes the spare list:

.. list-table::
   :header-rows: 1

   * - Share of cell area
     - Area (um\ :sup:`2`)
     - Total
     - Crossing
     - Macro
     - Port
     - Scan
     - Other
   * - With the spares (release 1.6)
     - 8,100.9
     - 2.21%
     - 0.28%
     - 0.67%
     - 0.54%
     - 0.59%
     - 0.13%
   * - Without them (this run)
     - 7,952.9
     - 2.25%
     - 0.28%
     - 0.68%
     - 0.55%
     - 0.60%
     - 0.14%

The 2,734 hold buffers are the same. The floorplan log gives the derived
strap offset, ``floorplan: output FIFO VDD strap at offset 193.672``.

Hand-off
--------

``make handoff`` wrote 21 views and the manifest. Every timing view passed the
view check at its own drive and loads and at the two others, in both modes at
SS, TT and FF (874 func and 908 shift checks each), and the chain list passed
the scan shift check. Each check that runs only in the hand-off failed its
planted copy, as it must::

  handoff: failed as it must, 2 ports differ in edge, order or layer from pins_swapped.csv
  handoff: failed as it must, spare_core_00_and2_0 is FIXED off the sites of the rows (16.741 25.110 MX)
  handoff: failed as it must, FF func, planted: the view is more than 1 ps optimistic at 3 of 874 checks, by up to 9.9 ps
  handoff: failed as it must, FF func, planted: a path 1 ps over the block's limit into rst_core_n meets timing through the view and the reset bounds, with 0.8 ps
  handoff: failed as it must, blowhole_duc_func.sdc differs from release 1.2 from line 12
  handoff: failed as it must, blowhole_duc.gds byte 69941925 (XY in structure blowhole_duc) differs from release 1.2, 69941938 against 69941938 bytes
  handoff: failed as it must, func clk_cfg cfg at SS: notes 135.3 (125.5 to 136.9), report 135.2 (125.5 to 136.9)
  handoff: failed as it must, fh_tready at SS: notes 368.4 to 443.9, view check 368.3 to 443.9
  handoff: failed as it must, fakeregfile_64x64.sv line 20 differs from rtl/models/fakeregfile_64x64.sv line 18

The same line as for ``rst_core_n`` stands for the other three reset pins
(0.8 to 0.9 ps). The path planted 1 ps over the block's limit into each reset
pin failed at each corner and mode (24 paths, by 1.1 to 2.0 ps), as in
release 1.6.
The compare with release 1.2 gave the same lines as in release 1.6: every
view identical except the func Liberty views and the reset bounds, which
differ as intended, and the shift Liberty views, the chain list and the two
models, which are new.

Every view also equals release 1.6's below its header. This was run by hand
after the hand-off, with the project's compare against the views of the run
"Release 1.6 sign-off"::

  handoff: blowhole_duc.gds identical to release 1.6, 7091464 records apart from time stamps
  handoff: blowhole_duc_ss.lib identical to release 1.6, 31130 lines below the header
  handoff: blowhole_duc_shift_ff.lib identical to release 1.6, 31047 lines below the header
  handoff: blowhole_duc_scan_chains.txt identical to release 1.6, 11310 lines below the header

and likewise for the other 17 views.

The release commit's integration notes name the run "Release 1.6 sign-off"
for their clock and reset figures, which this run reproduces exactly. The
commit that records this run names "Release 1.7 sign-off" there, and the
notes' check passes on it against this run's clock report and view checks.

Where each check is seen to fail
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Seen to fail in
   * - the thirteen own checks of ``make signoff`` (table above)
     - the sign-off's faults check, on every run of ``make signoff``
   * - the chain list in the hand-off (the scan shift check run again)
     - the faults check (``scan_list_swapped_flops``)
   * - the view check and the reset bounds
     - ``make handoff``: the fast func view with a hold arc 10 ps low and reset bounds 2 ps loose, and a path 1 ps
       over the block's limit into each reset pin in every view
   * - the pin plan check
     - ``make handoff``: the plan with two pins swapped
   * - the spare list's check
     - ``make handoff``: the layout with one spare cell one unit off its site
   * - the notes' check
     - ``make handoff``: the notes with an insertion delay and a reset-to-output figure 0.1 ps high
   * - the models' check
     - ``make handoff``: a model with its write mask dropped
   * - the compare with release 1.2
     - ``make handoff``: the func constraints with another clk_core period, and the GDS with one record changed

Not checked
-----------

No antenna was checked, because the kit has no antenna rules. Each own check
is seen to fail on one fault of one kind. The plain bench's miss of
output-FIFO pointers crossed in binary, which the removed self-test showed,
is not run again, since the fault shows only that the late samples catch
them. The hand-off's checks of counts inside its sessions (nets, pins, arcs,
the manifest's headers) have no planted case. The views are held at three
drives and loads only, and no top-level run has read the views, the chain
list or the models.
