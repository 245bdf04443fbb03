Release 1.1 functional ECO
==========================

Run: ``make signoff RECORD=1`` on a fresh clone of commit 1b841c3 with an
empty build folder, four threads (eight for the patch, routing and the timing
ECO), then ``make timing-report`` and ``make netlist-difference`` on the same
build. ``make base`` rebuilt release 1.0 from commit 752790c with that
commit's own make files, and its final DEF is identical to the release 1.0
DEF apart from the date line.

Verdict::

  SIGNOFF PASS blowhole_duc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: command exited with 0 in 1300 s
  signoff-scripts: 12 passed, 0 failed

The whole ``make signoff`` took 1,875 s, the rebuild of release 1.0 included.

The three faults
----------------

A reading of the released RTL against the interface specification and the
specification found three faults (design review, F1 to F3). Each was written
as a testbench case from the documents' text (``eco/01-bench-cases.patch``)
and run on the released RTL before its fix. ``make released-cases`` repeats
this in every sign-off run and passes only while all three fail there::

  FAIL test=counter_reset  ERROR 1738.4 ns: PRB_WRITTEN read 0x0 while rst_fh_n was low,
                           expected 0x24 from the last snapshot before the reset
  FAIL test=header_cut     ERROR 1168.4 ns: PACKET_DROPPED read 1 after an 8-byte packet cut
                           inside its common header, expected 0
  FAIL test=held_prb       ERROR 4640.2 ns: IFFT carrier 0 after rst_core_n starts with prb 30,
                           expected prb 29 (entry 131): only entries 0 to 130 can have been in
                           the entry buffer or after it
  released-cases: PASS, 3 of 3 cases fail on the released RTL

counter_reset also failed for ENTRY_SENT under rst_core_n and for
UNDERFLOW_COUNT and STATUS under rst_smp_n, and header_cut for the 10-byte
packet, the lone tlast beat with tkeep 0x00, the 11-byte and the 1-byte
packet. The fourth new case, test=power_up (carrier 0 enabled with traffic
right after power-up), passed on the released RTL. The fixes are
``eco/02-status-kept-in-far-reset.patch``, ``eco/03-header-cut-counts-nothing.patch``
and ``eco/04-prb-held-in-core-reset.patch``. With them all twelve bench runs
pass, in the simulator of tools/ as well as in the sign-off bench.

The patch
---------

``make netlist-difference`` compares the released synthesis with that of the
patched RTL by the function of every register and macro input over 16,384
random states. Synthesis restructured more of the ingress than the RTL change
needs, but the function changed at 561 register inputs only::

  netlist_difference: 40990 cells before, 41023 after
  netlist_difference: 561 endpoints in 13 registers differ, 0 endpoints in one netlist only

.. list-table::
   :header-rows: 1

   * - Fault
     - Registers whose function changes
     - Signal changed in the released netlist
     - New cells
   * - F1
     - the snapshots of the three status receivers (64 fh, 17 core and 18 smp bits)
     - each receiver's keep select, which now also holds while the cfg side is out of reset and the far
       reset notice is up. Eight fh bits take the select as two factors, and those 16 pins move to the new
       select.
     - eco_f1_smp_select (OA21x2), eco_f1_core_far (NOR2x1), eco_f1_core_keep (OR2x2), eco_f1_fh_far (NOR2x1),
       eco_f1_fh_keep (OR2x2)
   * - F2
     - PACKET_DROPPED (9 bits)
     - the idle term of the increment, which now also holds for an end without an error beat and before the
       next item is complete
     - eco_f2_count_idle (AO21x1)
   * - F3
     - the ingress window, head, PRB index and count, timestamps, PRB_WRITTEN and window fill (462 bits)
     - the room of the packet's carrier, ANDed with the negated core reset notice, so the PRB is blocked as
       when the buffer is full
     - eco_f3_room (AND2x2)

The difference names the signals that the changed bits of each register
share, nearest first. The edit points were chosen from those lists and
checked by comparing the patched netlist with the new synthesis. A first F3
edit on the write enable alone mended the writes and counters but left 398
bits of the parser's window unmended, since the parser's take decision reads
the room signal and not the write enable. Moving the edit to the room signal
mended all 462.

``flow/blowhole_duc/patch.tcl`` reads the released routed database, finds
each released cell by name and checks its function, adds the cells, moves 48
loads and rewires 16 pins, and places the new cells at the mean of their
pins' cells, legalized on free sites with every released cell locked. No
new cell moved more than 1.3 um in legalization. The router then took the 20
touched nets again, with one violation after the first pass and none after
the second. The timing ECO stage found nothing to repair::

  patch: removed 0 cells
  patch: routed 20 nets again
  patch: PASS, 7 cells added
  eco: pass 0, 0 hold endpoints under margin (none), worst setup 34.8 ps
  eco: PASS after 0 of 3 passes

