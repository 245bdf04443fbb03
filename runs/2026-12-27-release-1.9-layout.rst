Release 1.9 layout
==================

Run: ``make signoff RECORD=1 RUN="Release 1.9 layout"`` on a fresh full clone
of commit c9e8172 with an empty build folder, four threads (eight for the
metal-only ECO stage's routing), with CI running on another clone beside it.
The same build was then brought to commit c677007, which changes no input of
the layout or of the sign-off, for ``make handoff``, ``make timing-report``
on the final layout and on release 1.2's, and ``make gds-difference``. The
whole ``make signoff`` took 2,641 s, of which the sign-off command took
2,101 s and the rebuild of release 1.2 about 300 s.

Release 1.9 sets ID to 0x0D0C_0101 (design review, P1). ``make
netlist-difference`` found one register input whose function changes between
release 1.2's synthesis and that of the patched RTL, ``cfg_rdata[8]``'s D.
``make eco-plan`` looked for a single spare gate of the regs clusters that
mends it, with a net of the register file's own logic as its second input,
and chose the nearest. The metal-only ECO stage applied the result to release
1.2's final database.

Verdict
-------

::

  eco-plan: PASS, eco/id_revision.eco follows from the netlist difference
  metal: PASS, 1 spares used, 4 nets routed again
  PASS  frozen       7 of 7 items passed, 200 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  rtl          7 of 7 items passed, 1768 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       12 of 12 items passed, 141 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS blowhole_duc: 30 passed; not applicable: antenna, rebuilt, levels, record
  signoff: command exited with 0 in 2101 s
  signoff-scripts: 12 passed, 0 failed

The frozen check against release 1.2's final DEF found no change of ports,
placement, base layers, pins, pin order, outline or clock trees, with 0 cells
added, removed, resized or moved and 4 nets routed again, which are the
configuration's goals. Equivalence of the final netlist with the patched RTL's
synthesis passed, and so did the RTL check. ``runs/signoff.csv`` now holds
this run's figures. Against release 1.2's they differ in two: 40,980
synthesized cells in place of 41,013, because synthesis of the patched RTL
restructured the read multiplexer, and 247,409 um of wire in place of
247,400 (rounded in the record). Setup (+38.1 ps), hold (+13.0 ps), power
(90.8 mW) and every area are unchanged.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Register input that changes
     - ``u_regs.cfg_rdata[8]``, D: ID's bit 8 becomes 1
   * - Spare used
     - ``spare_regs_05_and2_0`` (AND2x2_ASAP7_75t_R) of cluster ``spare_regs_05``, at (94.0, 8.9) um, about
       3 um from the gates that it joins
   * - Inputs
     - A from ``u_regs._0739_``, the read value's last factor, and B from ``u_regs._0666_``, the register file's
       decode of cfg_addr other than 0, both taken off the tie net ``spare_regs_05_high``
   * - Output
     - new net ``eco_u_regs_cfg_rdata_8_D`` to pin E of ``u_regs._1576_`` (AND5), which forms the inverted read
       value of bit 8
   * - dont_touch
     - cleared on the spare and on ``spare_regs_05_high``, and set on both again after routing
   * - Cells
     - none added, moved, resized, renamed or removed; decap and fill kept

.. list-table:: Routed length of the touched nets in um
   :header-rows: 1

   * - Net
     - Release 1.2
     - Release 1.9
   * - ``eco_u_regs_cfg_rdata_8_D`` (new)
     - none
     - 2.48
   * - ``u_regs._0666_``
     - 0.12
     - 4.62
   * - ``u_regs._0739_``
     - 0.99
     - 3.67
   * - ``spare_regs_05_high``
     - 3.13
     - 3.15

The change added 9.7 um of wire, and the router met no violation. The
eco-plan sum of Manhattan distances from the spare to its three gates was
10.6 um.

Changed paths
-------------

``make timing-report`` gives the worst path through each net of the ECO
file, on the flow's extraction, before (release 1.2's final layout) and
after. Slacks are in ps, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Net
     - Mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``eco_u_regs_cfg_rdata_8_D``
     - func
     - none
     - +4,195.0 (cfg_addr[0] to cfg_rdata[8])
     - none
     - +74.6 (cfg_addr[3] to cfg_rdata[8])
   * - ``eco_u_regs_cfg_rdata_8_D``
     - shift
     - none
     - +4,203.4
     - none
     - +66.4
   * - ``u_regs._0666_``
     - func
     - +4,294.7 (to cfg_rdata[0])
     - +4,260.1 (to cfg_rdata[8])
     - +60.1 (to cfg_rdata[0])
     - +62.3 (to cfg_rdata[0])
   * - ``u_regs._0666_``
     - shift
     - +4,303.1
     - +4,268.5
     - +51.9
     - +54.1
   * - ``u_regs._0739_``
     - func
     - +4,230.1 (to cfg_rdata[8])
     - +4,195.0
     - +81.2 (from reg_nco_freq_c0[8])
     - +95.6
   * - ``u_regs._0739_``
     - shift
     - +4,238.5
     - +4,203.4
     - +81.2
     - +95.6

