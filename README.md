# Blowhole-DUC

Blowhole-DUC is the fronthaul decompressor and digital upconverter of one
polarization of an mmWave radio unit. It takes the split-7.2 U-plane of two
400 MHz NR carriers from the eCPRI MAC, expands block floating point or mu-law
resource elements for the IFFT engine, and turns the time-domain samples that
come back into one 983.04 Msps stream for the DAC transport: each carrier is
renormalized, interpolated by two in a 39-tap half-band filter and shifted by a
CORDIC rotator on its own NCO, and the two carriers are summed into an output
FIFO. It is one flat ASAP7 block, `blowhole_duc`, with four asynchronous clock
domains (clk_core 1062.5 MHz, clk_fh 390.625 MHz, clk_smp 491.52 MHz, clk_cfg
100 MHz), a scan-shift mode on scan_clk, and ten two-clock SRAM macros.

![Placed layout](doc/images/blowhole_duc_place.png)

The picture is the placed design of commit 28dc7e4: the eight entry-buffer
macros stand in the south-west corner, the two output-FIFO macros at the east
edge, and the north band holds the port registers under the 360 north pins.

## Targets and results

Figures come from the runs named in `runs/` at the commit given. The design is
**not signed off**: the clock tree, routing and the whole sign-off run are not
done yet.

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup at SS, placement | WNS no worse than -47 ps | +40.2 ps | first placement, 28dc7e4 |
| clk_fh, clk_smp, clk_cfg setup at SS, placement | within 5% of the period | +786.1, +485.5, +4,133.7 ps | first placement, 28dc7e4 |
| Size | about 50,000 cells | 40,991 synthesized at TAPS = 39 (the longest allowed) | first placement, 28dc7e4 |
| Sustained output | at most 1.08 core cycles per sample | 1.000 | bench run `test=capacity`, 28dc7e4 |
| Return port to FIFO write | at most 26 core cycles | 22 by design | RTL, 28dc7e4 |
| Utilization | 53% at the floorplan | 52.8% (54.5% placed) | first placement, 28dc7e4 |
| Outline | 2:1, long edge north | core 196.56 x 98.28 um | first placement, 28dc7e4 |
| SLVT share | at most 35% of cells | 3.1% synthesized, 4.0% placed | first placement, 28dc7e4 |
| Scan | 8 chains within 10% | 1,411 to 1,412 flops, 3 lockups | first placement, 28dc7e4 |
| Skew per domain at SS | 80 ps | not measured (no clock tree yet) | |
| Insertion delay, clk_core and clk_smp at SS | 350 ps | not measured | |
| Hold at SS, TT and FF, both modes | met | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| Static IR drop per rail at SS | 2% (12.6 mV) | not judged by sign-off yet | |
| Signal layers | M1 to M7 | M2 to M7 set in the flow | check_floorplan.py |

## Using it

You need the installed tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off and is required to judge any result.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, synthesis, equivalence, floorplan, placement, the floorplan and scan check, placed-netlist equivalence and early sign-off |
| `make synth` | synthesis into `build/synth` |
| `make floorplan place` | floorplan and placement into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench` | the testbench runs through `signoff` |
| `bash tb/run_bench.sh` | the testbench runs directly, with a summary line |

`build/` is a link to a folder outside the checkout, made by hand, so that every
run starts empty. Stages are redone when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `model/` | bit-exact reference model and the coefficient generator |
| `tb/`, `tests/cases/` | testbench, traffic cases and generated vectors |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/`, `scripts/` | layout scripts, pin plan and own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed: specification, reference model and full RTL at full size; testbench of
eleven runs checked against the model; constraints for both modes passing early
sign-off; placement at the real clock within 5% of every period at SS.

Open, each with its reason in `signoff/pending`: mutants below the bar, one
reset run whose check must follow the specification, and the reset sweeps that
the design review asks for. Clock trees, routing, GDS and the whole sign-off
run come next.
