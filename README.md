# Blowhole-DUC

Blowhole-DUC is the fronthaul decompressor and digital upconverter of one
polarization of an mmWave radio unit. It takes the split-7.2 U-plane of two
400 MHz NR carriers from the eCPRI MAC, expands block floating point or mu-law
resource elements for the IFFT engine, and turns the time-domain samples that
come back into one 983.04 Msps stream for the DAC transport. Each carrier is
renormalized, interpolated by two in a 39-tap half-band filter and shifted by a
CORDIC rotator on its own NCO, and the two carriers are summed into an output
FIFO. It is one flat ASAP7 block, `blowhole_duc`, with four asynchronous clock
domains (clk_core 1062.5 MHz, clk_fh 390.625 MHz, clk_smp 491.52 MHz, clk_cfg
100 MHz), a scan-shift mode on scan_clk with eight chains, and ten two-clock
SRAM macros. The current release is 1.5. It keeps the layout of release 1.2,
which has decap and spare cells for metal-only fixes, simulates every
clock-domain crossing with synchronizers that can take a bit one edge late,
states exactly when a setting changed with traffic takes effect, and hands off
timing views of both modes that are checked against the block's own timing.

![Routed layout](doc/images/blowhole_duc_final.png)

The picture is the routed block of releases 1.2 to 1.5: the eight entry-buffer macros
stand in the south-west corner, the two output-FIFO macros at the east edge,
and the north band holds the port registers under the 360 north pins.
[A second picture](doc/images/blowhole_duc_final_spares.png) marks the 71
spare clusters in magenta and the decap in teal. Both are drawn by `make
layout`.

## Targets and results