Every new path is longer than the path that it joins, so hold rose where it
changed, and the paths that end at cfg_rdata[0] through the decode gained
2.2 ps of hold from the extra load. The stage's check of every endpoint class
against the margins of release 1.2's timing ECO passed with the same worst
figures as release 1.2: hold +13.2 ps on SI, +15.4 ps on D in func and
+18.7 ps in shift, setup +32.7 ps at SS. shift-hold-split's figures are
release 1.2's: D +18.7 ps, SI +13.2 ps and SE +30.9 ps at FF. The hold-buffer
share stays 2.25%, with the used spare counted as a standard cell (it reads
two signals, so it is no hold buffer), and skew, insertion delay, IR drop
(VDD 1.62%, VSS 1.65%) and power are release 1.2's.

GDS layers
----------

``make gds-difference`` compared release 1.2's final GDS with this one, each
layer flat::

  gds_difference: M2 drawing (20/0) differs in 7 polygons, 0.0621 um2
  gds_difference: V1 drawing (21/0) differs in 5 polygons, 0.0016 um2
  gds_difference: V2 drawing (25/0) differs in 9 polygons, 0.0029 um2
  gds_difference: M3 drawing (30/0) differs in 8 polygons, 0.0584 um2
  gds_difference: V3 drawing (35/0) differs in 6 polygons, 0.0026 um2
  gds_difference: M4 drawing (40/0) differs in 4 polygons, 0.0774 um2
  gds_difference: V4 drawing (45/0) differs in 2 polygons, 0.0012 um2
  gds_difference: M5 drawing (50/0) differs in 1 polygons, 0.0495 um2
  gds_difference: 8 of 37 layers differ: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing

No layer below M1 and neither M1 nor the layers above M5 changed, which the
frozen check's base layers confirm for the cells.

Hand-off
--------

``make handoff HANDOFF_RUN="Release 1.9 layout"`` on c677007 rebuilt release
1.8 from its commit in ``build/previous`` (its final DEF byte for byte release
1.2's) and took 948 s in all. It stopped at the notes check, whose tables
still held release 1.8's figures in nine places, all of them port hold slacks
of shift mode at FF. The tables were written again from this run's clock
report with ``scripts/handoff_notes.py write``, and the notes' text says what
the metal-only change did, after which ``make handoff`` passed in 49 s with a
manifest of 21 views. Every planted copy of its checks failed as it must.

Against release 1.8, 14 views differ, each as declared: the GDS, the netlist,
the spare list, the six Liberty views, the three SPEF files, the func SDC and
the clock report. The func SDC differs in the reference pins of 151 lines, the
clk_cfg port budgets, and in no other line. Seven views are identical: the
LEF, the pin plan, the shift SDC, the reset bounds, the chain list and both
register-file models. Against release 1.2, the LEF and the pin plan are
identical.

The insertion delays in the clock report are release 1.8's to 0.1 ps. The
port hold at FF moved in shift mode alone, by 0.1 ps in most groups and by
6.7 ps up at ``ifft_tx_data[16]`` (54.0 ps) and down at ``ifft_rx_ready``
(66.1 ps). The cfg inputs keep 37.5 ps in func and 25.7 ps in shift, at
cfg_wdata[11].

Not checked
-----------

The reach of the spares for clk_core paths (25 um) is still judged and not
routed, because this change used a spare 3 um from its gates on a clk_cfg
path with more than 4 ns of setup slack. No spare flop was used.
