==========================
Blowhole-DUC design review
==========================

Before design work, the architecture was reviewed against the requirements alone. Each finding below comes with a
concrete failing case, checked against the architecture and the ASAP7 views. The architecture was corrected as
stated, and the fixes are part of the specification.

You run a test named test=NAME as the top-level testbench ``tb/tb_blowhole_duc.sv`` with +test=NAME. Each run has
the port guards of ``tb/tb_port_guard.sv`` on the five handshake outputs (``fh_tready``, ``ifft_tx_valid``,
``ifft_rx_ready``, ``dac_valid`` and ``cfg_ack``), and each reset that a run tests is 80 ns long, the
specification's minimum. A status of "covered" means that the named runs exist and pass on the current design. The
layout figures come from the sign-off run of the run record "Hold repair on extracted wires".

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The CORDIC gain was folded into the odd phase of the half-band only, while the centre phase stayed a plain
       delay. A constant input of 16,384 then comes out as 16,384 on even samples and 26,981 on odd ones. The
       alternating gain puts an image at fs/2 about 12 dB below the carrier and clips odd samples above -4.3 dBFS.
     - high
     - Both phases carry the gain compensation, and the centre tap is a constant listed with the odd phase in the
       specification, Half-band interpolator (its value was corrected again in S3).
     - test=carrier, sets dc (a constant, NCO at 0) and tone (a tone moved to +200 MHz) on carrier 0 with the
       image at fs/2 below the stopband level, and sets unity0 and unity90 (unity gain within 3 LSB), all
       bit-exact against the model
     - covered
   * - R2
     - Carrier 1 is disabled after an output of (9000, -4000). Its gated registers hold that value, and the combiner
       adds it as an offset to every carrier-0 sample. When carrier 1 is enabled again, 16 stale inputs in its delay
       line spoil 32 outputs.
     - medium
     - The combiner adds only enabled carriers, every carrier output is masked by its valid, and an enable clears
       the carrier's delay line, NCO phase and valid bits first.
     - test=carrier, sets toggle (carrier 1 disabled and enabled again in mid-traffic) and dc (carrier 1 disabled
       but fed), against the model
     - covered
   * - R3
     - After rst_core_n alone, the return port opened about one cycle after release, while the settings arrived
       20 to 250 ns later, so tens of transfers ran on the default NCO words. After rst_fh_n, packets in the first
       25 to 38 ns used the default eAxC map. After rst_cfg_n alone, readback showed defaults while the carriers ran
       on the old words, and a later core reset applied the defaults without notice.
     - high
     - A domain's ports stay closed until its first complete settings transfer after reset has landed. A clk_cfg
       reset returns every domain to defaults and sends the defaults to all of them.
     - test=reset_alone with +seed=1 and +seed=2 applies each reset alone at a random phase in mid-traffic, with
       data offered throughout, and compares with the model under the programmed settings. test=reset_transfer
       applies rst_core_n and rst_cfg_n at 16 offsets across a core settings transfer, rst_smp_n and rst_fh_n
       across a transfer of their domains, then rst_cfg_n, readback and rst_core_n.
     - covered
   * - R4
     - The output FIFO is empty with both pointers at 10. rst_core_n zeroes the write pointer, and a clk_smp edge
       captures the new Gray value before the reset notice. The read side sees 0 against 10, reads a stale word of
       the previous lap and raises ``dac_valid``. The same race sent a stale PRB to the IFFT engine after rst_fh_n
       and could tear a status word on its way to clk_cfg.
     - high
     - The far side sees the reset pin of the other side through a notice and stops reading, writing and
       capturing. The reset side holds its pointers for 16 cycles of its clock before zeroing them. A reset does
       not change the held data of a settings or status channel.
     - test=reset_sweep drops rst_fh_n, rst_core_n (against either store) and rst_smp_n at 8 phases of the far
       clock, with the store empty or holding data and data offered just before release, and checks against the
       model and by the port guards. test=reset_together applies all four resets at once, from the start state
       and in mid-traffic. test=registers checks that counters read while they count are not torn and do not go
       back.
     - covered
   * - R5
     - rst_fh_n falls 1.0 ns after a clk_fh edge. ``fh_tready`` is still high at the next edge, the MAC completes a
       beat, and the ingress drops it as it resets. The same happened at ``ifft_rx_ready``, and at the far side of a
       store for the whole synchronizer delay.
     - medium
     - Each ready and valid output is gated after its flop by the reset of its domain, the far-side notice of its
       store and the settings-applied flag. The specification, Port closing and opening, states the delay from
       each reset pin to each port closing and opening.
     - The port guards, which flag a port that is high at an edge while the reset of its domain is asserted, still
       high 10 ps after that pin falls, high at the third or a later edge of its clock after a far pin falls (the
       fourth with a late notice sample, see M4), or
       open before its far notice and first settings transfer can have ended. test=reset_alone, test=reset_sweep,
       test=reset_together and test=reset_transfer exercise them.
     - covered
   * - R6
     - startPrbu = 520 with a 9-bit index wrote PRBs 8 to 11 over valid ones. startPrbu = 260 with numPrbu = 20 sent
       PRBs 273 to 279 into guard bins. A tlast 10 bytes into a PRB let the next packet's headers complete it. After
       rst_fh_n a first beat in mid-packet was parsed as a header.
     - medium
     - The PRB index is computed with 11 bits and checked against PRB_COUNT, and the excess is dropped and counted.
       On tlast a partial PRB is discarded and the aligner cleared. After an fh reset, beats are discarded up to and
       including the first tlast.
     - test=malformed, whose traffic (``tests/cases/fronthaul_cases.py``) holds one case for each of these, with the
       counters and IFFT transfers checked against the model
     - covered
   * - R7
     - The ASAP7 scan flop keeps its setup and hold arcs on D, so holding scan_en at 1 does not remove D checks. In
       shift, a pointer bit launched on a 150 ps tree and captured on a 350 ps tree misses hold by about 108 ps, on
       about 170 D pins into clk_core. Holding scan_en constant also left its tree and every SE pin untimed.
     - medium
     - In shift only test_mode is held (at 1), and scan_en is a timed input on scan_clk with the 5 ns budget.
       scan_clk reaches each tree through a balance delay, and the remaining paths between trees get hold buffers,
       counted as the crossing class.
     - ``constraints/blowhole_duc_shift.sdc`` and the shift-mode timing of sign-off at SS, TT and FF (worst hold
       +12.9 ps at FF). ``scripts/shift_hold_split.tcl`` splits the shift-mode hold endpoints by pin at each
       corner. In the extraction of the layout flow, the worst hold at FF is +20.6 ps on the 10,283 D pins, +13.4
       ps on the 11,293 SI pins, +25.6 ps on the 11,293 SE pins and +23.9 ps on the 1,061 others (macro inputs,
       latch D, clock gates and outputs). ``scripts/hold_buffer_share.tcl`` puts the hold buffers of the crossing
       class at 0.32% and of the scan class at 0.62%.
     - covered
   * - R8
     - A 40 ps early offset of the macro clock pins, set at FF, becomes 65 to 78 ps at SS, because clock buffers are
       1.6 to 1.95 times slower there. Offset plus flop spread then exceeds 80 ps over all sinks of the domain, and
       counting skew over flip-flops alone would relax the target.
     - high
     - The specification, Clock trees, drops the offset, balances the macro clock pins with their flops, measures
       skew over all sinks and meets the 50 ps macro input hold with one hold cell on each macro input.
     - ``scripts/clock_skew.tcl`` at SS over all sinks of each domain with the macro clock pins (clk_core 21.2 ps,
       macro pins inside the flop spread), and the hold of sign-off at FF on the macro pins
     - covered
   * - R9
     - IR drop was judged at TT. 3 mW per macro is 4.29 mA at 0.70 V but 4.76 mA at 0.63 V, and 2% is 14.0 mV at TT
       but 12.6 mV at SS, so a node at 1.9% at TT reads about 2.35% at SS.
     - medium
     - The locked limits judge power and IR drop at SS, and the straps over the south-west macros are sized for
       about 38 mA.
     - The IR drop check of sign-off at SS (VDD 1.62%, VSS 1.65%)
     - covered
   * - R10
     - The hold-buffer classes summed to 4.0 + 1.5 + 1.0 + 0.5 + 1.0 = 8.0%, the limit itself, which must not be
       reached. This left no reserve, and two classes did not match the design.
     - medium
     - A new allocation of 6.5% leaves 1.5% in reserve (specification, Hold buffers).
     - ``scripts/hold_buffer_share.tcl``, whose split by class is reported in the run records in both modes (2.31%
       in all)
     - covered