Figures come from the runs recorded in `runs/`. SS is 0.63 V and 100 C, with 5%
OCV and the specification's uncertainty. **Release 1.2 is signed off:** `make
signoff RECORD=1` on a fresh clone of commit 7c4b000 with an empty build folder
gave SIGNOFF PASS (29 checks passed, 5 not applicable) and all ten own checks
passed (run "Release 1.2 layout" in `runs/`, whose figures `runs/signoff.csv`
holds). That record compares every figure with release 1.1's. **Release 1.3
keeps that layout and is signed off:** `make signoff RELEASE=1` on a fresh
clone of commit d84414c with an empty build folder gave SIGNOFF PASS under
the release bars (29 checks passed, 5 not applicable, frozen among them,
nothing open), all 16 recorded figures equal to release 1.2's, and all twelve
own checks passed (run "Release 1.3 sign-off"). **Releases 1.4 and 1.5 keep it
too and are signed off** in the same way on commits 2701649 and 7b63d9b, with
the same figures (runs "Release 1.4 sign-off" and "Release 1.5 sign-off");
the table names the latter.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Setup, func, every clock, SS/TT/FF | met | worst +38.1 ps (clk_core, SS) | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Setup, shift (scan_clk), SS/TT/FF | met | worst +3,742.8 ps in the flow's extraction | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Hold, func and shift, SS/TT/FF | met | worst +13.0 ps (func and shift, FF) | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Shift hold by pin at FF (R7) | met | D +18.7, SI +13.2, SE +30.9 ps in the flow's extraction | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Hold buffers | under 8% of cell area | 2.21% (crossing 0.28, macro 0.67, port 0.54, scan 0.59, other 0.13) | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Skew per domain at SS, all sinks with macro clock pins | 80 ps | core 19.3, fh 10.9, smp 12.1, cfg 11.4 ps | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Insertion delay at SS | 350 ps on clk_core and clk_smp | 215.9 and 138.0 ps (largest) | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Static IR drop per rail at SS | 2% (12.6 mV) | VDD 1.62%, VSS 1.65% (estimate: typical-only macro views) | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| SLVT share | at most 35% of cells | 2.9% | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Utilization | 53% to start | 53.2% at the floorplan (ceiling 56%), 55.7% routed; spares 0.77% and decap 23.58% of the core on top | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Outline | 2:1, long edge north, die at most 20,390 um2 | core 196.56 x 98.28 um, die 198.72 x 102.60 um (20,389 um2), as release 1.1 | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Return port to FIFO write | at most 26 core cycles | 22, fixed over 600 words | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Sustained output | at most 1.08 core cycles a sample | 1.000 | bench run `test=capacity`, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Size | about 50,000 cells | 41,013 synthesized at TAPS = 39, the longest allowed; 47,382 placed and 1,349 spares | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Signal layers | M1 to M7 | M2 to M7 | routing check, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Scan | 8 chains within 10% | 1,411 to 1,412 flops, 3 lockup latches, all shift end to end; no spare flop on a chain | own script, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | coverage check, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | mutants check, 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |
| Power in the workload at SS | (recorded) | 90.8 mW, 71.0 mW of it the macros (estimate) | 1.2 layout, 7c4b000; 1.5 sign-off, 7b63d9b |

## Release 1.5

Release 1.5 closes five faults that a reading of the hand-off views of release
1.4 found (design review, J1 to J5). It changes no RTL and keeps the layout of
release 1.2; the timing views, the reset bounds and the documents change:

- `make handoff` checks each timing view against the block. It times the view
  alone in a wrapper, under the block's clocks, port budgets (counted from the
  mean clock arrival inside the block) and uncertainty, and compares every
  port's setup and hold slack with the block's own, from the routed netlist
  with that corner's SPEF and 5% OCV. It prints the worst difference of each
  port group and fails where the view is more than 1 ps optimistic. The views
  of release 1.4 failed at all 874 func checks at every corner, by up to
  28.2 ps at a data port and 199.7 ps at a reset pin, at SS (run record
  "Hand-off views checked against the block").
- Each view is written from the model writer's output with its
  clock-to-output arcs scaled by the block's derates and every port's arcs
  then moved by the amount that its slack differed from the block's, so that
  it carries the block's OCV and the reference of its budgets, and every view
  passes. At two other drives and loads, which `make handoff` also prints,
  the func views stay within 1 ps of the block and the shift views within
  2.2 ps. The check also fails a fast view planted with a hold arc 10 ps low,
  and `make view-tests` in CI runs its scripts on small own inputs, each
  failing case seen to fail.
- Timing views of shift mode at SS, TT and FF (`blowhole_duc_shift_*.lib`),
  with arcs at scan_clk, scan_en and the scan pins, pass the same check.
- The reset bounds end at the reset pins, one clk_core period each, and are
  exact for each pin's worst path through the views at every corner: the check
  plants a top path 1 ps over the block's own limit into each reset pin, which
  must fail. Paths through a reset pin to an output stay timed.
- The fall of a reset pin reaches `fh_tready`, `ifft_tx_valid`,
  `ifft_rx_ready`, `dac_valid` and `cfg_ack` through gates alone,
  asynchronously to the port's clock. The specification, the interface
  specification and the integration notes state it with its delay through the
  views at SS and FF and what a neighbour must do, and the func views carry it
  as arcs from the reset pin to the output.
- The integration notes' insertion delays and port hold slacks come from the
  handed-off clock report: `scripts/handoff_notes.py` writes them, `make
  handoff` fails when they differ, and `make notes-tests` in CI shows the
  check fail on changed copies. They gave an older layout's figures before.

`make layout-unchanged` still shows the final DEF equal to release 1.2's byte
for byte, and sign-off's frozen check is not applicable, as no fix or ECO is
made. The hand-off compare names the views that this release changes (the func
Liberty views and the reset bounds) or adds (the shift Liberty views), with the
reason, and requires every other view to equal release 1.2's.

Release 1.5 is commit 7b63d9b. `make signoff RELEASE=1` on a fresh clone of
it with an empty build folder gave SIGNOFF PASS under the release bars, with
29 checks passed, 5 not applicable (frozen among them) and nothing open. The
record check found all 16 figures equal to release 1.2's, all twelve own
checks passed, and the whole run took 2,038 s. `make handoff` on the same
build (392 s) wrote 18 views: every timing view passed the view check at SS,
TT and FF in both modes, the planted faults failed, and the GDS, netlist, LEF,
SPEF, SDC, pin plan, spare list and clock report were identical to release
1.2's (run record "Release 1.5 sign-off"). The figures in the table above
hold for releases 1.2 to 1.5.

The first release run of release 1.5, on commit 4bb8618, also gave SIGNOFF
PASS with every view passing the check (run record "First release run of
release 1.5"). A probe then found its views up to 7.1 ps optimistic at other
drives and loads, because their OCV was a constant at the block's own drive
and loads; commit e5795b0 derates the clock-to-output arcs, and the probe is
now part of the hand-off.

## Release 1.4

Release 1.4 closes the finding that the reference model ignored an NCO_PHASE
change on an enabled carrier (design review, H1). The RTL was right. Release
1.4 changes no RTL and keeps the layout of releases 1.2 and 1.3:

- The interface specification, Settings, states when a core setting changed
  with traffic takes effect. The core applies a settings transfer at one
  clk_core edge E, the 13th or 14th after the write's acknowledge when no
  transfer is in flight (the 15th with a metastable first sample). RENORM_REF
  takes effect from the first transfer accepted at E or later, and NCO_FREQ
  and NCO_PHASE from the first sample whose NCO edge comes after E. The
  section also says how a burst of writes splits into transfers, and how to
  have up to three registers applied together.
- The reference model applies each setting to a live carrier at exactly that
  transfer or sample. A unit test holds the reported case, which fails on the
  release 1.3 model and passes now. `make model-tests` runs the model's unit
  tests, and CI runs them first.
- test=settings changes NCO_PHASE, NCO_FREQ, RENORM_REF and all three in one
  burst, on carrier 0, carrier 1 and both, with traffic on both carriers, in
  24 segments. The words must match the model bit for bit at one apply edge
  for each settings transfer, inside the window that the acknowledges of the
  writes give. Sign-off allows the bench twelve runs, so the run test=carrier
  performs these segments after its own tests, in the sign-off bench, in CI
  and in `make late-samples`, and `+test=settings` runs them alone (run
  record "Settings changed with traffic").
- A return or fronthaul vector set that is missing or empty now stops the
  bench with an error. Before, a run could pass with nothing to compare.

Sign-off's frozen check is not applicable, as in release 1.3, because no fix or
ECO is made. `make layout-unchanged` shows that the final DEF equals release
1.2's byte for byte, and `make handoff` compares every view.

Release 1.4 is commit 2701649. `make signoff RELEASE=1` on a fresh clone of
it with an empty build folder gave SIGNOFF PASS under the release bars, with
29 checks passed, 5 not applicable (frozen among them) and nothing open. The
record check found all 16 figures equal to release 1.2's, all twelve own
checks passed (`make layout-unchanged`, and `make late-samples` with 208 of
208 runs, the settings segments included), and the whole run took 1,806 s.
`make handoff` on the same build found all fifteen views identical to release
1.2's, and so to release 1.3's (run record "Release 1.4 sign-off"). The
figures in the table above hold for releases 1.2 to 1.4.

The first release run, on commit 17d3335, failed sign-off's design check
because test=settings was a thirteenth bench run (design review, H2), and was
stopped there. The segments have run inside test=carrier since.

## Release 1.3

Release 1.3 closes the finding that every simulation took each synchronizer
in exactly two edges (design review, M1 to M6). It changes no RTL and keeps
the layout of release 1.2:

- Simulation models of `duc_sync` and `duc_reset_sync` in `tb/models/` take
  a bit that changed within 800 ps of a sampling edge at that edge or the
  next, at random from the seed, as a metastable first sample can in silicon.
  They replace the RTL's wrappers through the file list of the project's own
  runs. `rtl/` and the sign-off bench's runs are unchanged.
- `make late-samples` runs every bench test and a random start state with
  the models over seeds 1 to 16 (seeds 1 and 2 in CI), and fails on any bench
  failure or a run without a late sample. `make late-samples-self-test` shows
  that it catches pointers that cross in binary, which the plain runs pass.
- The documents state every bound that a late sample moves in both forms, as
  "the third edge, or the fourth if the first sample is metastable", and the
  specification's new section Crossing verification describes the models and
  what they cannot show. The margins hold with the extra edge. After an fh
  reset, four entries already read can reach the IFFT engine, not three.
- The bench allows the extra edge only where a model took a late sample, its
  port guards now fail a port still open at the third edge after a far reset,
  test=registers reads the counters against the 120 ns snapshot age of the
  interface specification, and two bench faults that the runs showed are
  mended (run record "Late synchronizer samples").
- `make base` rebuilds release 1.2's layout alone, and `make handoff`
  compares every view with release 1.2's.

Sign-off's frozen check compares a fix or an ECO with its start, and release
1.3 makes neither. Its first configuration nevertheless gave the check a
table with release 1.2 rebuilt from its commit as the start, which equals the
final DEF byte for byte, so the check stopped with "frozen.start is the final
layout itself". That was a fault of the configuration, not of the command,
and the table is gone, so the check is not applicable (design review, G1).
`make layout-unchanged`, an own check, shows that the final DEF equals
release 1.2's byte for byte, and `make handoff` compares every view.

Release 1.3 is commit d84414c. `make signoff RELEASE=1` on a fresh clone of
it with an empty build folder gave SIGNOFF PASS under the release bars, with
29 checks passed, 5 not applicable (frozen among them) and nothing open. The
record check found all 16 figures equal to release 1.2's, all twelve own
checks passed (`make layout-unchanged`, and `make late-samples` with 208 of
208 runs), and the whole run took 1,808 s. `make handoff` on the same build
found all fifteen views identical to release 1.2's below their headers, the
GDS record by record without its time stamps, so the hand-off views of
release 1.3 are release 1.2's (run record "Release 1.3 sign-off" in `runs/`).
The figures in the table above hold for releases 1.2 and 1.3 as well.

The first release run, on commit 61acf70 with the frozen table, gave SIGNOFF
FAIL under the release bars with only the frozen check failed, as above, and
otherwise the same results (run record "Release 1.3", with its correction).

## Release 1.2

Release 1.2 closes two findings of the design review (L1 and L2) and changes
no function:

- The bench cases and the three fixes of release 1.1 are folded into `rtl/`
  and `tb/`, and the build applies no patch. Synthesis of the folded RTL gives
  a netlist byte-identical to release 1.1's, and `make equivalence-base`
  proves release 1.1's netlist equivalent to `rtl/`. Every bench run passes.
- The layout is made again from synthesis in the outline, macro places, pin
  plan and power grid of release 1.1. It carries 71 clusters of spare gates
  and flops on a grid, every register within 25 um of one, with the flops on
  their domains' clock trees, and 18,991 decap cells placed by a plan after
  the clock trees (specification, Decoupling capacitance and Spare cells).
  The hand-off lists every spare (`blowhole_duc_spares.csv`), so that a later
  metal-only fix needs only that list and the database.
- The bench's check after a core reset no longer assumes an ingress latency.
- Global routing derates M6 less, which brought the overflow from 9 gcell
  edges to 0.

Sign-off's frozen check kept the ports, pin shapes, pin order and outline
against release 1.1's layout, rebuilt from its commit. `make handoff` found
the LEF and the pin plan as built identical to release 1.1's, and the
integration notes list what changed for the top.

Release 1.2 is commit 35c3af0. `make signoff RELEASE=1` on a fresh clone of it
with an empty build folder gave SIGNOFF PASS under the release bars (30 checks
passed, 4 not applicable, nothing open, all 16 record items equal), all ten own
checks passed, and the whole run took 2,177 s. Its layout is identical to the
layout run's, and `make handoff` on the same build wrote the fifteen views
listed in the run record "Release 1.2" in `runs/`.

To build release 1.2 again, run `make layout` in a worktree of commit 35c3af0.
Its layout needs no earlier release, whereas its `make signoff` and `make
handoff` rebuild release 1.1 and 1.0 first. `make base` builds release 1.2's
layout in `build/base`, and `make base-handoff` writes its hand-off views there.

## Release 1.1

Release 1.1 mends three faults of release 1.0 that a reading of its RTL against
the interface specification found (design review, F1 to F3):

- A counter or flag read during the reset of its own domain returned 0. It now
  returns the last value from before the reset.
- A packet cut inside its common header counted in PACKET_DROPPED. It now
  counts in nothing, unless an error beat marked it.
- A PRB that waited in the ingress when rst_core_n fell was lost. It is now
  held and sent first after the reset.

Each fault was first written as a bench case from the documents and seen to
fail on the released RTL. In release 1.1 the cases and the fixes were patches
applied to a copy of the RTL and bench, and release 1.2 folded them into
`rtl/` and `tb/`. The layout is the routed database of release 1.0 with a
functional ECO that adds seven cells on free sites and routes
20 nets again, followed by the timing ECO stage and finishing as in release
1.0. Sign-off's frozen check found no released cell moved, removed or resized,
and the pins, their order, the outline and the clock trees unchanged. The LEF
and the pin plan as built equal release 1.0's, and the integration notes list
what changed for the top.

Release 1.1 is commit 6e7ccfc. `make signoff RELEASE=1` on a fresh clone of it
with an empty build folder gave SIGNOFF PASS under the release bars (30 checks
passed, 4 not applicable, nothing open), all twelve own checks passed, and the
whole run took 1,866 s. Its layout is identical to the ECO run's, and `make
handoff` on the same build wrote the fourteen views listed in the run record
"Release 1.1" in `runs/`.

To build release 1.1 again, check its commit out in a worktree, which keeps the
repository's history, and run make there: `git worktree add ../release-1.1
6e7ccfc` and `make -C ../release-1.1 layout`. Its layout rebuilds release 1.0
from commit 752790c in turn, from the shared history, so a `git archive` copy
or a shallow clone does not serve.

## Release 1.0

Release 1.0 is commit 752790c. `make signoff RELEASE=1` on a fresh clone of it
with an empty build folder gave SIGNOFF PASS under the release bars (29 checks
passed, 5 not applicable, nothing open), all ten own checks passed, and the
whole run took 1,733 s. Its layout is identical to the closure run's, and
`make handoff` on the same build wrote the fourteen views listed in the run
record "Release 1.0" in `runs/`. To build it again, run `make layout` in a
worktree or an archive of commit 752790c.

## Using it

You need the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's unit tests, the check of the integration notes' clock figures, the checks of the timing view scripts, bench with coverage, mutants, synthesis, equivalence, floorplan, placement, the floorplan and scan check, placed-netlist equivalence and early sign-off |
| `make model-tests` | the reference model's unit tests |
| `make notes-tests` | the check of the integration notes' clock figures, on a copy of the released clock report and on copies changed to fail |
| `make view-tests` | the checks of the scripts that write and check the timing views and the reset bounds, on small hand-written views, port tables, netlist and constraints and on copies changed to fail |
| `make layout` | synthesis, floorplan, placement with scan and spares, clock trees and decap, routing, the timing ECO stage, finishing, GDS and the two pictures into `build/flow` |
| `make base` | release 1.2's layout rebuilt from its commit in a worktree in `build/base`, which `make layout-unchanged` and the hand-off compare with; `make base-handoff` writes its hand-off views |
| `make equivalence-base` | release 1.2's synthesized netlist proved against `rtl/` |
| `make netlist-difference` | the register inputs whose function differs between release 1.2's synthesis and this one, with the signals that they share |
| `make signoff` | the layout (ECO stage included), release 1.2's layout rebuilt, the whole sign-off run, then the project's own checks; `RELEASE=1` applies the release bars, `RECORD=1` records the figures |
| `make signoff-scripts` | the own checks alone on the existing layout |
| `make late-samples` | every bench test and a random start with synchronizers that can take a bit one edge late, seeds 1 to 16; `make late-samples-self-test` plants binary pointers |
| `make handoff` | GDS, netlist, LEF and SPEF, Liberty of func and shift mode at SS, TT and FF, each checked against the block's own port timing, the SDC of both modes, the reset bounds, the pin plan as built (checked against the plan), the spare list, a clock report and a manifest into `build/handoff`, with every view compared with release 1.2's and the clock figures of the integration notes checked against the clock report |
| `make timing-report` | setup and hold by clock and scene, the ten worst clk_core paths and the worst hold path of each class, for run records |
| `bash tb/run_bench.sh` | the testbench runs directly, with a summary line |

`build/` is a link to a folder outside the checkout, made by hand, so that every
run starts empty. Stages are redone when the content of their inputs changes.
`make layout` takes about four minutes on four threads, `make base` about four
more, and the whole `make signoff` about 38 minutes. `make base` needs the
checkout's history, and stops with a message in a shallow clone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog of the current release, one module per file; `rtl/models/` holds the SRAM simulation models |
| `model/` | bit-exact reference model and the coefficient generator |
| `tb/`, `tests/` | testbench, traffic cases, generated vectors and the benches of the own checks |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | layout scripts by stage, the pin plan and the hand-off views |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## RTL freeze

The RTL is frozen at commit dece4de. From then on an RTL change needs a reason
from a sign-off report, a review finding or a failing test, named in its commit
message. One change has been made since: the carrier passes its output valid
only after the clear that follows an enable, because test=carrier_reset showed
a pre-reset sample in the first word after carrier 0 was enabled again behind
rst_core_n. The outline did not move. The three fixes of release 1.1 were
patches first, each named with its failing run in its commit message, and
are in `rtl/` since release 1.2.

## Closed and open

Closed: the specification, reference model and full RTL; thirteen bench runs
checked against the model, with mutants and coverage in CI; constraints for
both modes; the fixed outline, pin plan, power grid, eight scan chains, clock
trees, routing, the ECO stage and GDS; the whole sign-off run in both modes at
SS, TT and FF with SIGNOFF PASS; the own checks in `make signoff`; the hand-off
views with the pin plan as built, the reset bounds and the clock figures;
release 1.1 with the three fixes, the functional ECO on the released layout and
a run that enables carrier 0 with traffic right after power-up; release 1.2
with the fixes folded into `rtl/`, a new layout with spare clusters and decap,
the spare list in the hand-off, and global-route overflow at 0; release 1.3
with every crossing simulated with late synchronizer samples, the bounds that
they move restated, every hand-off view equal to release 1.2's, and SIGNOFF
PASS under the release bars; release 1.4 with the timing of a setting changed
with traffic stated, the model applying it there, test=settings, and SIGNOFF
PASS under the release bars; release 1.5 with every timing view checked
against the block and passing, shift-mode views, reset bounds exact through
the views, the asynchronous fall of the five outputs at a reset stated with
its delay, and the notes' clock figures checked against the clock report.

Open: nothing; `signoff/pending` is empty. Weaknesses that pass but deserve
attention: power, IR drop and the macro paths rest on the macros' typical-only
views and are estimates; the IR drop assumes the top's M8 straps every 21.6 um;
ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only, and the
register files are black boxes in the GDS; the sign-off DRC samples 44 of the
220 windows; the reset pins' bounds are an SDC of their own beside the
Liberty views; mutants 15 and 21 survive and
are argued equivalent in the closure record, not proved. From release 1.1:
STATUS.overflow cannot be set from the pins, so its hold through rst_core_n is
not really tested; test=power_up does not check the entries lost while the
eAxC map is at its defaults. From release 1.2: ASAP7's decap has no capacitance
figure, so its effect on dynamic drop is not judged; the decap's reserve for
later cells is sized from one run; no metal-only fix has yet been routed with
the spares, and their 25 um reach rests on the flow's wire RC; the bench's
bound after a core reset (8 beats) is tested only by the full-buffer cases.
From release 1.3: the late-sample models cannot show a sample that stays
metastable for more than a cycle, and no MTBF is given, since the ASAP7 flops
have no metastability data; the settings channels' acknowledge synchronizers
almost never see a change within 800 ps of a clk_cfg edge (2 late samples in
208 runs), because each domain answers within 7.7 ns of the clk_cfg edge that
raised the request; the late case of the 120 ns snapshot age was not reached
(88.1 ns at most by a probe); the late-sample runs use the four-state
simulator only, and the sign-off bench keeps the two-edge wrappers. From
release 1.4: in test=settings the late starts of a settings transfer (S + 7
and S + 8) never occur, because the core answers about 3 ns after the clk_cfg
edge; a RENORM_REF change alone with E between two acceptances cannot tell E
from E + 1, which give the same first transfer; the apply edge is placed at
four fixed points, on and between acceptance edges, not at random phases; the
vectors assume the nominal clock ratio; and the testbench runs clk_core at
0.942 ns, 1061.6 MHz, because the 1 ps time precision rounds its half period.
From release 1.5: the timing views are exact at the block's own port drive
(BUFx4_ASAP7_75t_R) and loads (5 and 10 fF); at two other drives and loads the
func views stay within 1 ps of the block, but the shift views are up to 2.2 ps
optimistic at scan_in[5], since the check arcs' dependence on slew is not
derated; the views and their check time the same wrapper, and no top-level run
has read the views; the fall of a reset pin to an output is added up from
three parts, because the router's timer does not follow clear arcs, and its
early first part is scaled from the late one; each reset pin is bounded to one
clk_core period, which is conservative for its paths into slower clocks; the
notes' reset-to-output delays are copied from the check's output and not
checked by `make handoff`.
