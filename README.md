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
SRAM macros. The current release is 1.11. Its layout is release 1.9's, which
gives the ID register its fields as a metal-only change on one spare cell of
release 1.2's layout, with the layout's decap and the other spare cells kept.
Since release 1.10 the checkout builds release 1.2's layout from its own RTL
and layout stages, so that the change needs no history. Release 1.11 adds
bench checks of three settings timings and changes no RTL or layout. The
[release notes](doc/release_notes.rst) give the changes of every release.

![Routed layout](doc/images/blowhole_duc_final.png)

The picture shows the routed block of releases 1.9 to 1.11, which differs
from release 1.2's only in the wires of four nets around one spare AND gate. The eight
entry-buffer macros stand in the south-west corner and the two output-FIFO
macros at the east edge, and the north band holds the port registers under the
360 north pins. [A second picture](doc/images/blowhole_duc_final_spares.png)
marks the 71 spare clusters in magenta and the decap in teal. `make layout`
draws both.

## Targets and results

The figures were recorded by `make signoff RECORD=1` on a fresh clone of commit
c9e8172 with an empty build folder (run "Release 1.9 layout", whose figures
`runs/signoff.csv` holds). They equal those of release 1.2's layout (run
"Release 1.2 layout") except the synthesized cell count, since synthesis of
the patched RTL restructured the read multiplexer. The sign-offs of release
1.9 on commit b6251ef (run "Release 1.9 sign-off"), of release 1.10 on
commit 0e5129a (run "Release 1.10 sign-off") and of release 1.11 on commit
5f48ccc (run "Release 1.11 sign-off"), the last two on shallow clones, found
all 16 recorded figures equal. Coverage and mutants, which `runs/signoff.csv`
does not hold, were the same in all three. SS is 0.63 V and 100 C, with 5%
OCV and the specification's uncertainty. The
[runs table](runs/README.rst) lists every run.

