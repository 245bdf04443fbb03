Settings changed with traffic
=============================

Runs: the model's unit tests on the release 1.3 model and on the fixed one
(``make model-tests``), test=settings on vectors written by the release 1.3
model, on two RTLs with a planted fault and with no vectors at all, and the
mutants check (``make mutants``), on commit fe3c3d9, where test=settings was a
run of its own; then the bench list in Verilator (``bash tb/run_bench.sh``),
test=carrier in the four-state simulator and with the late-sample models over
seeds 1 to 16, on commit e715f15, where test=carrier performs the settings
segments after its own tests.

The reference model ignored an NCO_PHASE change while its carrier was enabled
(design review, H1). ``ReturnPath.configure`` stored the new offset, but the
live carrier kept the one that it was built with. The RTL's NCO takes the
offset at every sample and was right. No vector set changed NCO_FREQ,
NCO_PHASE or RENORM_REF with traffic, and the interface specification said
only that a change applies "at one sample boundary", which no bench can check.

Rule and model
--------------

The interface specification, Settings, now gives the clk_core edge E at which
the core applies a settings transfer, counted from the acknowledge of the
write, how a burst of writes splits into transfers, and the first transfer
(RENORM_REF) or sample (NCO_FREQ and NCO_PHASE) that uses each value. The
model takes new NCO values at the first sample of the next transfer, or at its
second sample, and a new reference at the next transfer.

The unit test ``test_nco_phase_change_on_live_carrier`` holds the reported
case. On the release 1.3 model (``git show 6895750:model/duc_model.py``) it
fails::

    E   assert [((16384, 1),..., (16384, 1))] == [((0, 16385),..., (0, 16385))]
    E     At index 0 diff: ((16384, 1), (16384, 1)) != ((0, 16385), (0, 16385))
    1 failed in 0.07s

The whole file gives ``3 failed, 10 passed`` there, the two other failures
because that model cannot switch at a second sample. On the fixed model all 13
unit tests pass (``13 passed in 0.05s``). Three more
tests hold the switch at the second sample of a transfer, an NCO_FREQ change
and a RENORM_REF change. Every vector set that the generator wrote before is
unchanged, byte for byte.

test=settings
-------------

The run has 24 segments: NCO_PHASE alone, NCO_FREQ alone, RENORM_REF alone
and all three in one burst, each on carrier 0, on carrier 1 and on both, at
two of the four points d = E - A0 = 40, 41, 42 and 43 clk_core edges from the
segment's first acceptance. An even point puts E on an acceptance edge, so
that the NCO values switch at z\ :sub:`first`, and an odd one between two
acceptances, so that they switch at z\ :sub:`second`. The RENORM_REF and
all-three segments start a symbol with new exponents on the nominal first
transfer with the new reference and on the one before it, so that the new
reference meets an sos transfer.

Each segment starts with traffic stopped, both carriers disabled, the
segment's starting settings written and both carriers enabled again. Traffic
then runs without gaps, one acceptance every other clk_core edge, and is
timed from the clock phases so that the nominal E falls on the segment's
point. A single register is written alone to the idle domain. Several
registers follow a write of CONTROL with its own value at the port's fastest
rate, so that up to three of them go with one transfer. All three on both
carriers takes six writes, which the specification splits into two
transfers, so carrier 1 changes at two edges in that segment.

