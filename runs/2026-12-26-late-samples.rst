Late synchronizer samples
=========================

Runs: ``make late-samples`` (every bench test and a random start state over
seeds 1 to 16, with the late-sample models of ``duc_sync`` and
``duc_reset_sync``), the same runs with the RTL's own wrappers
(``scripts/late_samples.py --model off``), and ``make
late-samples-self-test``, in the four-state simulator without cell timing,
on commit 19ace12. The first runs were made on c6af6c9 with the bench of
release 1.2.

Until now every synchronizer of every simulation took a changed bit at exactly
the second edge. The models take a bit that changed less than 800 ps before a
sampling edge at that edge or the next, drawn from the seed and the instance
path (the specification, Crossing verification). The RTL and the sign-off
bench are unchanged.

First runs
----------

Seeds 1 to 8 of every test, and seeds 9 to 64 of the reset, registers,
power-up and carrier tests, on the release 1.2 bench:

.. list-table::
   :header-rows: 1

   * - Runs
     - First error
     - Without the models
     - Cause
   * - test=carrier, every seed
     - ``stream start spread 2.778 ns exceeds one clk_smp period: return latency not fixed``
     - passes
     - The DAC stream starts one clk_smp edge later when the read side takes the write pointer's change
       late. The bound of the specification (Latency) counted no late sample.
   * - test=reset_together seeds 31 and 34, test=reset_transfer 13, 47 and 52
     - ``fh_tready`` (``dac_valid``, ``ifft_rx_ready``) ``high at a clock edge while its own reset is
       asserted``
     - 31 and 13 fail too
     - A bench fault. The pin fell at the very instant of a clock edge, to the picosecond, and the guard
       judged the port before the reset synchronizer's output had changed. The specification forbids a
       transfer only at an edge after the pin has fallen.
   * - test=power_up and test=carrier, seeds 10 and 36
     - ``no zero word ahead of carrier 0, so no return traffic ran before the enable``
     - pass
     - A bench fault. The clk_cfg notice of rst_core_n was taken late, so the CONTROL write made at the
       release went with the first settings transfer, which the interface specification allows. The run
       then had no return traffic ahead of the enable, which it needs to show anything.

No run showed a fault of the RTL. Reasoning about the same paths found one
more bound that a late sample moves: after rst_fh_n falls, up to four entries
already read, not three, can still start on ``ifft_tx_`` when the notice's
first sample is late. At most three start after the third clk_core edge in
either case.

Fixes
-----

The documents state every bound that a late first sample moves in both forms,
as they already did for ``cfg_ack`` (commit 068411b). The bench allows the
extra edge only where a model took the relevant change late, and prints a
``LATE_ALLOWANCE`` line each time (commit 19ace12). The own-reset guard now
skips only an edge at the very instant of the fall, and test=power_up writes
CONTROL once the defaults have landed. The same commit tightened two checks:

- The port guards failed a port only from the fourth edge after a far pin
  fell. With the RTL's own wrappers no port was high at the third edge in any
  run, so the guards now fail it there unless the notice was taken late.
- test=registers read PRB_WRITTEN after a 300 ns margin. It now holds every
  PRB_WRITTEN and ENTRY_SENT read to the 120 ns snapshot age of the interface
  specification (Status). That figure already includes a late sample at
  each crossing into clk_cfg, so no allowance is added to it.

With the models, each seed also draws its own clock phases.

Results
-------

::

  late_samples: reset release: 884 late samples, none in 52 of 208 runs
  late_samples: reset notice: 3599 late samples, none in 0 of 208 runs
  late_samples: Gray pointer: 1609301 late samples, none in 0 of 208 runs
  late_samples: settings handshake: 6635 late samples, none in 2 of 208 runs
  late_samples: status handshake: 155679 late samples, none in 0 of 208 runs
  late_samples: PASS 208 of 208 runs passed with the model on, seeds 1-16

.. list-table::
   :header-rows: 1

   * - Runs
     - Before the fixes
     - After
   * - Every test and the random start, seeds 1 to 16, models on
     - every test=carrier run failed
     - 208 of 208 pass
   * - Reset tests, registers, power-up and carrier, models on
     - seeds 9 to 64: 7 of 336 runs failed besides test=carrier, and every test=carrier run
     - seeds 17 to 64: 336 of 336 pass
   * - Every test and the random start, seeds 1 to 16, models off
     - not run
     - 208 of 208 pass

The extra edge was used in the full set as follows (count of
``LATE_ALLOWANCE`` lines over 208 runs):

.. list-table::
   :header-rows: 1

   * - Bound
     - Allowed
   * - A port closed at the third edge after a far pin falls (``dac_valid``, ``fh_tready``,
       ``ifft_rx_ready``, ``ifft_tx_valid``)
     - 202, 163, 178, 2
   * - Entries that start after the third clk_core edge after rst_fh_n
     - 20
   * - DAC stream start after an acceptance, and the spread over 24 bursts
     - 70

Self-test
---------

``make late-samples-self-test`` crosses the output FIFO's read and write
pointers in binary in a scratch copy of the RTL, and runs seeds 1 and 2 with
and without the models::

  late_samples: FAIL 7 of 26 runs passed with the model on, seeds 1-2; failed: test=workload seed=1, ...
  late_samples: PASS 26 of 26 runs passed with the model off, seeds 1-2
  late-samples-self-test: PASS, the plain runs miss the binary pointers and the late samples catch them

The failing runs show wrong DAC words (``DAC word 811: seen e24708cee65eef14,
expected f7200b1ad5d52b32``), lost words and early stream starts. With the RTL's
own wrappers every run of the planted copy passes, as every run of release 1.2
did.

What was not checked
--------------------

- A sample that stays metastable longer than one cycle is not modelled, and no
  MTBF is given, since the ASAP7 flops have no metastability data.
- The settings channels' acknowledge synchronizers took 2 late samples in the
  208 runs, from 9 changes in the window. The domain answers within three of its own periods of the
  clk_cfg edge that raised the request, at most 7.7 ns of the 10 ns, so its
  acknowledge seldom changes within 800 ps of a clk_cfg edge.
- A reset synchronizer's release was taken late in 156 of the 208 runs. The
  others release each reset only a few times.
- A probe of the snapshot age, in 80 runs with and without the models,
  measured 88.1 ns at most, so the late case of the 120 ns bound was not
  reached. The probe is not part of the bench.
