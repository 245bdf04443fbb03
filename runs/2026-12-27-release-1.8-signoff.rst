Release 1.8 sign-off
====================

Run: ``make signoff RELEASE=1`` on a fresh full clone of commit 984d540 with
an empty build folder and the locked limits beside it, four threads, then
``make handoff HANDOFF_RUN="release 1.8"`` on the same build. The sign-off
command ran with its release bars, and ``signoff/pending`` was empty. The
whole ``make signoff`` took 2,757 s and the hand-off 467 s. CI ran on another
clone of the same commit beside it, so the times are longer than those of
release 1.7.

Release 1.8 changes no RTL and no layout. The reference model's start of
symbol now compares each written entry's key with the carrier's last written
key (design review, N1), and test=malformed carries the case that told the
two apart. test=registers reads SETTINGS_STATUS at the bound that the
interface specification now gives after a domain's reset pin falls (N3). The
other findings change the documents only (N2, N4, N5). The configuration has
no frozen table.

Verdict
-------

::

  PASS  bench        19 of 19 items passed, 952 s
  PASS  coverage     3 of 3 items passed, 1165 s
  PASS  mutants      2 of 2 items passed, 1883 s
  PASS  faults       13 of 13 items passed, 186 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS blowhole_duc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff: command exited with 0 in 2078 s
  signoff-scripts: 13 passed, 0 failed

The record check found all 16 figures equal to ``runs/signoff.csv`` (the run
"Release 1.2 layout" on 7c4b000). Line and branch coverage stay at 99.726%
(728 of 730) and 99.655% (289 of 290), and the mutants at 28 of 30 and 20 of
20 in control, with the same two survivors (15 and 21). Each planted fault
failed its own check with the figures of release 1.7: skew 94.9 ps, hold
share 11.16%, SI hold -15.8 ps, SLVT 48.1%, 23 return cycles, 7 of 26 late
runs passed and 6 paths between clk_fh and clk_smp.

New bench cases
---------------

test=malformed ends with ten packets of two keys, K1 and K2. The entries
that the bench saw with the expected sos:

.. list-table::
   :header-rows: 1

   * - Carrier
     - Packets between two K1 entries
     - PRB and sos of the second K1 entry
   * - 0
     - K2 with PRBs 280 and 281, past PRB_COUNT (dropped)
     - 161, sos 0
   * - 1
     - K2 ending 20 bytes into its first PRB (discarded)
     - 172, sos 0
   * - 0
     - K2 with a section of numPrbu = 0 from PRB 300 (no PRB)
     - 162, sos 0
   * - 0
     - carrier 1 writing K2 (PRB 173, sos 1)
     - 163, sos 0

With vectors written by release 1.7's model the run fails on PRBs 161 and
172 (sos 1 expected, 0 seen), as it did before the model was fixed.

test=registers read SETTINGS_STATUS at the fourth clk_cfg edge after each
reset pin fell, in the bench run and in each of the 16 late-sample seeds::

  23168.4 ns: SETTINGS_STATUS 0x6 at clk_cfg edge 4 after rst_fh_n fell
  23838.4 ns: SETTINGS_STATUS 0x5 at clk_cfg edge 4 after rst_core_n fell
  26688.4 ns: SETTINGS_STATUS 0x3 at clk_cfg edge 4 after rst_smp_n fell

No late-sample seed took a reset pin late at that fall, so the fifth-edge
case was not reached (48 of 48 reads at the fourth edge).

Hand-off
--------

``make handoff`` wrote 21 views and the manifest, every timing view passed
the view check at three drives and loads, and each check that runs only in
the hand-off failed its planted copy with the same lines as in release 1.7.
Every view equals release 1.7's below its header. This was run by hand after
the hand-off, with the project's compare against the views of the run
"Release 1.7 sign-off"::

  handoff: blowhole_duc.gds identical to release 1.7, 7091464 records apart from time stamps
  handoff: blowhole_duc_ss.lib identical to release 1.7, 31130 lines below the header
  handoff: blowhole_duc_shift_ff.lib identical to release 1.7, 31047 lines below the header
  handoff: blowhole_duc_scan_chains.txt identical to release 1.7, 11310 lines below the header

and likewise for the other 17 views. The release commit's integration notes
name the run "Release 1.7 sign-off" for their clock and reset figures. The
commit that records this run names "Release 1.8 sign-off" there, and the
notes' check passes on it against this run's clock report and view checks.

Not checked
-----------

No run checks the first start judged against a new FIFO_THRESHOLD (E + 2),
since the bench changes the threshold only with the stream idle and the FIFO
empty, and the model does not model the start. No bench run changes
PRB_COUNT with traffic, so the rule for a section of numPrbu = 0 is checked
in the model's unit test only. The race in which a settings handshake sets a
SETTINGS_STATUS bit one edge before a reset clears it is not produced. The
weaknesses of release 1.7 stand (README).
