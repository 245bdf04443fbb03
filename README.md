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
signoff` on a fresh copy of commit 2ddf25d gave SIGNOFF PASS (29 checks passed,
5 not applicable) and all nine own checks passed ("Hold repair on extracted
wires" in `runs/`). Later commits change no input of the sign-off run.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Setup, func, every clock, SS/TT/FF | met | worst +38.2 ps (clk_core, SS) | sign-off, 2ddf25d |
| Setup, shift (scan_clk), SS/TT/FF | met | worst +3,955.4 ps | sign-off, 2ddf25d |
| Hold, func and shift, SS/TT/FF | met | worst +12.9 ps (func and shift, FF) | sign-off, 2ddf25d |
| Shift hold by pin at FF (R7) | met | D +20.6, SI +13.4, SE +25.6 ps in the flow's extraction | own script, 2ddf25d |
| Hold buffers | under 8% of cell area | 2.31% (scan 0.62, macro 0.66, port 0.60, crossing 0.32, other 0.10) | own script, 2ddf25d |
| Skew per domain at SS, all sinks with macro clock pins | 80 ps | core 21.2, fh 8.0, smp 8.0, cfg 4.2 ps | sign-off, 2ddf25d |
| Insertion delay at SS | 350 ps on clk_core and clk_smp | 218.9 and 142.1 ps | sign-off, 2ddf25d |
| Static IR drop per rail at SS | 2% (12.6 mV) | VDD 1.62%, VSS 1.65% (estimate: typical-only macro views) | sign-off, 2ddf25d |
| SLVT share | at most 35% of cells | 2.9% | own script, 2ddf25d |
| Utilization | 53% at the floorplan | 53.2% at the floorplan, 55.8% routed | sign-off, 2ddf25d |
| Outline | 2:1, long edge north | core 196.56 x 98.28 um, die 198.72 x 102.60 um | sign-off, 2ddf25d |
| Return port to FIFO write | at most 26 core cycles | 22, fixed over 600 words | own script, 2ddf25d |
| Sustained output | at most 1.08 core cycles a sample | 1.000 | bench run `test=capacity` |
| Size | about 50,000 cells | 40,981 synthesized at TAPS = 39, the longest allowed; 47,679 placed | sign-off, 2ddf25d |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing check |
| Scan | 8 chains within 10% | 1,411 to 1,412 flops, 3 lockup latches, all shift end to end | own script |
| Coverage | 90% of lines and branches | 99.2% and 99.0% | sign-off coverage check |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants check |
| Power in the workload at SS | (recorded) | 90.7 mW, 71.0 mW of it the macros (estimate) | sign-off, 2ddf25d |

## Using it

You need the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage, mutants, synthesis, equivalence, floorplan, placement, the floorplan and scan check, placed-netlist equivalence and early sign-off |
| `make layout` | synthesis, floorplan, placement, clock tree, routing and GDS into `build/flow` |
| `make signoff` | the layout, the whole sign-off run, then the project's own checks |
| `make signoff-scripts` | the own checks alone on the existing layout |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and the SDC of both modes into `build/handoff` |
| `bash tb/run_bench.sh` | the testbench runs directly, with a summary line |

`build/` is a link to a folder outside the checkout, made by hand, so that every
run starts empty. Stages are redone when the content of their inputs changes.
Synthesis to GDS takes under three minutes on four threads, and the whole
sign-off run about 30 minutes.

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
both modes; the floorplan, pin plan, power grid, eight scan chains, clock trees,
routing and GDS; the whole sign-off run in both modes at SS, TT and FF with
SIGNOFF PASS; the own checks in `make signoff`; the hand-off views.

Open: nothing stands in `signoff/pending`. Weaknesses that pass but deserve
attention: the post-route hold repair is a single pass whose result the flow
does not compare with its margin; power, IR drop and the macro paths rest on the
macros' typical-only views and are estimates; the IR drop assumes the top's M8
straps every 21.6 um; ASAP7 has no LVS deck, so LVS traces metal to the cells'
pins only, and the register files are black boxes in the GDS; the sign-off DRC
samples 44 of the 220 windows; the Liberty views leave out the reset ports'
maximum-delay bounds, which the top must apply again.