Second review of the architecture
=================================

The corrected architecture was reviewed again in the same way. Three cases were found, and each was fixed in the
specification and in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 33 14 8

   * - ID
     - Failing case
     - Disposition
     - Covered by
     - Status
   * - S1
     - The far side took the other side's reset pin through a reset synchronizer that asserts asynchronously. A
       reset of clk_fh could then drop ``ifft_tx_valid`` 100 ps before a clk_core edge, so the IFFT engine could
       sample a runt pulse or go metastable, and the logic of the far side was cut off at an arbitrary phase.
     - The notice now goes through a two-flop synchronizer on assertion too, and the port closes from a flop at the
       third edge of its clock, or the fourth if the notice's first sample is metastable. So that the far side still stops before it can see a zeroed pointer, the reset side
       holds its pointers for 16 cycles of its clock.
     - test=reset_sweep, test=reset_together
     - covered
   * - S2
     - The tag carried a start-of-symbol flag with no rule for setting it. When the first PRB of a symbol was
       dropped or discarded, when a symbol spanned packets, or after a reset, the IFFT engine could start a symbol
       on the wrong PRB or not at all.
     - Per carrier, sos is set on the first entry written whose symbol key differs from that of the last entry
       written for the carrier (interface specification, Start of symbol). It stays pending across dropped PRBs, and
       is set on the first entry after rst_fh_n or after rst_core_n has emptied the buffer.
     - test=formats, test=malformed, test=reset_alone
     - covered
   * - S3
     - The centre tap of 0.5 / 1.6468, with the odd phase summed to the same value, left out the interpolator's gain
       of two. A constant of 16,384 came out at 8,192, so the path from the renormalizer to the combiner lost 6 dB.
     - The centre tap is 39,796 / 2\ :sup:`16` (about 1 / 1.6468) and the odd phase sums to the same value, so the
       path has unity gain.
     - test=carrier, sets unity0 and unity90
     - covered

Findings after the first sign-off
=================================

The signed-off block was read once more against the requirements before hand-off. The cases below were found, and
each was fixed in the flow, the testbench or the RTL. The closure run is recorded as "Closure with the ECO stage".

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The last hold repair ran once inside the route stage, and nothing compared its result with the 10 ps margin.
       On d5c4be6 it left +3.0 ps on a scan-in pin at FF, and the block had no ECO script.
     - medium
     - An ECO stage of its own repairs the routed database on extracted wires in up to three passes and fails
       while any endpoint is under its hold margin or setup is negative. The final views come from its database.
     - ECO stage record, with a failing run at a 60 ps margin; closure run
     - covered
   * - C2
     - The floorplan sized the core from each netlist's cell area, so any netlist change moved the die, the pins and
       the grid under a top that plans against the hand-off LEF.
     - medium
     - The core and die are fixed numbers (specification, Floorplan), and the floorplan check fails above a
       utilization of 56%.
     - make check-floorplan in CI, seen failing with the ceiling at 50%
     - covered
   * - C3
     - Three mutants survived with no record naming them: the fh settings sender starting on the old acknowledge,
       carrier 0's clock gate held open, and carrier 0's enable register losing the core reset.
     - low
     - test=reset_transfer catches the first. The other two led to C6 and are equivalent at the ports once C6 is
       fixed, as the closure record shows.
     - mutants check in the closure run
     - covered
   * - C4
     - The IR-drop feed points were 370 typed-in coordinates, which go wrong without notice when the grid moves.
     - medium
     - They are generated from the final DEF's M7 supply pins and the assumed M8 straps, and make power-sources
       fails where a point lies on no pin of its net or differs from the committed file.
     - make power-sources in make signoff, seen failing on a moved strap and a shortened pin
     - covered
   * - C5
     - The recorded sign-off figures came from d5c4be6 while the README quoted 2ddf25d.
     - low
     - make signoff RECORD=1 writes the figures with a column that names the run, and the README and runs table
       name the run of each figure.
     - closure run
     - covered
   * - C6
     - A core reset clears ``carrier_enable`` in the same edge as the carrier's enable register, so the carrier
       clock stops before the cycle that clears the pipeline valids. When carrier 0 was enabled again with
       traffic running, the first word carried a sample from before the reset (seen d1204e1fd1204e1f, expected
       000000000008fff6). Power-up leaves the same stale valids.
     - high
     - The carrier passes its output valid only after the clear cycle (specification, Combiner and word packing).
     - test=carrier, which ends with the carrier_reset sequence
     - covered

Findings in release 1.0
=======================