| Target (the specification's) | Limit | Result | Run |
|---|---|---|---|
| Setup, func, every clock, SS/TT/FF | met | worst +38.1 ps (clk_core, SS) | Release 1.9 layout, Release 1.9 sign-off |
| Setup, shift (scan_clk), SS/TT/FF | met | worst +3,742.8 ps in the flow's extraction | Release 1.9 layout, Release 1.9 sign-off |
| Hold, func and shift, SS/TT/FF | met | worst +13.0 ps (func and shift, FF) | Release 1.9 layout, Release 1.9 sign-off |
| Shift hold by pin at FF (R7) | met | D +18.7, SI +13.2, SE +30.9 ps in the flow's extraction | own script, Release 1.9 layout |
| Hold buffers | under 8% of cell area | 2.25% (crossing 0.28, macro 0.68, port 0.55, scan 0.60, other 0.14) of the cells without spares | own script, Release 1.9 layout |
| Skew per domain at SS, all sinks with macro clock pins | 80 ps | core 19.3, fh 10.9, smp 12.1, cfg 11.4 ps | own script, Release 1.9 layout |
| Insertion delay at SS | 350 ps on clk_core and clk_smp | 215.9 and 138.0 ps (largest) | own script, Release 1.9 layout |
| Static IR drop per rail at SS | 2% (12.6 mV) | VDD 1.62%, VSS 1.65% (estimate: typical-only macro views) | Release 1.9 layout, Release 1.9 sign-off |
| SLVT share | at most 35% of cells | 2.9% | own script, Release 1.9 layout |
| Utilization | 53% to start | 53.2% at the floorplan (ceiling 56%), 55.7% routed, with spares 0.77% and decap 23.58% of the core on top | own script, Release 1.9 layout |
| Outline | 2:1, long edge north, die at most 20,390 um2 | core 196.56 x 98.28 um, die 198.72 x 102.60 um (20,389 um2), as release 1.1 | Release 1.9 layout, Release 1.9 sign-off |
| Return port to FIFO write | at most 26 core cycles | 22, fixed over 600 words | own script, Release 1.9 layout |
| Sustained output | at most 1.08 core cycles a sample | 1.000 | bench run `test=capacity`, Release 1.9 layout |
| Size | about 50,000 cells | 40,980 synthesized at TAPS = 39, the longest allowed, 47,382 placed and 1,349 spares, one of them in use | Release 1.9 layout, Release 1.9 sign-off |
| Signal layers | M1 to M7 | M2 to M7 | routing check, Release 1.9 layout |
| Scan | 8 chains within 10% | 1,411 to 1,412 flops, 3 lockup latches, all shift end to end, no spare flop on a chain | own script, Release 1.9 layout |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | coverage check, Release 1.9 layout, Release 1.11 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | mutants check, Release 1.9 layout, Release 1.11 sign-off |
| Power in the workload at SS | (recorded) | 90.8 mW, 71.0 mW of it the macros (estimate) | Release 1.9 layout, Release 1.9 sign-off |

## Building, signing off and handing off

You need the tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy and pytest, and the `signoff` command,
which is the project's sign-off. Only its SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: patched sources, model unit tests, bench with coverage, late-sample runs (seeds 1 and 2), mutants, synthesis, equivalence, floorplan, placement, the floorplan and scan check, placed-netlist equivalence and early sign-off |
| `make sources` | `rtl/` and `tb/` copied to `build/src` with the patches of `eco/` applied, and `build/src/design.json` written from `design.json` for the copy, which every build, simulation and sign-off check reads |
| `make model-tests` | the reference model's unit tests |
| `make layout` | release 1.2's layout built, the check that the ECO file follows from the netlist difference, the metal-only ECO stage on release 1.2's final database, GDS and both pictures into `build/flow` |
| `make base` | release 1.2's layout built in `build/base` from `rtl/` without the patches and the layout stages of `flow/`: synthesis, floorplan, placement, clock tree, routing, timing ECO and finishing (`make base-synth`, `base-floorplan`, `base-place`, `base-clock`, `base-route`, `base-eco` stop after a stage, and `make base-gds` adds its GDS). It is the start of the ECO and of the frozen check. |
| `make base-unchanged` | one of the own checks: the final DEF of `make base` must have the sha256 of release 1.2's final DEF, which `flow/base.mk` holds with the name of the run that gave it |
| `make base-from-commit` | release 1.2's layout rebuilt from its commit 35c3af0 in a worktree in `build/base-commit`, with its sha256 and whether the tree-built base equals it |
| `make base-handoff` | release 1.2's hand-off views, written in `build/base-commit` from its commit |
| `make previous`, `make previous-handoff` | release 1.10's layout and hand-off views, rebuilt from its sign-off commit 0e5129a in `build/previous` |
| `make netlist-difference` | the register inputs whose function differs between release 1.2's synthesis and this one, with the signals that they share |
| `make eco-plan` | derives the ECO file again from that difference and release 1.2's layout, and fails unless it equals `eco/id_revision.eco` (`WRITE=1` rewrites it) |
| `make equivalence-base` | release 1.2's synthesized netlist proved against `rtl/`, which holds release 1.2's RTL |
| `make signoff` | the patched sources, synthesis, the layout, release 1.2's layout, the scan chain list, the whole sign-off run, then the own checks. `RELEASE=1` applies the release bars, and `RECORD=1` records the figures. |
| `make signoff-scripts` | the own checks alone on the existing layout |
| `make late-samples` | the test of each bench run of `design.json`, the power-up test and a random start, with synchronizers that can take a bit one edge late, seeds 1 to 16 |
| `make handoff` | GDS, netlist, LEF, SPEF, Liberty of func and shift mode at SS, TT and FF, the SDC of both modes, the reset bounds, the pin plan as built, the spare list, a clock report, the scan chain list, the register files' models and a manifest into `build/handoff`, with each timing view checked against the block's own port timing at three drives and loads, the pin plan against the plan, the chain list against the scan shift simulation, the models against those that the gate simulations read, every view compared with release 1.2's (the views that the ECO changes declared with their reasons, the SDCs in their reference pins alone) and with release 1.10's (none may differ), and the integration notes' figures checked against the clock report and view checks. Each of these checks is also run on a planted copy, which must fail. |
| `make timing-report` | setup and hold by clock and scene, the ten worst clk_core paths, the worst hold path of each class and the worst paths through the nets of the ECO file, for run records. It fails on any path between clk_fh and clk_smp, which no constraint bounds, and is one of the own checks. |
| `bash tb/run_bench.sh` | the bench runs of `design.json` directly, or the runs given (for example `+test=status_race`), with a summary line |

`build/` is a link, made by hand, to a folder outside the checkout, so that
every run starts empty. Stages are redone when the content of their inputs
changes. On four threads, with CI beside it, the whole `make signoff` took
2,746 s in the run "Release 1.11 sign-off" (2,271 s of it the sign-off
command) and 2,921 s in the run "Release 1.10 sign-off", which had another
hand-off beside it for its first 20 minutes. About 300 s of each went to
building release 1.2, and the metal-only ECO stage takes under a minute.
`make handoff` then took 1,256 s in the run "Release 1.11 sign-off", with
release 1.2 and release 1.10 rebuilt from their commits.

`make layout`, `make signoff` and CI need no history and run in a shallow
clone. `make base-from-commit`, `make base-handoff`, `make previous`,
`make previous-handoff` and `make handoff` rebuild release 1.2 or 1.10 from
its commit in a worktree, so they need the history. In a shallow clone
`make handoff` stops before it writes any view:

```
history: FAIL, commit 35c3af0 is not in this checkout's history
history: the hand-off compares with release 1.2 (35c3af0) and release 1.10 (0e5129a), each rebuilt from its commit
history: fetch the history (git fetch --unshallow) and run again
```

The release notes say how to build an earlier release from its commit.

## Repository layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review table, release notes |
| `rtl/` | SystemVerilog of release 1.2, one module per file, and the SRAM simulation models in `rtl/models/` |
| `eco/` | the RTL and bench patches of release 1.9 and the ECO file of the metal-only change |
| `model/` | bit-exact reference model and the coefficient generator |
| `tb/`, `tests/` | testbench, traffic cases, generated vectors, the benches of the own checks and the faults that the sign-off plants to see the own checks fail (`tests/cases/faults`) |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | layout scripts by stage, the pin plan and the hand-off views |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, the planted faults (`blowhole_duc.faults.toml`) and the open items (`signoff/pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## RTL freeze

The RTL is frozen at commit dece4de. An RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit
message. Since the freeze, the carrier passes its output valid only after the
clear that follows an enable, because test=carrier_reset showed a pre-reset
sample in the first word after carrier 0 was enabled again behind rst_core_n.
The three fixes of release 1.1, each named with its failing run, are in `rtl/`
since release 1.2. Release 1.9 changes the ID register's value alone (design
review, P1), as a patch in `eco/` that make applies to a copy with the bench's
expected value, so that `rtl/` stays release 1.2's and `tb/` release 1.8's. The
outline did not move.

## Closed and open

Every target above is met, and the sign-off command gives SIGNOFF PASS in both
modes at SS, TT and FF under the release bars, with the frozen check holding the
metal-only change to release 1.2's base layers. The specification, the reference
model, the RTL, the twelve bench runs checked against the model with coverage
and mutants, the constraints, the layout with spares and decap, the metal-only
ECO, the own checks and the checked hand-off, with its chain list and
register-file models, are closed. No target is open, and `signoff/pending` is
empty. The first start after a new FIFO_THRESHOLD, a PRB_COUNT change inside a
section of numPrbu = 0 and SETTINGS_STATUS against a domain reset, which no run
checked before release 1.11, are checked in `test=carrier`, `test=malformed`
and `test=registers` (each also runs alone, as `+test=threshold_change`,
`+test=prb_count_change` and `+test=status_race`), and in the late-sample runs.
The sign-off's faults check sees each of the thirteen own checks fail on a
fault planted in its input (`signoff/blowhole_duc.faults.toml`), and
`make handoff` runs its own checks on planted copies, which must fail.

The sign-off command reports these of its checks not applicable, so they judge
nothing in the run.

| Check | Reason |
|---|---|
| antenna | the kit has no antenna rules, so no antenna is checked (the first row below) |
| rebuilt | no view is committed, since the hand-off views are built from the layout and compared with release 1.2's and release 1.10's by `make handoff` |
| levels | the block holds no hardened block of its own, and the ten register files are the kit's macros |

The rows below are open items, items that no run checks, and caveats of checks
that pass.

| Item | Figure | Cause | Run |
|---|---|---|---|
| Antennas are checked nowhere, in the sign-off or in the ECO stage | none | the kit has no antenna rules, so the top's antenna check must cover the block's routing (integration notes, Antennas) | Release 1.6 sign-off |
| Each own check is seen to fail on one planted fault of one kind | 13 faults | a fault of another kind may still pass a check | Release 1.10 sign-off |
| That the plain bench misses output-FIFO pointers crossed in binary is no longer run again | 26 of 26 plain runs passed | the fault shows only that the late samples catch them | Late synchronizer samples |
| The hand-off's checks of counts inside its sessions (nets, pins, arcs, the manifest's headers) have no planted case | none | only the checks that compare a view with its reference are planted | Release 1.9 sign-off |
| Power, IR drop and the macro paths are estimates | 90.8 mW, VDD 1.62%, VSS 1.65% | the macros have typical-only views | Release 1.2 layout |
| IR drop assumes the top's M8 straps | every 21.6 um | M8 and M9 belong to the top's grid | First sign-off of the routed block |
| LVS traces metal to the cells' pins only, and the register files are black boxes in the GDS | 10 macros | ASAP7 has no LVS deck, and the kit gives no layout for the macros | Closure with the ECO stage |
| Sign-off DRC samples the die | 44 of 220 windows | the sign-off command samples its windows | Release 1.6 sign-off |
| The reset bounds are an SDC of their own beside the Liberty views | none | the timing models leave the bounds out | Release 1.0 |
| Mutants 15 and 21 survive, argued equivalent but not proved | 28 of 30 | neither changes a port once the carrier masks its output valid | Closure with the ECO stage |
| The hold of STATUS.overflow through rst_core_n is not really tested | none | STATUS.overflow cannot be set from the pins | Release 1.1 functional ECO |
| test=power_up does not check the first entries after power-up | none | it skips the entries lost while the eAxC map is at its defaults | Release 1.1 functional ECO |
| The decap's effect on dynamic drop is not judged | decap 23.58% of the core | ASAP7's decap has no capacitance figure | Release 1.2 layout |
| The decap's reserve for later cells may be short | 5% of each bin | sized from one run without decap (1,070 cells added) | Release 1.2 layout |
| The spares' reach on clk_core paths is judged, not routed | 25 um judged; the one spare in use lies 3 um from its gates, with 9.7 um of new wire, on a clk_cfg path with 4,195 ps of setup slack | release 1.9's change needed a spare on a clk_cfg path alone, and the reach rests on the flow's wire RC at SS for an x1 gate | Release 1.9 layout, Release 1.9 sign-off |
| No spare flop has been put to use | 71 spare flops | a used spare flop must also keep the scan plan (integration notes, Spare cells), and none has been tried | Release 1.9 layout, Release 1.9 sign-off |
| That only the metal layers changed rests on the frozen check and `make gds-difference`, not on the hand-off | 8 of 37 GDS layers differ, M2 to M5 and V1 to V4 | the hand-off lets the netlist, GDS and SPEF differ from release 1.2's as views that the change may move | Release 1.9 layout, Release 1.9 sign-off |
| The patches of `eco/` reach `rtl/` and `tb/` alone | none | a patch of another folder, or a new file under `rtl/` that `design.json` does not match, would not be built | Release 1.9 layout, Release 1.10 sign-off |
| Both hand-off compares rebuild a release from its commit, so `make handoff` needs the history | 2 commits (35c3af0, 0e5129a) | release 1.2's views are kept as its own commit wrote them, and release 1.10's are not committed | Release 1.10 sign-off, Release 1.11 sign-off |
| The base is held to release 1.2's by its final DEF alone | 1 sha256 | the database and netlist of `make base` are compared with the commit rebuild's only in the run record | Release 1.10 sign-off |
| A build folder copied from another checkout redoes every stage | none | the stages' checksums hold the absolute paths of their inputs | Release 1.9 layout, Release 1.9 sign-off |
| The threshold checks time every change outside the late-sample window, so their late alternatives never occur | 0 of 112 timed changes taken late (seeds 1 to 16) | each check must have exactly one correct edge, so the apply edge and the word's join at the fourth clk_smp edge are not exercised there | Release 1.11 sign-off |
| A PRB in progress when a lowered PRB_COUNT is applied was always dropped, never written | 48 of 48 dropped (seeds 1 to 16) | the parser takes a PRB two clk_fh edges after its last beat at the earliest, and the bench places the apply edge on the PRB's beats | Release 1.11 sign-off |
| The PRB_COUNT checks cover one carrier, one format and one packet layout | carrier 0, BFP8, a section from PRB 92 and one of two PRBs | each case holds the beats at a PRB boundary or places the apply edge on one PRB | Release 1.11 sign-off |
| The parser's take of a header or PRB is checked neither at its earliest edge nor at its sixteen-edge bound | pauses of 100 ns (39 clk_fh edges) | the interface specification states both edges, and the PRB_COUNT checks either hold the beats far longer or accept either outcome while a PRB is in progress | Release 1.11 sign-off |
| Five rules of the interface specification are checked by no committed run: tuser on the beat after one that ends a PRB, a write to a read-only counter leaving SETTINGS_STATUS at 1, counters reading 0 after rst_cfg_n until the next snapshot, `cfg_rdata` cleared at the first clk_cfg edge of rst_cfg_n, and scan_in ignored in functional operation | 5 rules | the fronthaul cases put tuser inside a PRB or a header, SETTINGS_STATUS is read after those writes only once a transfer would have ended, the rst_cfg_n checks read the RW registers alone, the port monitor stops during rst_cfg_n, and the testbench ties scan_in to 0 | Release 1.11 sign-off |
| The status race check chooses its write edges for the default late-sample window | 850 ps at least from the transfer's start to the domain's first edge | a window of 850 ps or more makes the check fail on its own timing, as it must | Release 1.11 sign-off |
| The bench's bound after a core reset is tested only by the full-buffer cases | 8 beats | a PRB waits in the ingress only while its entry buffer is full | Release 1.2 layout |
| A sample that stays metastable for more than a cycle is not simulated, and no MTBF is given | none | the ASAP7 flops have no metastability data | Late synchronizer samples |
| The settings acknowledge synchronizers almost never take a late sample | 2 in 208 runs | each domain answers within 7.7 ns of the clk_cfg edge that raised the request | Late synchronizer samples |
| The late case of the 120 ns snapshot age is not reached | 88.1 ns at most (probe) | no run reads an older snapshot | Late synchronizer samples |
| Late samples run in the four-state simulator only, and the sign-off bench keeps the two-edge wrappers | none | the models replace the wrappers only in the file list of the project's own runs | Late synchronizer samples |
| The late starts of a settings transfer (S + 7, S + 8) never occur in test=settings | about 3 ns | the core answers about 3 ns after the clk_cfg edge, outside the 800 ps window | Settings changed with traffic |
| A RENORM_REF change alone with E between two acceptances cannot tell E from E + 1 | none | both give the same first transfer | Settings changed with traffic |
| The apply edge is placed at fixed points, not at random phases | 4 points | each segment is timed so that E falls on and between acceptance edges | Settings changed with traffic |
| The settings vectors assume the nominal clock ratio | 10.6 to 10.63 clk_core edges a clk_cfg cycle | the segments are timed from the clock phases | Settings changed with traffic |
| The testbench runs clk_core slightly slow | 0.942 ns, 1061.6 MHz | the 1 ps time precision rounds its half period | Settings changed with traffic |
| The timing views are held to the block at three drives and loads only, and the shift views are pessimistic at the block's own | within 1 ps at all three; up to 1.9 ps pessimistic at the shift ports | a port's resistive wire cannot be expressed as a Liberty pin capacitance, so each port's arcs take the worst move over the three | Release 1.6 sign-off |
| The views and their check time the same wrapper, and no top-level run has read the views, the chain list or the models | none | the wrapper stands in for a top | Hand-off views checked against the block, Release 1.6 sign-off |
| The reset pins must stay high while test_mode is 1, which nothing in the block checks | 4 pins | their hold into the far-side notice flops is not timed in test mode, and timing it would need hold cells | Release 1.6 sign-off |
| The register files' read data is unknown to ATPG unless it models them | 640 bits | the ten macros have no bypass | Release 1.6 sign-off |
| The fall of a reset pin to an output is added up from three parts, the early first part scaled from the late one | 5 outputs | the router's timer does not follow clear arcs | Hand-off views checked against the block |
| Each reset pin is bounded to one clk_core period | 941.176 ps | the tightest of the block's bounds serves every clock of the pin, which is conservative for slower clocks | Hand-off views checked against the block |