The frozen check against the rebuilt release database found 7 cells added,
0 removed, 0 resized, 0 moved and 20 nets rerouted, with placement, pins, pin
order, outline and clock trees unchanged. The configuration holds no move,
removal or resize of a released cell as its own goals, and they passed. Equivalence with the synthesis of the patched
RTL passed (equiv, 6 of 6), and so did the RTL check. ``make patch-function``
compared 12,999 register and macro inputs of the final netlist with that
synthesis and found none different. It was seen to fail on the release 1.0
netlist, with 561 inputs different. No flip-flop was added, so the eight scan
chains are those of release 1.0, and scan-shift passed.

Before and after
----------------

Release 1.0 figures are those of its release run, which equal the closure
run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func SS, clk_core / clk_fh / clk_smp / clk_cfg (flow's extraction)
     - +34.8 / +709.0 / +619.6 / +4,007.2 ps
     - +34.8 / +709.0 / +619.6 / +4,006.7 ps
   * - Setup, sign-off, func SS
     - +41.3 ps
     - +41.3 ps
   * - Hold at FF, func clk_core / clk_fh / clk_smp / clk_cfg
     - +10.6 / +15.0 / +18.7 / +16.3 ps
     - the same
   * - Hold at FF, shift (scan_clk), and sign-off's worst
     - +10.6 ps, +10.3 ps
     - +10.6 ps, +10.3 ps
   * - Shift hold at FF by pin: D / SI / SE
     - +13.6 / +10.6 / +27.6 ps
     - the same
   * - Hold buffers: crossing / macro / port / scan / other, total
     - 0.26 / 0.78 / 0.48 / 0.25 / 0.08%, 1.85%
     - the same
   * - Skew at SS: core / fh / smp / cfg
     - 23.9 / 12.3 / 9.9 / 7.8 ps
     - the same
   * - Insertion at SS: clk_core / clk_smp
     - 225.0 / 141.4 ps
     - the same
   * - IR drop at SS: VDD / VSS (estimate)
     - 1.62 / 1.65%
     - 1.62 / 1.65%
   * - Power in the workload at SS (estimate)
     - 90.8 mW
     - 90.8 mW
   * - Cells synthesized / placed, cell area
     - 40,980 / 47,271, 7,950.8 um2
     - 41,013 / 47,278, 7,951.4 um2
   * - Mutants: all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Coverage: lines / branches
     - 99.7 / 99.7%
     - 99.7 / 99.7% (728 of 730, 289 of 290)

The two surviving mutants are still 15 and 21, argued equivalent in the
closure record.

Paths through the patch
-----------------------

From ``make timing-report``, func mode, setup at SS and hold at FF. The F1
cells sit on clk_cfg paths with about 9 ns to spare, and the worst of the F2
and F3 cells keep 903 ps of setup on clk_fh::

  cell                 check    slack  start                                  end
  eco_f2_count_idle    setup    903.2  u_ingress.state[1]/QN                  u_ingress.packet_dropped_count[15]/D
  eco_f3_room          setup    915.4  u_ingress.packet_carrier/QN            u_ingress.window[2][2]/D
  eco_f1_core_keep     hold      81.5  u_regs.u_core_status_rx.u_req_sync... u_regs.u_core_status_rx.status[3]/D
  eco_f1_smp_select    hold      94.1  u_regs.u_smp_status_rx.u_req_sync... u_regs.u_smp_status_rx.status[15]/D

The ten worst clk_core paths are the CORDIC's, as in release 1.0, and none
passes a patch cell.

Not checked
-----------

- The patch finds the released cells by their synthesis names. It serves the
  released database that ``make base`` rebuilds and stops on a cell that is
  missing or of another function. It is not a general tool.
- ``make patch-function`` rests on random states. The proof is sign-off's
  equivalence check.
- STATUS.overflow cannot be set from the pins, so its hold through rst_core_n
  passes on both RTLs and is not really tested.
- The check after a core reset assumes that the ingress writes a PRB within
  20 clk_fh cycles of its last byte, which the documents do not state.
  test=held_prb is the run that catches F3.
- test=power_up skips the entries lost while the eAxC map is at its defaults,
  so it does not check the first entries after power-up.
- The macros' typical-only views leave power, IR drop and the macro paths as
  estimates, as in release 1.0.