The released RTL was read against the interface specification and the specification after release 1.0. The three
faults below were traced through the code, each was then written as a testbench case from the documents' text and
seen to fail on the released RTL before its fix. The fixes reached the layout as a functional ECO on the released
routed database (release 1.1), recorded as "Release 1.1 functional ECO". Release 1.1 kept them as patches to a
copy of the RTL, and release 1.2 folded them into ``rtl/`` (E1 below).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - PRB_WRITTEN reads 4. rst_fh_n is held low for 200 ns, and a read of 0x12 four or more clk_cfg edges after
       the fall returns 0, where the interface specification ("Where requests meet") promises the last snapshot
       from before the reset. The core and smp counters and flags behave the same under their resets.
     - high
     - The status receiver clears its snapshot on its own reset only and takes no snapshot while the far reset
       notice is up.
     - test=counter_reset, in test=registers
     - covered
   * - F2
     - After the post-reset discard, one tlast beat of 8 bytes with tuser low raises PACKET_DROPPED by one, where
       the acceptance and drop rules count a packet cut inside its common header in nothing.
     - high
     - An end inside a header counts in PACKET_DROPPED only after an error beat.
     - test=header_cut (packets of 0, 1, 8, 10 and 11 bytes, and three with tuser in the header), in
       test=malformed
     - covered
   * - F3
     - Carrier 0's buffer is full and PRB k waits in the ingress when rst_core_n falls. The notice clears the full
       flag, the parser takes PRB k into a write that the entry buffer drops, and the first carrier-0 entry after
       the reset is PRB k+1.
     - medium
     - A PRB is blocked while the core reset notice is up, as when its buffer is full. The bench's check after a
       core reset now expects every PRB that was not yet written.
     - test=held_prb, in test=reset_alone
     - covered
   * - F4
     - No run enabled a carrier with traffic running right after power-up, so the power-up state of the carrier
       pipeline was only seen through the core reset.
     - low
     - A run of its own, checked against the model.
     - test=power_up, in test=carrier
     - covered

Findings in release 1.1
=======================

Two findings kept release 1.1 from going to tape-out as it stood. Both are closed by release 1.2, a new layout of
the same function in the released outline and pin plan, recorded as "Release 1.2 layout".

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - ``rtl/`` and ``tb/`` held release 1.0's text, and the function of the released layout existed only as
       patches that the build applied to a copy. A designer who edited ``rtl/`` edited a design that was not the
       one in the GDS.
     - high
     - The bench cases and the three fixes are folded into ``rtl/`` and ``tb/``, and the build applies no patch.
       Synthesis of the folded RTL gives a netlist byte-identical to release 1.1's, and release 1.1's netlist is
       proved equivalent to the folded RTL (``make equivalence-base``).
     - every bench run, equiv and rtl in the release 1.2 layout run
     - covered
   * - E2
     - The layout held filler only and no spare gates, so a fault found after the base layers were made could
       not be mended in metal alone, and no decap stood beside the loads that switch hardest.
     - high
     - Decap is placed by a plan after the clock trees, and 71 spare clusters stand on a grid within 25 um of
       every register, their flops on their domains' trees (specification, Decoupling capacitance and Spare
       cells). The hand-off lists every spare.
     - the release 1.2 layout run, and the spare list of its hand-off
     - covered

Findings in release 1.2
=======================

A reading of the release 1.2 RTL against the interface specification and the specification found no fault. It
showed that every crossing of every simulation took exactly two edges, and the runs that release 1.3 added for that
finding showed the others. All are closed by release 1.3, which keeps the layout of release 1.2. "Late-sample
runs" is the run record "Late synchronizer samples", and "release 1.3 run" the sign-off run of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - Every synchronizer of every simulation took a changed bit at exactly the second edge. A read issued at the
       third clk_core edge after rst_fh_n falls reaches the macro at the fourth when the notice's first sample
       resolves late, against "within 3 clk_core edges" in the specification, and no run showed it.
     - medium
     - Simulation models of ``duc_sync`` and ``duc_reset_sync`` take a bit that changed within 800 ps of a sampling
       edge at that edge or the next (specification, Crossing verification). Every bound that this moves is
       stated in both forms, and the bench allows the extra edge only where a model took a late sample.
     - ``make late-samples`` (every test over 16 seeds and a random start) in the late-sample runs and the release
       1.3 run; ``make late-samples-self-test``
     - covered
   * - M2
     - With the models, test=carrier failed on every seed: the DAC stream started one clk_smp edge later after a
       late sample of the write pointer, and the start spread over 24 bursts reached 2.778 ns against one period.
     - low
     - The latency bound reads 26 core and 6 clk_smp cycles, or 7 with a late pointer sample, and the bench
       counts a start behind a late sample one edge earlier in the spread.
     - test=carrier in ``make late-samples``
     - covered
   * - M3
     - After rst_fh_n, four entries already read, not three, can start on ``ifft_tx_`` when the notice's first
       sample is late. The interface specification and the integration notes promised three.
     - low
     - Both documents say three, or four with a metastable first sample, and at most three after the third
       clk_core edge. The bench allows the fourth edge only with a late notice sample.
     - test=reset_sweep and test=reset_alone in ``make late-samples``
     - covered
   * - M4
     - The port guards allowed a port to stay high at the third edge after a far pin fell, one edge more than the
       RTL takes with two-edge synchronizers, so a notice with one flop too many passed them.
     - low
     - The guards fail a port that is high at the third edge unless the notice was taken late.
     - every reset run, with and without the models
     - covered
   * - M5
     - The own-reset guard failed a port at a clock edge at the very instant of its pin's fall
       (test=reset_together seeds 31 and 34, test=reset_transfer seeds 13 and 47, also without the models), which
       the specification does not forbid.
     - low
     - The guard judges an edge only where the pin fell before it. The check 10 ps after the fall stays.
     - test=reset_together and test=reset_transfer over 64 seeds
     - covered
   * - M6
     - test=power_up assumed that a CONTROL write at the release of all resets goes with the second settings
       transfer. With a late clk_cfg notice it went with the first, as the interface specification allows, and the
       run saw no return traffic ahead of the enable (seeds 10 and 36 with the models).
     - low
     - The write waits until the defaults have landed.
     - test=power_up and test=carrier over 64 seeds
     - covered

Findings in release 1.3
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The first release run of release 1.3 (commit 61acf70) failed at sign-off's frozen check with
       "frozen.start is the final layout itself". Its table named release 1.2's layout, rebuilt from its commit,
       as the start, and that equals the final DEF byte for byte. The check compares a fix or an ECO with its
       start, and release 1.3 makes neither, so the table was a fault of the configuration. The pending row that
       blamed the command was untrue.
     - medium
     - No frozen table while a release keeps the layout, so the check is not applicable. ``make
       layout-unchanged`` shows the final DEF equal to release 1.2's byte for byte, and ``make handoff`` compares
       every view. The pending row is removed.
     - the release 1.3 sign-off run
     - covered

