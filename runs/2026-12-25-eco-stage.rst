ECO stage on the routed block
=============================

Run: ``make route eco finish ROUTE_THREADS=8 THREADS=4`` on the tree of commit
e36fa4d with the changes of this record, in a separate build folder that
started from the clock-tree database of the build in `Hold repair on extracted
wires <2026-12-25-hold-after-route.rst>`_. The failing case is
``make finish ECO_HOLD_MARGIN=60 ECO_PASSES=1`` on a copy of the same routed
database.

The route stage used to end with one hold repair on extracted wires, and no
step compared its result with the hold margin. Routing now stops after detailed
routing, and a stage of its own, ``eco``, holds the routed block to its
margins. It reads ``blowhole_duc_route.odb``, extracts with the platform's RC
rules, and times hold at FF and setup at SS in both modes. While an endpoint is
under its hold margin (10 ps, 15 ps at macro inputs) or a setup slack is
negative, it runs another pass, up to ``eco_passes`` (3). A pass repairs setup
where it fails and hold with the HB cells allowed, puts one hold cell in front
of any macro pin still under its margin, legalizes with the unchanged cells
locked, takes the wires off every net whose pins changed or moved, and routes
and extracts again. Finishing reads ``blowhole_duc_eco.odb``, so the final DEF,
netlist, GDS and hand-off views come from the ECO's database.

At the end the stage reports the worst endpoint of each class (crossing, macro,
port, scan, other) for hold at FF and setup at SS in each mode. If any class is
under its margin, the stage exits 1, keeps the database as
``blowhole_duc_eco_failed.odb`` and writes no ``blowhole_duc_eco.odb``, so make
redoes the stage on the next call and does not finish. ``ECO_HOLD_MARGIN`` and
``ECO_PASSES`` override the settings for a test and count in the stage's
checksum. The macro margin never falls below the plain one.

Normal run
----------

One pass reached the margins:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells added
     - Cells resized
     - Nets routed again
     - Hold func FF (ps)
     - Hold shift FF (ps)
     - Setup func SS (ps)
     - Setup shift SS (ps)
     - Endpoints under margin
   * - 0 (routed)
     - none
     - none
     - none
     - +9.6
     - +3.0
     - +33.0
     - +3,949.8
     - 2 (scan)
   * - 1
     - 606 (605 HB1xp67, 1 HB2xp67), 35.36 um2
     - 37, -0.99 um2
     - 1,283
     - +13.4
     - +13.4
     - +33.0
     - +3,949.7
     - 0

Worst endpoint of each class after the pass (flow's extraction):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold margin (ps)
     - Hold func FF (ps)
     - Hold shift FF (ps)
     - Setup func SS (ps)
     - Setup shift SS (ps)
   * - crossing
     - 10
     - none timed
     - +23.3
     - +653.8
     - +9,371.9
   * - macro
     - 15
     - +23.9
     - +23.9
     - +273.2
     - +4,307.2
   * - port
     - 10
     - +22.5
     - +21.8
     - +155.7
     - +4,019.5
   * - scan
     - 10
     - +13.4
     - +13.4
     - +632.5
     - +3,949.7
   * - other
     - 10
     - +16.1
     - +20.6
     - +33.0
     - +4,571.8

Functional mode times no hold between the clocks, so no crossing endpoint has a
hold check there. The worst hold endpoint in both modes is
``u_carrier_0.u_halfband.out_sample[0]$_DFF_P_/SI``. The router left no
violation and no antenna violation. The netlist equals the one signed off in
the earlier record (606 hold buffers, 37 resized cells), and only the wires of
the nets routed again differ. ``signoff run --only slack,electrical`` on the
final views passed both checks with +38.2 ps of setup and +12.9 ps of hold, as
before.

Failing run
-----------

With a 60 ps margin, 19,877 endpoints started under it. The one pass added
10,019 cells (889.58 um2), until hold repair reached its buffer limit, and
8,354 endpoints were still under the margin after routing. The stage failed in
28 s, and make stopped before finishing:

.. code-block:: text

   eco: FAIL func hold port slack 56.3 ps under 60.0 ps on u_return_port.rx_c1_sample[25]$_DFF_P_/D
   eco: FAIL func hold scan slack 24.3 ps under 60.0 ps on u_regs.u_fh_settings_rx.settings[5]$_SDFFE_PP0P_/SI
   eco: FAIL func hold other slack 25.3 ps under 60.0 ps on u_carrier_0.u_halfband.line[465]$_DFF_P_/D
   eco: FAIL shift hold port slack 25.1 ps under 60.0 ps on u_return_port.rx_c1_sample[25]$_DFF_P_/D
   eco: FAIL shift hold scan slack 24.3 ps under 60.0 ps on u_regs.u_fh_settings_rx.settings[5]$_SDFFE_PP0P_/SI
   eco: FAIL shift hold other slack 25.3 ps under 60.0 ps on u_carrier_0.u_halfband.line[465]$_DFF_P_/D
   eco: FAIL after 1 of 1 passes, 8354 hold endpoints under margin, worst setup 31.9 ps, database kept as blowhole_duc_eco_failed.odb
   make: *** [flow/route.mk:70: .../blowhole_duc_eco.odb] Error 1

A second call failed the same way, and ``make eco`` at the default settings
then passed on that database. At a 30 ps margin the stage passed in two passes.
The first added 9,975 cells and left two endpoints at 29.8 ps, and the second
added 1,168 cells to lift them, because hold repair pads the endpoints near the
margin as well.

Times and open points
---------------------

On 8 threads the route stage took 33 s and the ECO 18 s, of which the pass
took 6 s. The whole ``make route eco finish`` with GDS and picture took 1 min
13 s.

Setup never failed in these runs, so the setup repair of a pass did not run.
The router's fallback, which takes every signal wire off and routes again along
the kept guides when detailed routing stops, ran only in a scratch session in
which the first call was made to stop. It routed the block again in about 10 s,
and the slacks moved by up to 3 ps. The hold cells at macro pins ran only in a
scratch session with a 40 ps macro margin, where 466 pins got one and the
stage passed. The whole sign-off was not run on this layout.
