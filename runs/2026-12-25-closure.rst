Closure with the ECO stage
==========================

Run: ``make signoff RECORD=1`` on a fresh clone of commit 6ac2ea0 with an empty
build folder, four threads (eight for routing and the ECO), 1,609 s in all, of
which the sign-off command took 1,372 s. The timing report (``make
timing-report``, added in d290faf) and ``make handoff`` ran afterwards on the
same build. The figures below are this run's unless a column says otherwise.

Verdict::

  SIGNOFF PASS blowhole_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: command exited with 0 in 1372 s
  signoff-scripts: 10 passed, 0 failed

The record check was not applicable because this run wrote its figures to
``runs/signoff.csv``, with a last column that names the run.

What changed since the last sign-off
------------------------------------

The last whole run passed on 2ddf25d. Since then:

* Routing ends after detailed routing, and an ECO stage of its own holds the
  routed database to the hold margins and fails below them (record "ECO stage
  on the routed block").
* The outline is fixed in the floorplan settings, and the floorplan check
  fails above 56% utilization.
* The carrier passes its output valid only after the clear that follows an
  enable (RTL, 6e838fc). The bench found the fault, as described under
  Mutants below.
* The bench checks SETTINGS_STATUS during an fh reset that cuts off a second
  settings write, drives the half-band past full scale, and restarts carrier
  0 after rst_core_n with traffic running.
* The IR-drop feed points are generated from the final DEF and checked by
  ``make power-sources``.

The RTL change moved the placement, so this run is a new layout, not a replay
of 2ddf25d.

ECO stage
---------

Hold after detailed routing was already at its margin in the flow's
extraction, so the stage made no pass::

  eco: pass 0, 0 hold endpoints under margin (none), worst setup 34.8 ps
  eco: PASS after 0 of 3 passes

The hold repairs of the clock and route stages left +10.0 ps at FF, and after
detailed routing the flow's extraction read +10.6 ps. On 2ddf25d's netlist the same point was +3.0 ps,
and one ECO pass added 606 hold cells (record "ECO stage on the routed
block"). The stage's failing case, a 60 ps margin in one pass, is in that
record.

Worst endpoint of each class from the stage's report, flow's extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold func FF (ps)
     - Hold shift FF (ps)
     - Margin (ps)
   * - crossing
     - none timed
     - +20.9
     - 10
   * - macro
     - +25.0
     - +25.0
     - 15
   * - port
     - +25.1
     - +15.6
     - 10
   * - scan
     - +10.6
     - +10.6
     - 10
   * - other
     - +13.5
     - +13.6
     - 10

Setup and hold by clock
-----------------------

From the timing report, in the flow's extraction (ps). No endpoint fails, so
every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Scene
     - clk_core setup / hold
     - clk_fh setup / hold
     - clk_smp setup / hold
     - clk_cfg setup / hold
     - scan_clk setup / hold
   * - func SS
     - +34.8 / +25.6
     - +709.0 / +47.7
     - +619.6 / +54.7
     - +4,007.2 / +51.9
     - not in func
   * - func TT
     - +249.1 / +17.5
     - +867.0 / +27.5
     - +721.1 / +33.6
     - +4,235.6 / +30.2
     - not in func
   * - func FF
     - +306.8 / +10.6
     - +951.9 / +15.0
     - +768.9 / +18.7
     - +4,360.1 / +16.3
     - not in func
   * - shift SS
     - one test clock
     -
     -
     -
     - +3,930.3 / +17.9
   * - shift TT
     - one test clock
     -
     -
     -
     - +4,173.3 / +14.3
   * - shift FF
     - one test clock
     -
     -
     -
     - +4,306.7 / +10.6

The sign-off command, with its own extraction and 5% OCV, gave the worst of
each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +41.3
     - +282.8
     - +347.1
     - +26.0
     - +17.1
     - +10.3
   * - shift
     - +3,934.7
     - +4,173.5
     - +4,307.6
     - +20.0
     - +16.6
     - +10.3

Ten worst clk_core setup paths at SS
------------------------------------

All ten are the CORDIC's double iterations, one endpoint each, flow's
extraction::

   slack   cells  arrival  start                                          end
    34.8      16   1066.5  u_carrier_1.u_cordic.y_turn[5][1]/QN            u_carrier_1.u_cordic.y_stage[6][21]/D
    35.2      15   1055.3  u_carrier_1.u_cordic.y_turn[1][2]/QN            u_carrier_1.u_cordic.y_stage[2][21]/D
    35.6      20   1067.8  u_carrier_0.u_cordic.y_stage[1][1]/QN           u_carrier_0.u_cordic.y_stage[2][20]/D
    36.9      18   1074.9  u_carrier_0.u_cordic.x_turn[1][0]/QN            u_carrier_0.u_cordic.x_stage[2][21]/D
    37.6      23   1075.6  u_carrier_1.u_cordic.x_stage[2][0]/QN           u_carrier_1.u_cordic.y_stage[3][21]/D
    38.3      12   1076.6  u_carrier_0.u_cordic.x_turn[6][1]/QN            u_carrier_0.u_cordic.x_stage[7][20]/D
    39.1      18   1062.3  u_carrier_1.u_cordic.y_turn[5][1]/QN            u_carrier_1.u_cordic.y_stage[6][20]/D
    39.7      22   1065.7  u_carrier_1.u_cordic.x_stage[1][2]/QN           u_carrier_1.u_cordic.x_stage[2][21]/D
    40.1      20   1065.3  u_carrier_0.u_cordic.y_stage[1][1]/QN           u_carrier_0.u_cordic.y_stage[2][21]/D
    40.2      15   1060.6  u_carrier_1.u_cordic.y_turn[1][2]/QN            u_carrier_1.u_cordic.y_stage[2][20]/D

Each stage does two shift-and-add iterations in one cycle, so the path is two
22-bit carry chains in series, the second fed by the shifted output of the
first, ending on the top bits of x or y. The arrival includes about 210 ps of
clock insertion. Sign-off's worst setup path (+41.3 ps) is the same kind,
``x_stage[2][0]`` to ``y_stage[3][21]`` in carrier 1. The register names carry
a ``$_DFF_P_`` suffix in the netlist, left out above.

Worst hold path of each class at FF
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Slack (ps)
     - Path
     - What limits it
   * - func
     - macro
     - +25.0
     - ``u_entry_buffer.write_pointer[1][0]`` to the write address of carrier 1, slice 0
     - the macro's 50 ps hold, met with one hold cell an input
   * - func
     - port
     - +25.1
     - ``u_dac_tx.dac_data[59]`` to ``dac_data[59]``
     - the 20 ps output hold from a flop next to the pin
   * - func
     - scan
     - +10.6
     - ``u_carrier_1.u_halfband.line[576]`` to ``line[3]/SI``
     - a chain hop between neighbouring flops, held to the 10 ps margin
   * - func
     - other
     - +13.5
     - half-band ``second_a_q[100]`` to ``second_b_q[32]`` in carrier 0
     - a short register-to-register path
   * - shift
     - crossing
     - +20.9
     - ``u_regs.u_smp_status_tx.held[10]`` to ``u_regs.u_smp_status_rx.status[10]``
     - cfg tree into smp tree, both on scan_clk
   * - shift
     - port
     - +15.6
     - ``ifft_rx_valid`` to ``u_return_port.ready``
     - the input's 0 ps minimum delay in shift
   * - shift
     - scan
     - +10.6
     - as in func
     - as in func
   * - shift
     - other
     - +13.6
     - CORDIC ``z_stage[1][14]`` to ``x_turn[2][2]`` in carrier 0
     - a short register-to-register path

Crossings are not timed for hold in func, where they are false paths for hold.
Shift hold by pin at FF (own script): D +13.6, SI +10.6, SE +27.6 ps.

Hold buffers, clocks, power and outline
---------------------------------------

Hold buffers are 1.85% of the standard-cell area (limit under 8%), own script:

.. list-table::
   :header-rows: 1

   * - Class
     - func (%)
     - shift (%)
     - Either mode (%)
   * - crossing
     - 0.00
     - 0.26
     - 0.26
   * - macro
     - 0.78
     - 0.78
     - 0.78
   * - port
     - 0.45
     - 0.48
     - 0.48
   * - scan
     - 0.23
     - 0.25
     - 0.25
   * - other
     - 0.30
     - 0.08
     - 0.08
   * - used only in the other mode
     - 0.09
     - 0.00
     -

Skew over all sinks with the macro clock pins, and insertion delay, at SS (own
script, ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Skew
     - Insertion min / mean / max
   * - clk_core
     - 9,420
     - 23.9
     - 201.1 / 211.0 / 225.0
   * - clk_fh
     - 1,141
     - 12.3
     - 170.2 / 173.2 / 182.5
   * - clk_smp
     - 192
     - 9.9
     - 131.5 / 136.3 / 141.4
   * - clk_cfg
     - 571
     - 7.8
     - 125.1 / 131.9 / 133.0

Static IR drop at SS: VDD 1.62% (10.2 mV at the lower output-FIFO macro), VSS
1.65% (10.4 mV at the upper one), from the 370 generated feed points (estimate,
typical-only macro views). Power in the workload at SS: 90.8 mW, of which the
macros take 71.0 mW (estimate).

Die 198.72 x 102.60 um (20,389 um2, goal at most 20,390), core 196.56 x 98.28
um (19,318 um2). Utilization 53.2% at the floorplan (ceiling 56%) and 55.7%
routed. 40,980 synthesized cells and 47,271 placed, 7,950.8 um2 of cells, SLVT
2.8%.

Mutants
-------

The all draw catches 28 of 30 (one more proved equivalent), and the control
draw 20 of 20. Mutant 30, in which the fh settings sender starts a request
while the old acknowledge is still high, now fails test=reset_transfer: a
second PRB_COUNT write cut off by rst_fh_n read back as landed::

  ERROR 88768.4 ns: SETTINGS_STATUS 0x7 during rst_fh_n, although PRB_COUNT was
  written 4 edges after the previous write and never reached clk_fh

Mutants 15 (carrier 0's clock gate held open) and 21 (carrier 0's enable
register without the core reset) pointed at a fault of the design. The first
edge of a core reset cleared ``carrier_enable[0]`` and the carrier's
``enabled`` flop together, so the gated clock stopped without the cycle in
which ``keep`` is 0, and the pipeline valids stayed 1. When carrier 0 was
enabled again with traffic running, the combiner took the frozen output valid
in the enable cycle and added a pre-reset sample to the first word. Both
mutants give the carrier one more edge with ``keep`` at 0, which clears the
valids, so they put out the right word and the design did not. A run that
restarts carrier 0 eight times behind rst_core_n failed on the design with
seeds 1 and 2::

  ERROR 1897.0 ns: DAC word 0 of the carrier start: seen d1204e1fd1204e1f,
  expected 000000000008fff6

The carrier now ANDs its output valid with ``keep``, and test=carrier ends
with that sequence. With the fix, both mutants are equivalent to the design at
every port:

* Mutant 15 clocks carrier 0 while it is disabled. Every valid bit of the
  renormalizer, half-band and CORDIC is loaded with ``keep`` = 0 and stays 0,
  the NCO phase steps only on the half-band's ``out_next``, which ``keep``
  masks, and the delay line has its own gate, which stays closed. Every other
  register is datapath that reaches the combiner only under a valid. At the
  next enable, the clear cycle resets the delay line, the NCO phase and the
  valids in both designs, and the output valid is masked until then.
* Mutant 21 keeps ``enabled`` high for one cycle after a core reset clears the
  enable. That gives the same extra clock with ``keep`` = 0 as mutant 15, in a
  cycle in which the ports are closed by the reset and the combiner's
  pending transfers are flushed. The output valid is masked by ``keep`` in
  both designs, so the extra clear changes no port.

Neither can be caught by a test that the design passes. They stay listed as
survivors in the mutant report, and the bar (85%) is met.

Findings and what answers them
------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Answer
     - Shown by
   * - No ECO file, and the last hold repair not held to its margin
     - ``flow/blowhole_duc/eco.tcl`` as a stage of its own; the final views
       come from its database
     - this run (0 passes needed), record "ECO stage on the routed block"
       (1 pass on the older netlist, and a failing run at a 60 ps margin)
   * - The outline follows each netlist
     - core and die as numbers in the floorplan settings, derived in the
       specification, Floorplan; the floorplan check fails above 56%
     - floorplan-outline in this run (53.2%); the check failed as it should
       with the ceiling set to 50%
   * - Three mutants survive and no record names them
     - a better test for mutant 30, an RTL fix for the fault that mutants 15
       and 21 showed, and the equivalence argument above
     - mutants check in this run, 28 of 30
   * - The IR-drop points are typed in
     - generated by ``scripts/power_sources.py`` into
       ``signoff/blowhole_duc.power.toml``, checked by ``make power-sources``
     - power-sources in this run (370 points equal); it failed on a moved
       strap, a shortened pin and a layout without the FIFO's extra strap
   * - ``runs/signoff.csv`` carries another run's figures
     - written by this run with a column naming it
     - ``runs/signoff.csv``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2ddf25d (record "Hold repair on extracted wires")
     - This run (6ac2ea0)
   * - Setup, worst, sign-off
     - +38.2 ps (func SS)
     - +41.3 ps (func SS)
   * - Hold, worst, sign-off
     - +12.9 ps (FF, both modes)
     - +10.3 ps (FF, both modes)
   * - Shift hold at FF, D / SI / SE
     - +20.6 / +13.4 / +25.6 ps
     - +13.6 / +10.6 / +27.6 ps
   * - Hold buffers
     - 2.31%
     - 1.85%
   * - Skew at SS, core / fh / smp / cfg
     - 21.2 / 8.0 / 8.0 / 4.2 ps
     - 23.9 / 12.3 / 9.9 / 7.8 ps
   * - Insertion at SS, clk_core / clk_smp (max)
     - 218.9 / 142.1 ps
     - 225.0 / 141.4 ps
   * - IR drop at SS, VDD / VSS
     - 1.62% / 1.65%
     - 1.62% / 1.65%
   * - Power (estimate)
     - 90.7 mW
     - 90.8 mW
   * - Cells, synthesized / placed
     - 40,981 / 47,679
     - 40,980 / 47,271
   * - Cell area, utilization routed
     - 7,979.6 um2, 55.8%
     - 7,950.8 um2, 55.7%
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.2% / 99.0%
     - 99.7% / 99.7%
   * - ECO passes and cells added
     - no ECO stage (one repair in routing, 606 cells)
     - 0 passes, 0 cells

The hold slack is smaller than on 2ddf25d because no endpoint was under the
10 ps margin after routing, so no repair ran on extracted wires. On 2ddf25d
that repair ran unconditionally and padded 606 cells, which lifted the worst
endpoint to +12.9 ps. Sign-off's extraction read 0.3 ps less than the flow's
at the worst endpoint (+10.3 against +10.6 ps), inside the margin.

What was not checked
--------------------

* The sign-off DRC ran on 44 of the 220 windows, and 26,248 markers in 12 rules
  that stock ASAP7 blocks also break were not judged.
* ASAP7 has no LVS deck. The metal was traced to the cells' pins, and the
  register files are black boxes in the GDS.
* Power, IR drop and every path through a register file rest on typical-only
  macro views (estimates).
* The ECO stage's setup repair and its router fallback did not run here,
  because neither was needed.
* Equivalence left 1,138 of 36,923 compare points in the CORDIC to 20,000
  random cycles, not a full proof.
* No run enables a carrier with traffic running right after power-up. The
  output-valid mask covers that case by construction, but no test shows it.