Findings in the release 1.3 datapath
====================================

A reading of the path from the decompressor to the DAC word at its numeric limits found the RTL right everywhere
that it was traced, and one fault of the reference model (H1). Release 1.4 closes it and keeps the RTL and the
layout of release 1.3. H2 was found by the first release run of release 1.4. "Settings runs" is the run record "Settings changed with traffic", and "release 1.4 run" the
sign-off run of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The model ignored an NCO_PHASE change while its carrier was enabled. ReturnPath(39) with RENORM_REF 0 and
       both NCO registers 0, carrier 0 enabled and 40 transfers of I = 16384, Q = 0, exponent 0, sos = 1 gives
       (16384, 1). After NCO_PHASE_C0 = 0x40000000 the next five transfers must give (0, 16385) on both samples,
       and the model still gave (16384, 1), because the live carrier kept the offset it was built with. No
       vector set changed NCO_FREQ, NCO_PHASE or RENORM_REF with traffic, and the interface specification did
       not say at which sample or transfer each change first acts.
     - low
     - The interface specification, Settings, gives the apply edge E with its bounds from the write's
       acknowledge, how a burst of writes splits into transfers, and the first transfer (RENORM_REF) or sample
       (NCO) that uses each value. The model applies each setting there. The RTL was right and is unchanged.
     - the model's unit test test_nco_phase_change_on_live_carrier (fails on the release 1.3 model);
       test=settings, 24 segments bit-exact against the model, part of test=carrier, in the settings runs,
       ``make late-samples`` and the release 1.4 run
     - covered
   * - H2
     - The first release run of release 1.4 (commit 17d3335) failed sign-off's design check with "bench/runs: 13
       runs (at most 12)", and CI on that commit failed at ``make bench`` the same way. test=settings had been
       added as a thirteenth run, and sign-off allows the bench twelve.
     - low
     - The run test=carrier performs the settings segments after its own tests, so the list keeps twelve runs.
       test=settings stays a name of its own for direct runs. The settings run clears the traffic and checking
       modes that the tests before it leave set.
     - test=carrier in the settings runs, ``make late-samples`` and the release 1.4 run
     - covered

Findings in the hand-off views of release 1.4
=============================================

A reading of the hand-off as chip integration receives it (the integration notes, the three constraint files, the
hand-off scripts, the pin plan, the reset bounds and the limits, with the views of release 1.4) found five faults
of the views and the notes, and none of the RTL. Release 1.5 closes them and keeps the RTL and the layout of
release 1.2. "The view check" is the check of each timing view that ``make handoff`` runs (integration notes,
Hand-off views); "before" is its run on the views of release 1.4, recorded in the run record "Hand-off views
checked against the block", and "release 1.5 run" is the sign-off run of release 1.5 with its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - J1
     - The Liberty views left out the block's own OCV and the reference of its port budgets. FF, func,
       ``ifft_rx_c0_exp[3]``: the block's hold slack is 50.6 ps, and the release 1.4 view, timed alone under the
       same budgets counted from the mean clock arrival inside the block, gives 60.7 ps. Before: all 874 func
       checks of each view were more than 1 ps optimistic, at the ports by up to 28.2 ps at SS
       (``ifft_tx_valid`` setup), 20.2 ps at TT and 14.4 ps at FF, and at the reset pins by up to 199.7 ps.
     - medium
     - ``make handoff`` times each view in a wrapper under the block's clocks, port budgets and uncertainty and
       compares every port's setup and hold slack with the block's own, routed, with that corner's SPEF and 5%
       OCV; it fails where the view is more than 1 ps optimistic. Each view is written from the model writer's
       output with its clock-to-output arcs scaled by the block's derates and every port's arcs then moved by the
       amount that its slack differed from the block's, so that it carries the block's timing at the block's
       drive and loads and stays within 1 ps (func) and 2.2 ps (shift) at two other drives and loads. No port
       needs flat timing.
     - the view check at SS, TT and FF in both modes (every check within 1 ps or pessimistic), seen to fail on
       the release 1.4 views and on the fast func view planted with a hold arc 10 ps low; ``make view-tests`` (in
       CI: the scripts of the check on small own inputs, each failing case seen to fail); release 1.5 run
     - covered
   * - J2
     - The three views were of func mode only, with test_mode, scan_en and scan_in held by case analysis, so they
       had no arc at scan_clk, scan_en or the scan pins. The block's least port margin is a shift one,
       ``scan_in[5]`` hold at FF, 15.4 ps, which a top timing shift with these views left unconstrained.
     - medium
     - Views of shift mode at SS, TT and FF from the shift constraints (blowhole_duc_shift_ss.lib and so on),
       under the same check. The model writer's shift views were optimistic at 904 of 908 checks, by up to
       45.8 ps at SS (``dac_valid`` setup) and by 16.1 ps at ``scan_in[5]`` hold at FF.
     - the view check in shift mode at SS, TT and FF (908 checks each); release 1.5 run
     - covered
   * - J3
     - The reset bounds repeated the block's bound of one capturing period with clock latency ignored, against the
       views' arcs that count from the block's clock pin, so a top accepted up to the capturing tree's insertion
       delay more. Before, a top path 1 ps over the block's own limit into each reset pin met timing through the
       release 1.4 view and bounds with 190.2 to 198.7 ps to spare at SS, 140.3 to 147.6 ps at TT and 112.7 to
       119.1 ps at FF.
     - low
     - The views' reset arcs carry the block's own timing like every other arc (J1), and the bounds end at the
       reset pins, each bound to the tightest of the block's bounds (one clk_core period), so that they are exact
       for the pin's worst path at every corner and conservative for the rest. The view check plants a path
       1 ps over the block's limit into each reset pin and fails unless it fails through the view; the fast
       func run also plants bounds 2 ps loose, which it must fail.
     - the view check at SS, TT and FF (each planted path fails, by 1.0 to 1.1 ps in both modes); release 1.5
       run
     - covered
   * - J4
     - ``fh_tready``, ``ifft_tx_valid``, ``ifft_rx_ready``, ``dac_valid`` and ``cfg_ack`` are each ANDed with
       their domain's reset synchronizer output, which the reset pin clears at once. A reset asserted at any
       phase of the port's clock drops the output at any phase at the neighbour's receiving flop. The notes did
       not say so, the views had no arc from the reset pins to these outputs, and the reset bounds dropped hold
       through the reset pins, which hid that path.
     - medium
     - The specification (Port closing and opening), the interface specification (Resets) and the integration
       notes (Resets) state the asynchronous fall, its delay from the pin at SS and FF from the views of the
       release 1.5 run, and what a neighbour must do. The func views carry arcs from each reset pin to the
       outputs that it drops, and the reset bounds end at the reset pins, so a top that asserts a reset in step
       with the port's clock times the fall as a path of that clock. The design is unchanged.
     - the view check (the five falls through the views at each corner); release 1.5 run
     - covered
   * - J5
     - The integration notes gave the insertion delays of the closure run on commit 6ac2ea0 (clk_core at SS 211
       mean, 225 greatest), while the handed-off layout of releases 1.2 to 1.4 has 204.8 and 215.9 ps in its own
       clock report, and its port hold figures differed from the report by up to 11.9 ps (``ifft_rx_`` outputs in
       shift).
     - low
     - scripts/handoff_notes.py writes both tables from the handed-off clock report, and ``make handoff`` checks
       them against the report that it writes and fails when any figure differs.
     - ``make notes-tests`` (in CI: the released report passes, 15 changed copies fail); release 1.5 run
     - covered
   * - IR
     - A case was made that the block should take only part of the 2% static IR drop limit, since the top's drop
       adds to it.
     - none
     - No change. The requirements give the block 2% per rail, and the project has one level. The integration
       notes say that the top's M8 and M9 drop comes on top of the block's.
     - the sign-off runs' IR figures (1.62% and 1.65%, estimate)
     - no fault