The generator writes the words of every apply point that the window can give,
including the late forms, 24 to 80 candidates for the six-write segments.
The bench drops a candidate at the first word that it does not give, and
fails a word that no candidate gives. At the end of a segment it computes the
window from the measured acknowledge edges, with the late forms only where a
synchronizer model took the request or the acknowledge late, and requires a
surviving candidate inside it. It also fails an acknowledge that is not at
the port's rate, an apply edge outside the specification's table, and
acceptances that are not gap-free.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make model-tests``
     - 13 passed
   * - ``bash tb/run_bench.sh`` (Verilator), fe3c3d9
     - 13 of 13 passed, test=settings in 0.24 s (13 us simulated)
   * - ``bash tb/run_bench.sh`` (Verilator), e715f15
     - 12 of 12 passed, test=carrier in 1.25 s with all 24 segments
   * - ``tb/run_bench.sh --four-state +test=carrier``, e715f15
     - passed in 1.30 s with all 24 segments, random start passed
   * - ``scripts/late_samples.py --tests carrier --seeds 1-16``, e715f15
     - 16 of 16 passed
   * - test=settings on vectors from the release 1.3 model
     - 15 errors, BENCH FAIL: the 12 segments that change NCO_PHASE, and the 3 NCO_FREQ segments at odd points,
       whose switch at z\ :sub:`second` that model cannot make
   * - test=settings with ``duc_nco`` taking NCO_PHASE one edge late
     - 12 errors, BENCH FAIL, the first ``segment 0: words fit A0+41 (writes 0), outside the window A0+40
       (writes 0)``. test=carrier passes with the same fault.
   * - test=settings with ``duc_renorm`` taking RENORM_REF one edge late
     - 6 errors, BENCH FAIL, in the six RENORM_REF and all-three segments at even points, the first ``segment 12:
       words fit A0+41 (writes 0), outside the window A0+40 (writes 0)``. test=workload passes with the same fault.
   * - test=workload with an empty vector folder
     - ``fronthaul set traffic: vectors missing or empty``, BENCH FAIL
   * - ``make mutants``, fe3c3d9
     - 28 of 30 killed (93.3%), 20 of 20 in control. The survivors are mutants 15 and 21, as before, which hold
       carrier 0's clock running and which the closure record argues equivalent at the ports.

In plain runs each segment fits exactly its target point, for example::

    segment 22, writes to 0x01 0x05 0x06 0x08 0x07 0x09 from edge A0-36:
    words fit A0+42 (writes 1 2 3), A0+105 (writes 4 5) in the window A0+42 (writes 1 2 3), A0+105 (writes 4 5)

The first error on the release 1.3 model's vectors::

    segment 0 word 16: seen 003af04fffc4f02a, which no apply edge gives; expected 01e7f5da0076fe55 (A0+40 (writes 0))

The check of missing vectors is new in the same commit. Before it, a return
or fronthaul set read from a missing file gave a count of 0, and test=workload
passed on an empty folder.

Twelve runs
-----------

Sign-off allows the bench twelve runs ('signoff help function'), and
test=settings made thirteen. The first release run of release 1.4, on commit
17d3335, failed the design check with ``fail bench/runs: 13 runs (at most
12)``, and CI on that commit failed at ``make bench`` the same way (design
review, H2). The run test=carrier now performs the settings segments after
power-up, the carrier tests and the carrier reset tests, and test=settings
stays a name for direct runs. In that order the segments first failed with
the late-sample models on all 16 seeds (``unexpected DAC word
0000000000000000``), because the carrier reset test leaves its looping traffic
running into the settings run's reset. The settings run now stops that
traffic before its reset, clears the checking modes that the tests before it
set, and waits until the DAC stream is quiet.

Unchecked and weak
------------------

* The late forms of the next transfer's start (S + 7 and S + 8) never occur at
  these clocks, because the core answers about 3 ns after the clk_cfg edge,
  far outside the 800 ps window. Their candidates are written but never
  allowed.
* A RENORM_REF change alone at an odd point cannot tell E from E + 1, since
  both give the same first transfer. The even points catch a one-edge shift.
* The segments cover E on and between acceptance edges at four fixed points,
  not random phases.
* A switch outside the window that another candidate gives is reported at the
  end of the segment, not at the word.
* The vectors assume the nominal clock ratio of 10.6 to 10.63 clk_core edges
  in a clk_cfg cycle. The benches run clk_core at 0.942 ns, because the time
  precision of 1 ps rounds the half period, so at 1061.6 MHz rather than
  1062.5 MHz.
