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
SRAM macros.

![Routed layout](doc/images/blowhole_duc_final.png)

The picture is the routed block: the eight entry-buffer macros stand in the
south-west corner, the two output-FIFO macros at the east edge, and the north
band holds the port registers under the 360 north pins.

## Targets and results

Figures come from the runs recorded in `runs/`. SS is 0.63 V and 100 C, with 5%
OCV and the specification's uncertainty. **The block is signed off:** `make
signoff` on a fresh clone of commit 6ac2ea0 with an empty build folder gave
SIGNOFF PASS (28 checks passed, 6 not applicable) and all ten own checks passed
(run "Closure with the ECO stage" in `runs/`, whose figures `runs/signoff.csv`
holds). The release run on 752790c repeated it under the release bars with
an identical layout (section Release 1.0), so every figure below holds for the
release as well.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Setup, func, every clock, SS/TT/FF | met | worst +41.3 ps (clk_core, SS) | closure, 6ac2ea0 |
| Setup, shift (scan_clk), SS/TT/FF | met | worst +3,934.7 ps | closure, 6ac2ea0 |
| Hold, func and shift, SS/TT/FF | met | worst +10.3 ps (func and shift, FF) | closure, 6ac2ea0 |
| Shift hold by pin at FF (R7) | met | D +13.6, SI +10.6, SE +27.6 ps in the flow's extraction | own script, closure, 6ac2ea0 |
| Hold buffers | under 8% of cell area | 1.85% (crossing 0.26, macro 0.78, port 0.48, scan 0.25, other 0.08) | own script, closure, 6ac2ea0 |
| Skew per domain at SS, all sinks with macro clock pins | 80 ps | core 23.9, fh 12.3, smp 9.9, cfg 7.8 ps | own script, closure, 6ac2ea0 |
| Insertion delay at SS | 350 ps on clk_core and clk_smp | 225.0 and 141.4 ps (largest) | own script, closure, 6ac2ea0 |
| Static IR drop per rail at SS | 2% (12.6 mV) | VDD 1.62%, VSS 1.65% (estimate: typical-only macro views) | closure, 6ac2ea0 |
| SLVT share | at most 35% of cells | 2.8% | own script, closure, 6ac2ea0 |
| Utilization | 53% to start | 53.2% at the floorplan (ceiling 56%), 55.7% routed | closure, 6ac2ea0 |
| Outline | 2:1, long edge north, die at most 20,390 um2 | core 196.56 x 98.28 um, die 198.72 x 102.60 um (20,389 um2), fixed | closure, 6ac2ea0 |
| Return port to FIFO write | at most 26 core cycles | 22, fixed over 600 words | own script, closure, 6ac2ea0 |
| Sustained output | at most 1.08 core cycles a sample | 1.000 | bench run `test=capacity`, closure, 6ac2ea0 |
| Size | about 50,000 cells | 40,980 synthesized at TAPS = 39, the longest allowed; 47,271 placed | closure, 6ac2ea0 |
| Signal layers | M1 to M7 | M2 to M7 | routing check, closure, 6ac2ea0 |
| Scan | 8 chains within 10% | 1,411 to 1,412 flops, 3 lockup latches, all shift end to end | own script, closure, 6ac2ea0 |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | coverage check, closure, 6ac2ea0 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | mutants check, closure, 6ac2ea0 |
| Power in the workload at SS | (recorded) | 90.8 mW, 71.0 mW of it the macros (estimate) | closure, 6ac2ea0 |

## Release 1.0

Release 1.0 is commit 752790c. `make signoff RELEASE=1` on a fresh clone of it
with an empty build folder gave SIGNOFF PASS under the release bars (29 checks
passed, 5 not applicable, nothing open), all ten own checks passed, and the
whole run took 1,733 s. Its layout is identical to the closure run's, and
`make handoff` on the same build wrote the fourteen views listed in the run
record "Release 1.0" in `runs/`. Later commits change documents and CI only.

## Using it

You need the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage, mutants, synthesis, equivalence, floorplan, placement, the floorplan and scan check, placed-netlist equivalence and early sign-off |
| `make layout` | synthesis, floorplan, placement, clock tree, routing and GDS into `build/flow` |
| `make signoff` | the layout (ECO stage included), the whole sign-off run, then the project's own checks; `RELEASE=1` applies the release bars, `RECORD=1` records the figures |
| `make signoff-scripts` | the own checks alone on the existing layout |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, the SDC of both modes, the reset bounds, the pin plan as built (checked against the plan), a clock report and a manifest into `build/handoff` |
| `make timing-report` | setup and hold by clock and scene, the ten worst clk_core paths and the worst hold path of each class, for run records |
| `bash tb/run_bench.sh` | the testbench runs directly, with a summary line |

`build/` is a link to a folder outside the checkout, made by hand, so that every
run starts empty. Stages are redone when the content of their inputs changes.
Synthesis to GDS takes under three minutes on four threads, and the whole
`make signoff` about 27 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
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
rst_core_n. The outline did not move.

## Closed and open

Closed: the specification, reference model and full RTL; twelve bench runs
checked against the model, with mutants and coverage in CI; constraints for
both modes; the fixed outline, pin plan, power grid, eight scan chains, clock
trees, routing, the ECO stage and GDS; the whole sign-off run in both modes at
SS, TT and FF with SIGNOFF PASS; the own checks in `make signoff`; the hand-off
views with the pin plan as built, the reset bounds and the clock figures.

Open: nothing stands in `signoff/pending`. Weaknesses that pass but deserve
attention: power, IR drop and the macro paths rest on the macros' typical-only
views and are estimates; the IR drop assumes the top's M8 straps every 21.6 um;
ASAP7 has no LVS deck, so LVS traces metal to the cells' pins only, and the
register files are black boxes in the GDS; the sign-off DRC samples 44 of the
220 windows; the Liberty views leave out the reset ports' maximum-delay bounds,
which the hand-off gives as an SDC of their own; mutants 15 and 21 survive and
are argued equivalent in the closure record, not proved; no run enables a
carrier with traffic running right after power-up.