Findings in the test hand-off of release 1.5
============================================

A reading of the hand-off as the chip's test and integration engineers receive it (the specification, Scan and
Resets, the integration notes, the interface specification's test pins, the three constraint files, the scan
stitching and spare scripts, the scan shift check and the chain list of the placement stage, on a clean build of
release 1.5) found seven faults of the hand-off and its documents, and none of the RTL. Release 1.6 closes them and
keeps the RTL and the layout of release 1.2. "Release 1.6 run" is the sign-off run of release 1.6 with its
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The eight chains reached the top only as a netlist, and the integration notes said nothing of them. The
       polarity of scan_out follows each chain's length: chains 0, 2 and 5 hold 1,411 flops, so scan_out is the
       inverse of scan_in, and the others hold 1,412. A chain flush written from the documents got five chains of
       eight wrong. Release 1.2 placed the block again, which reordered every chain, while its change notes said
       that nothing at the ports changed.
     - medium
     - ``make handoff`` writes the chain list (blowhole_duc_scan_chains.txt) from the final layout by tracing the
       scan connections, with each chain's ports, length, lockups and polarity and each element's position, tree
       and polarity. The scan shift check reads the handed-off list and predicts every scan_out and every
       element's state from it. The integration notes gained a section Scan test with a row per chain and the
       pin states of shift and capture, and the release notes of release 1.2 say that its patterns differ.
     - the scan shift check (every scan_out and every element as listed at each of the last 48 shifts); the
       chain list judging in ``make handoff`` (the list passes, two flops swapped fail, a flipped chain fails);
       ``make scan-chain-tests`` (in CI: a small own list and trace, each faulty copy seen to fail); release 1.6
       run
     - covered
   * - K2
     - The far-side notice flops take the inverted reset pins on their D inputs and are on the chains, so in
       capture a reset pin is a data input on scan_clk. The shift constraints dropped hold from the reset pins
       with a reason that holds for shift alone, and the integration notes said that the reset pins were timed
       on scan_clk through the shift views, whose only checks at the reset pins are setup checks. A top that
       changed ``rst_fh_n`` at a capture edge reached ``u_core_far_reset.sync_stage[0]`` through two cells.
     - medium
     - The reset pins are static while test_mode is 1: held high through shift and capture and changed only with
       scan_clk stopped. The specification (Scan), the interface specification (test pins) and the integration
       notes (Reset bounds at the top, Scan test) state this as a requirement on the tester and the top, and
       the shift constraints give it as the reason of the exception. The false statement is gone. The layout is
       unchanged, because timing the pins would need hold cells.
     - the scan shift check, whose bench holds the reset pins high in test mode, and the four-state simulation
       keep passing; release 1.6 run. The requirement itself is on the tester and is checked nowhere in the
       block.
     - covered
   * - K3
     - The netlist instantiates fakeregfile_128x64 and fakeregfile_64x64 with the two-clock ports of the
       project's own models, which were not handed off. The kit's model has one clock and other port names, so a
       top that elaborated the netlist with it failed. The notes did not say that the macros are not bypassed.
     - medium
     - The two models are handed off, stamped and in the manifest, and ``make handoff`` fails if either differs
       from the model that the gate simulations read. The integration notes (Scan test) say that the ten register
       files are not bypassed and that their read data is unknown to ATPG unless it models them.
     - the model check in ``make handoff``, seen to fail on a changed copy; ``make view-tests`` (in CI: a
       changed line, a missing stamp, a missing and an extra model fail); release 1.6 run
     - covered
   * - K4
     - The spare flops hold D, SI and SE low and are placed after stitching. A fix that uses one as it is leaves
       an unscanned flop, and one that stitches it in lengthens a chain and inverts its scan_out, while the notes
       said that the spare list was all that a metal-only fix needs.
     - low
     - The integration notes (Spare cells) say what a fix with a spare flop must do for scan, and that the chain
       list is then written again.
     - document only
     - covered
   * - K5
     - With inputs driven by BUFx2_ASAP7_75t_R and outputs loaded with 20 fF, the shift views were more than 1 ps
       optimistic at 7 checks at SS (``scan_in[5]`` setup by 2.2 ps) and at ``scan_in[5]`` hold at FF by 1.6 ps
       (block 24.8 ps, view 26.4 ps), and at TT and with BUFx12f_ASAP7_75t_R and 1 fF by up to 1.5 ps. That
       comparison only printed, so it could not fail.
     - low
     - The cause was found by comparing the block's path at ``scan_in[5]`` with the view's lookups. About a fifth of
       the difference is the setup and hold tables' slew dependence, which was not derated. The rest comes from
       the long wire from ``scan_in[5]`` to its hold buffer, whose resistance the block's driver sees and the view's
       lumped pin capacitance cannot express. The check tables' slew dependence is now derated like the
       clock-to-output arcs, and each port's arcs are moved by the worst difference over the three drives and
       loads. The comparison at the two other drives and loads fails where a view is more than 1 ps optimistic,
       like the main check, in both modes at SS, TT and FF.
     - the view check at three drives and loads, seen to fail on release 1.5's shift SS view (7 of 908 checks,
       by up to 2.2 ps, with BUFx2_ASAP7_75t_R and 20 fF); ``make view-tests`` (in CI: the slew derating and the
       worst move over three environments, each failing case seen to fail); release 1.6 run
     - covered
   * - K6
     - The integration notes' table of reset-to-output delays was copied from the view check's output. In
       release 1.5 three of its figures were 0.1 ps off that run's views (``ifft_tx_valid`` early at SS, 275.6
       against 275.5), and nothing compared them.
     - low
     - scripts/handoff_notes.py checks the table against the func views' check output at SS and FF too, and
       ``make handoff`` fails when a figure differs.
     - the notes check in ``make handoff``; ``make notes-tests`` (in CI: a figure 0.1 ps off, a wrong reset pin,
       a missing row or column, and broken check outputs fail); release 1.6 run
     - covered
   * - K7
     - The README had 430 lines with a section for each of six releases and a weakness paragraph of about 40
       lines, and the integration notes' change sections ran 1.1, 1.2, 1.5, 1.4, 1.3.
     - low
     - The README keeps the design, the picture, the targets with their runs, the commands and what is closed and
       open, with the weaknesses as a table. The release history is in the release notes, newest first, with
       each release's commit, sign-off run and changes, and the integration notes point there.
     - document only
     - covered

Findings in the repository, constraints and flow of release 1.6
===============================================================

A reading of the constraints of both modes, the floorplan, grid, clock tree and ECO scripts, the pin plan, the
hold-buffer script, the README and four run records of release 1.6, as a physical design engineer accepting the
block, found the clocks, uncertainties, port budgets, crossing bounds, floorplan and pin plan right, and six faults
in how the repository is kept. Release 1.7 closes them and keeps the RTL and the layout of release 1.2. "Release
1.7 run" is the sign-off run of release 1.7 with its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The repository held tests of the hand-off scripts (four pytest files with about 45 KB of inputs, run in CI as
       ``make notes-tests``, ``view-tests`` and ``scan-chain-tests``), which are out of the project's scope. Four
       inputs in tests/cases were read by no file, so the floorplan, pin-order and SLVT checks were seen to fail
       nowhere, and the sign-off's faults check reported not applicable in every run.
     - medium
     - The tests, their inputs, the three targets and their CI steps are gone, and so are the unused inputs. The
       sign-off configuration plants one fault for each of the thirteen own checks that ``make signoff`` runs, in
       that check's own input (tests/cases/faults), and the self-test modes and targets that the faults replace
       are gone. Each check that runs only in ``make handoff`` runs again there on a planted copy, which must
       fail. Rows above that name the removed targets describe the releases that had them.
     - the faults check, 13 of 13, each fault named in the run record with the line that it failed; the planted
       copies of ``make handoff`` (view check, pin plan, spare list, notes, models, compare), each seen to fail;
       release 1.7 run
     - covered
   * - L2
     - clock.tcl called ``clock_tree_synthesis`` with two options that OpenROAD's command does not have, and the
       tool notes named neither, so a change of router would drop the skew bound and the bar on gate copies.
     - medium
     - The router's own form of the call stands in the tool folder as a layout hook, with its reason, and clock.tcl
       sets the 50 ps skew target and calls it. Every layout script and both constraint files were read for other
       commands and options of the router's own, and one more was found, the extraction handed straight to the
       timer, which is a hook of its own. The tool notes name both.
     - ``make layout-unchanged`` (the final DEF byte for byte release 1.2's); release 1.7 run
     - covered
   * - L3
     - Antennas were checked nowhere because the kit has no antenna rules, and the README said that the whole
       sign-off passed without naming the checks reported not applicable.
     - medium
     - The README gives antennas as a weakness and each check reported not applicable with its reason, and the
       integration notes say that the top's antenna check must cover the block's routing.
     - document only
     - covered
   * - L4
     - The extra M7 VDD strap over the output FIFO was placed at a typed offset of 193.672 um, so another outline or
       FIFO width would leave it off the FIFO.
     - low
     - The floorplan derives the offset from the FIFO macros' placed box and the M7 strap pattern, midway between
       the pattern's last VDD and VSS straps over the FIFO, and prints it (193.672 um here).
     - ``make layout-unchanged``; the IR drop check; release 1.7 run
     - covered
   * - L5
     - The hold-buffer share counted the 1,349 spare cells (148.0 um\ :sup:`2`) in its standard-cell area.
     - low
     - The spares are left out, found by the query that writes the spare list. The share is 2.25% of 7,952.9 um\
       :sup:`2` (2.21% of 8,100.9 um\ :sup:`2` before).
     - the hold-buffer share check and its fault; release 1.7 run
     - covered
   * - L6
     - The func constraints bounded every pair of asynchronous clocks except clk_fh and clk_smp, and did not say
       why.
     - low
     - The constraints say that no path joins the pair. ``make timing-report``, one of the own checks, searches
       both directions for setup and hold at SS, TT and FF and fails if it finds a path.
     - the timing report (no path in either direction) and its fault, a clk_smp flop reconnected to a clk_fh
       flop, which gave 6 paths; release 1.7 run
     - covered

Findings in the RTL and model of release 1.7 at limits, errors and mode changes
===============================================================================

A reading of the requirements, both specifications, every RTL file and the reference model of release 1.7, hunting
behaviour at limits, on errors and at mode changes, found no fault of the RTL, one fault of the reference model,
three places where the interface specification did not say when a change or a reset first acts, and one wrong
sentence in the README. Release 1.8 closes them with no change of RTL or layout. "Release 1.8 run" is the sign-off
run of release 1.8 with its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - N1
     - A packet with key K1 writes an entry for carrier 0, a packet with key K2 writes nothing because all its PRBs
       lie at or past PRB_COUNT, and a packet with K1 writes again. The model gave that entry sos = 1, from a
       pending flag that the K2 packet raised; the interface specification (Start of symbol) and the RTL give 0.
     - low
     - The model compares each written entry's key with the carrier's last written key, and the interface
       specification says that only written entries set the key.
     - model test test_sos_compares_the_last_written_key (seen to fail on release 1.7's model); test=malformed,
       bit-exact against the model, with the case on carrier 0 (PRBs past PRB_COUNT), on carrier 1 (a PRB
       discarded at tlast), after a section of numPrbu = 0 that writes nothing, and with the other carrier on a new
       key (failed with vectors from release 1.7's model); release 1.8 run
     - covered
   * - N2
     - The interface specification said only that a new FIFO_THRESHOLD takes effect at the next start, while the
       read side registers the clamped value one clk_smp edge after the smp domain applies it.
     - low
     - The interface specification (DAC transport) gives the edge: a start at E + 2 or later, E being the smp
       apply edge, uses the new value, and one at E + 1 or earlier the old. The reference model does not model
       the start.
     - document only; no run changes the threshold while the FIFO holds words and the stream is idle (README)
     - document only
   * - N3
     - SETTINGS_STATUS bit D reads 1 for two or three clk_cfg edges after D's reset pin falls, since the reset
       reaches the register file through a two-flop notice, and a completing handshake can set the bit one edge
       before the clear. The interface specification said that the bit is 0 while D is in reset.
     - low
     - The interface specification (Settings) gives the bound: a read at the fourth clk_cfg edge after the fall or
       later (the fifth with a metastable first sample) returns 0 while the pin is low.
     - test=registers reads SETTINGS_STATUS at exactly that edge after each of rst_fh_n, rst_core_n and rst_smp_n
       falls, and on every round while the pin is low (seen to fail with the notice given a third flop); release
       1.8 run
     - covered
   * - N4
     - PRB_COUNT applied while a section of numPrbu = 0 is parsed: the section's PRB count comes from the value
       applied at its header, each PRB's range check from the value applied at that PRB, and the interface
       specification left the order open only for a PRB or a header in progress.
     - low
     - The interface specification (Where requests meet) states which value each use takes, as
       ``duc_ingress.sv`` does, and the model takes the header's count and each PRB's range check from the value
       applied at the beat that completes them.
     - model test test_prb_count_changed_inside_a_section_of_numprbu_0, raised and lowered (seen to fail on release
       1.7's model); no bench run changes PRB_COUNT with traffic (README)
     - covered
   * - N5
     - The README introduced its weakness table as passing, while its first row says that antennas are checked
       nowhere and several rows name things that no run checks.
     - low
     - The README introduces the rows as open items, items that no run checks, and caveats of checks that pass.
     - document only
     - covered

Noted, not a fault: beats that the ingress holds when rst_cfg_n falls are parsed with the default settings. The
interface specification (Resets) now says so, with the clk_fh edges at which the defaults are taken and first used.

Findings in the plan for release 1.9
====================================

Release 1.9 gives the ID register fields and a new value, made as a metal-only ECO on the spare cells of release
1.2's layout. The plan was read against the register file's RTL, the interface specification and integration notes,
the spare-cell scripts, the make files, the hand-off scripts, both constraint files, the sign-off configuration with
its planted faults and the run records of release 1.1's ECO, before any of it was built. Each finding below was
fixed in the plan. "Release 1.9 run" is the sign-off run of release 1.9 with its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - ID read 0x0D0C_0001 in releases 1.0 to 1.8 and had no fields. Releases 1.0, 1.1 and 1.2 differ at the ports
       (F1 to F3), so a driver that reads ID to learn whether a counter read during its domain's reset returns 0
       (1.0) or the last value (1.1 on) gets one answer from all three.
     - medium
     - The interface specification (Register port) gives ID a block code, a base-layer set and a metal revision,
       and defines 0x0D0C_0001 as the code of releases 1.0 to 1.8. Release 1.9 reads 0x0D0C_0101, made in the
       metal layers of release 1.2's layout.
     - test=registers expects 0x0D0C_0101 (seen to fail on release 1.8's RTL); release 1.9 run
     - covered
   * - P2
     - ``make handoff`` compared every view with release 1.2's and let only the func Liberty views and the reset
       bounds differ. A metal-only ECO changes the netlist, GDS, SPEF, clock report and spare list, and the port
       budgets' reference pins are chosen again from the new clock arrivals, so the hand-off would fail.
     - high
     - The hand-off declares each view that the ECO changes with its reason, the SDCs in their reference-pin lines
       only, and holds the LEF, pin plan, chain list, reset bounds and register-file models identical. It also
       compares every view with release 1.8's, rebuilt from its commit.
     - ``make handoff``, each compare also on a planted copy that must fail; release 1.9 run
     - covered
   * - P3
     - The hand-off's notes check holds the insertion-delay, port-hold and reset-to-output tables of the
       integration notes to the new clock report within 0.1 ps. The ECO moves cfg input hold, and the notes'
       sentences that the layout and clock trees are release 1.2's become false.
     - high
     - The tables are written again from the clock report of release 1.9, naming its run, and every sentence on
       the layout is corrected. Spare cells says what the ECO did and needed.
     - ``make handoff`` notes check (planted copy 0.1 ps off must fail); release 1.9 run
     - covered
   * - P4
     - The spare-cluster script sets dont_touch on every spare gate and both tie nets of each cluster. The router's
       database refuses to connect or disconnect a pin of such a cell or net, so the first edit would stop the
       stage.
     - high
     - The metal-only ECO stage clears dont_touch on exactly the spares and tie nets that it edits, logs each, and
       sets it again after routing. No repair follows that could resize a used spare.
     - the stage's log (one spare and one tie net cleared and set again); frozen check with no cell resized;
       release 1.9 run
     - covered
   * - P5
     - Built from release 1.2's database, ``make layout`` made neither the synthesized netlist nor the floorplan DEF
       of the checkout, while the sign-off's equivalence, size and gate simulation, x-after-reset, floorplan-outline
       and the grown-outline fault read them. A check that cannot run fails, so a release run on a fresh clone
       could not pass.
     - high
     - ``make signoff`` synthesizes the changed RTL for the equivalence reference, and the floorplan checks read
       release 1.2's floorplan DEF, which is the outline of the layout.
     - release 1.9 run on a fresh clone with an empty build folder
     - covered
   * - P6
     - The new gate sits on the path from cfg_addr to the cfg_rdata registers, whose budget is hold: cfg inputs
       have a 0 ns minimum input delay, the cfg tree is the latest in shift, and the worst cfg input hold was
       25.7 ps in shift. A decode taken ahead of the port's hold buffers could shorten a path, and the spares hold
       no hold cell.
     - medium
     - The ECO taps an address decode of the register file's own logic, after every port and hold buffer. Setup at
       SS and hold at FF in both modes are recorded for each new path, with shift-hold-split's D figure, and a used
       spare that serves as a delay counts in the hold-buffer share.
     - the stage's path report and the run record's table; hold-buffer-share; release 1.9 run
     - covered
   * - P7
     - The README gave the whole ``make signoff`` as about 38 minutes, while release 1.7's record gives 2,305 s and
       release 1.8's 2,757 s with CI beside it, and the figure named no run.
     - low
     - The README gives the time of a named run.
     - document only
     - covered

Findings in the plan for release 1.10
=====================================

Release 1.10 puts release 1.2's layout stages back in the checkout and builds release 1.2's database from them,
with release 1.9's metal-only change on top and no change of RTL or layout. The plan was read against the
requirements' sign-off paragraph, the make files, the stage scripts of release 1.8's commit, the hand-off scripts
and the run records of releases 1.2 to 1.9, before any of it was built. Each finding below was fixed in the plan.
"Release 1.10 run" is the sign-off run of release 1.10 on a shallow clone, followed by its hand-off once the history
was fetched.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - Release 1.9 took the clock-tree, routing, timing-ECO and finishing stages, the decap library and the
       clock-tree hook out of the checkout and rebuilt release 1.2 from its commit. The frozen design's scripts
       could be read only in the history, ``make layout`` stopped in a shallow clone, and a new base layout would
       first have to dig the stages out of the history.
     - medium
     - The stages are restored unchanged from release 1.8's commit, and ``make base`` builds release 1.2's database
       from the checkout's own files in build/base.
     - ``git diff 984d540`` empty for each restored file; ``make signoff RELEASE=1`` on a shallow clone; release
       1.10 run
     - covered
   * - Q2
     - Release 1.9 also removed the timing ECO's pass count from the block settings, so the restored timing-ECO
       stage would stop on an unset variable and no base could be built.
     - high
     - The block settings are restored to release 1.8's content with the stages.
     - the base's timing-ECO stage ("eco: PASS"); release 1.10 run
     - covered
   * - Q3
     - Hand-off views written by the checkout's scripts on the tree-built base would equal release 1.9's wherever
       the ECO moved nothing, so the reset bounds, declared as changed since release 1.2, would fail as "meant to
       change", and the compare would no longer be with what release 1.2 handed over.
     - high
     - Release 1.2's views stay built from its own commit in a worktree (``make base-handoff`` on
       ``make base-from-commit``), and the documents say that both compares need the history.
     - ``make handoff`` with its planted copies; release 1.10 run
     - covered
   * - Q4
     - Release 1.8's route make file and the metal-only stage both make build/flow/blowhole_duc_final.odb, so every
       ``make layout`` would also take the patched netlist through the timing ECO, and a failure there would fail
       the release run.
     - medium
     - The stage scripts are restored unchanged, and the base's make rules are new, with their own folder,
       targets and final database, which the metal-only stage does not share. The patched netlist is laid out no
       further than CI's placement.
     - ``make -n layout`` (base stages, then the metal-only stage alone); release 1.10 run
     - covered
   * - Q5
     - ``make previous`` stayed release 1.8, so release 1.10 would be judged against releases 1.2 and 1.8 with
       release 1.9's reasons to differ, and a view that drifted from release 1.9's would pass.
     - medium
     - The previous release is release 1.9 from its sign-off commit b6251ef, and no view may differ from its view.
     - ``make handoff`` compare with release 1.9, with a planted func constraints copy that must fail; release
       1.10 run
     - covered
   * - Q6
     - The worktree recipe starts by removing its folder. Kept on build/base, the commit rebuild would wipe the
       tree-built base, and the frozen start would be whichever build ran last.
     - medium
     - The commit rebuild is ``make base-from-commit`` in build/base-commit.
     - run "Release 1.2 from its commit"; release 1.10 run
     - covered
   * - Q7
     - The run records gave only 16-digit prefixes of the final DEF's sha256, and a constant taken from a
       tree-built run would compare the tree with itself.
     - low
     - The full sha256 is taken from the commit rebuild (run "Release 1.2 from its commit"), checked against the
       recorded prefix b68b6627ee00571a and committed with the run's name. The own check ``make base-unchanged``
       holds the tree-built base to it.
     - ``make base-unchanged`` and its planted fault (one flop moved by one site); release 1.10 run
     - covered

Noted in the plan, not a fault: releases 1.7 and 1.8 rebuilt release 1.2's final DEF byte for byte from exactly
these stage scripts, and earlier releases from older versions of them.

Findings in the plan for release 1.11
=====================================

Release 1.11 adds bench checks for three behaviours of the interface specification that no run checked: the first
start after a new FIFO_THRESHOLD, a PRB_COUNT change inside a section of numPrbu = 0, and SETTINGS_STATUS against a
domain reset. It changes no RTL, constraint or layout. The plan was read against the requirements, both
specifications, the bench, the late-sample runs and design.json before any check was written, and each finding
below was fixed in the plan. "Release 1.11 run" is the sign-off run of release 1.11 on a shallow clone, followed by
its hand-off once the history was fetched.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - Three new runs would give fifteen bench runs, and the sign-off's design check allows twelve, so CI and the
       release run would fail as the first release 1.4 run did (H2).
     - high
     - Each check is a test of an existing run: the status race runs in test=registers, the PRB_COUNT change in
       test=malformed and the threshold change in test=carrier. Each also runs alone by its own name
       (``+test=status_race``, ``+test=prb_count_change``, ``+test=threshold_change``).
     - the sign-off's design check (twelve runs); CI; release 1.11 run
     - covered
   * - T2
     - The late-sample runs kept their own test list, which accepted no other name, so a test added to design.json
       would never run with late samples and the fifth-edge read could not be reached.
     - medium
     - ``tb/run_bench.sh`` and the late-sample runs take the runs from design.json, and the late-sample runs add
       only the power-up test, which design.json does not hold. A design.json run that names no test or two, or
       that holds the power-up test, stops the late-sample runs.
     - ``make late-samples`` (the tests of the twelve runs and power_up, over 16 seeds); ``make ci``
     - covered
   * - T3
     - A new run that failed on the released RTL would also fail the late-sample runs and the mutants in CI, and the
       metal-only route of release 1.9 reaches the spares of the register block alone, so a fault elsewhere could
       not be mended in metal.
     - high
     - A new check lands when it passes on the released RTL. One that fails would stop the release with a run
       record and a listed miss in signoff/pending, and its fix would be a change of its own.
     - every new check passed on the released RTL in the four-state, two-state and late-sample runs; release 1.11
       run
     - covered
   * - T4
     - The interface specification bounded a written word's arrival in the occupancy only by "at most 6 clk_smp
       edges", so a start at E + 1 could not be predicted, and a bench that accepted any edge within the bound
       would also pass a design that registers the threshold one edge late.
     - high
     - The interface specification, DAC transport, states the clk_smp edge at which a written word joins the
       occupancy, with its late alternative. The bench times the threshold write and the return transfers so that
       their synchronizers sample outside the late-sample window, and each start has exactly one correct edge.
     - test=carrier (``+test=threshold_change``), with a wrong copy that registers the threshold one edge late
     - covered
   * - T5
     - The interface specification gave no edge at which a transfer's handshake completes, so the race reads before
       the bound could only accept 0 or 1, and a copy that never clears the bit already fails test=registers.
     - medium
     - The interface specification, Settings, states the edge at which bit D rises after a transfer starts, when a
       domain reset lets the handshake complete, and that a read returns the registers as they were before its
       edge. The bench predicts every read from these rules and is shown to fail on a copy that refuses a
       transfer once the first flop of the reset notice is set, which every older run passes.
     - test=registers (``+test=status_race``), with that wrong copy
     - covered

Noted in the plan, not a fault: the bench's register master spaces accesses three clk_cfg edges apart, so the race
check places each read with a fall of its own, and a change of ``tb/`` runs synthesis again, which repeats exactly.
