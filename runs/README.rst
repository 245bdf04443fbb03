Runs
====

One row a run that decided something. WNS and TNS are setup figures at SS with
5% OCV and 3% uncertainty, clk_core first. Hold, overflow and DRC come with the
clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Half-band length from the first synthesis <2026-12-25-taps-sweep.rst>`_
     - 3bb797a
     - synthesis
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 36,965 to 41,175 cells
   * - `First placement at the real clock <2026-12-25-first-placement.rst>`_
     - 28dc7e4
     - global placement
     - +40.2 (all clocks met)
     - 0
     - not run
     - not run
     - not run
     - 44,425 cells, 54.5%
   * - `First sign-off of the routed block <2026-12-25-first-signoff.rst>`_
     - aa0ca36 (the flow changes of the record)
     - GDS and sign-off (FAIL: gatesim)
     - +38.2 (func SS, clk_core)
     - 0
     - +4.1 ps (shift FF), hold buffers 1.85%
     - 0 (3 gcell edges over the adjusted capacity)
     - 0 router, 0 deck
     - 47,073 cells, 7,945 um2, 55.6%
   * - `Whole sign-off after the bench fix <2026-12-25-signoff-pass.rst>`_
     - d5c4be6
     - GDS and sign-off (SIGNOFF PASS, own checks 8 of 8)
     - +38.2 (func SS, clk_core)
     - 0
     - +4.1 ps (shift FF), hold buffers 1.85%
     - 0 (3 gcell edges over the adjusted capacity)
     - 0 router, 0 deck
     - 47,073 cells, 7,945 um2, 55.6%
   * - `Hold repair on extracted wires <2026-12-25-hold-after-route.rst>`_
     - 2ddf25d
     - GDS and sign-off (SIGNOFF PASS, own checks 9 of 9)
     - +38.2 (func SS, clk_core)
     - 0
     - +12.9 ps (func and shift FF), hold buffers 2.31%
     - 0 (3 gcell edges over the adjusted capacity)
     - 0 router, 0 deck
     - 47,679 cells, 7,980 um2
   * - `ECO stage on the routed block <2026-12-25-eco-stage.rst>`_
     - 7a60c9d (the flow changes of the record)
     - routing and ECO, no sign-off run
     - +33.0 (func SS, flow's extraction)
     - 0
     - +13.4 ps (func and shift FF, flow's extraction), 606 hold cells in one pass
     - not judged
     - 0 router
     - not judged
   * - `Closure with the ECO stage <2026-12-25-closure.rst>`_
     - 6ac2ea0
     - GDS and sign-off (SIGNOFF PASS, own checks 10 of 10), hand-off
     - +41.3 (func SS, clk_core)
     - 0
     - +10.3 ps (func and shift FF), hold buffers 1.85%, no ECO pass needed
     - 0 (11 gcell edges over the adjusted capacity, all with free tracks)
     - 0 router, 0 deck
     - 47,271 cells, 7,951 um2, 55.7%
   * - `Release 1.0 <2026-12-25-release-1.0.rst>`_
     - 752790c
     - GDS, sign-off with the release bars (SIGNOFF PASS, own checks 10 of 10), hand-off
     - +41.3 (func SS, clk_core)
     - 0
     - +10.3 ps (func and shift FF), hold buffers 1.85%
     - 0 (as the closure run, same layout)
     - 0 router, 0 deck
     - 47,271 cells, 7,951 um2, 55.7%
   * - `Release 1.1 functional ECO <2026-12-25-release-1.1-eco.rst>`_
     - 1b841c3
     - release 1.0 rebuilt, functional patch, GDS, sign-off (SIGNOFF PASS, own checks 12 of 12), figures recorded
     - +41.3 (func SS, clk_core)
     - 0
     - +10.3 ps (func and shift FF), hold buffers 1.85%
     - 0 (20 nets routed again on the released routing)
     - 0 router, 0 deck
     - 47,278 cells, 7,951 um2, 7 cells added, none moved
   * - `Release 1.1 <2026-12-26-release-1.1.rst>`_
     - 6e7ccfc
     - release 1.0 rebuilt, functional patch, GDS, sign-off with the release bars (SIGNOFF PASS, own checks 12 of 12), hand-off
     - +41.3 (func SS, clk_core)
     - 0
     - +10.3 ps (func and shift FF), hold buffers 1.85%
     - 0 (as the ECO run, same layout)
     - 0 router, 0 deck
     - 47,278 cells, 7,951 um2
   * - `Release 1.2 layout <2026-12-26-release-1.2-layout.rst>`_
     - 7c4b000
     - release 1.1 rebuilt, synthesis to GDS with spares and decap, sign-off (SIGNOFF PASS, own checks 10 of 10), figures recorded
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 before and after the decap and in the route stage
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.2 <2026-12-26-release-1.2.rst>`_
     - 35c3af0
     - release 1.1 rebuilt, synthesis to GDS, sign-off with the release bars (SIGNOFF PASS, own checks 10 of 10), hand-off
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (as the layout run, same layout)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Late synchronizer samples <2026-12-26-late-samples.rst>`_
     - 19ace12
     - bench runs with the late-sample models (208 of 208 pass), the self-test; no layout
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
   * - `Release 1.3 <2026-12-26-release-1.3.rst>`_
     - 61acf70
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars (SIGNOFF FAIL: frozen, set up by the configuration for a release without a fix or ECO; 29 passed, record 16 of 16 equal; own checks 12 of 12), hand-off equal to release 1.2's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.3 sign-off <2026-12-26-release-1.3-signoff.rst>`_
     - d84414c
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 29 passed, frozen not applicable, record 16 of 16 equal; own checks 12 of 12), hand-off equal to release 1.2's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Settings changed with traffic <2026-12-26-settings-with-traffic.rst>`_
     - fe3c3d9, e715f15
     - model unit tests (13 pass, the reported case fails on the release 1.3 model), test=settings with planted faults (all fail) and the mutants check; bench list (12 of 12 pass, the settings segments in test=carrier), test=carrier in the four-state simulator and with late samples (16 of 16); no layout
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
   * - `First release run of release 1.4 <2026-12-26-settings-with-traffic.rst>`_ (section Twelve runs)
     - 17d3335
     - stopped after sign-off's design check failed (``bench/runs: 13 runs (at most 12)``)
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
   * - `Release 1.4 sign-off <2026-12-26-release-1.4-signoff.rst>`_
     - 2701649
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 29 passed, frozen not applicable, record 16 of 16 equal; own checks 12 of 12), hand-off equal to release 1.2's and 1.3's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Hand-off views checked against the block <2026-12-26-handoff-views.rst>`_
     - 63d09f2, on the build of 2701649
     - the view check on release 1.4's func views (874 of 874 checks optimistic at each corner, by up to 199.7 ps at a reset pin and 28.2 ps at a data port; planted reset paths meet timing) and on the views that ``make handoff`` now writes (all checks within 1 ps at SS, TT and FF in func and shift; planted faults fail); no layout
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - not judged
   * - `First release run of release 1.5 <2026-12-26-release-1.5-first.rst>`_
     - 4bb8618
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 29 passed, frozen not applicable, record 16 of 16 equal; own checks 12 of 12), hand-off with every timing view passing the view check in both modes at SS, TT and FF, the other views equal to release 1.2's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.5 sign-off <2026-12-26-release-1.5-signoff.rst>`_
     - 7b63d9b
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 29 passed, frozen not applicable, record 16 of 16 equal; own checks 12 of 12), hand-off with every timing view, derated, passing the view check in both modes at SS, TT and FF (func within 1 ps and shift within 2.2 ps at two other drives and loads), the other views equal to release 1.2's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.6 sign-off <2026-12-26-release-1.6-signoff.rst>`_
     - 39752ac
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 29 passed, frozen not applicable, record 16 of 16 equal; own checks 12 of 12, the scan shift check reading the handed-off chain list), hand-off with the chain list (judged, two faulty copies fail), the register files' models and every timing view within 1 ps of the block at three drives and loads in both modes at SS, TT and FF, the other views equal to release 1.2's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.21%
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.7 sign-off <2026-12-26-release-1.7-signoff.rst>`_
     - 1e54192
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 30 passed, faults 13 of 13, frozen not applicable, record 16 of 16 equal; own checks 13 of 13, the timing report among them), hand-off with each of its checks failing on a planted copy, every view equal to release 1.6's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.25% without the spares
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.8 sign-off <2026-12-27-release-1.8-signoff.rst>`_
     - 984d540
     - release 1.2 rebuilt, synthesis to GDS, sign-off with the release bars and no frozen table (SIGNOFF PASS: 30 passed, faults 13 of 13, record 16 of 16 equal; own checks 13 of 13), the model's start-of-symbol fix with its bench case, hand-off with each of its checks failing on a planted copy, every view equal to release 1.7's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.25% without the spares
     - 0 (release 1.2's layout, byte for byte)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares, 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.9 layout <2026-12-27-release-1.9-layout.rst>`_
     - c9e8172
     - release 1.2 rebuilt, the ECO file checked against the netlist difference, metal-only ECO (one spare AND2, four nets routed again), GDS, sign-off with a frozen table against release 1.2 and the figures recorded (SIGNOFF PASS: 30 passed, frozen 7 of 7, goals 7 of 7, faults 12 of 12; own checks 12 of 12), hand-off compared with releases 1.2 and 1.8 (14 views differ from release 1.8 as declared, 7 identical)
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.25% without the unused spares
     - 0 (4 nets routed again)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares (1 in use), 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.9 sign-off <2026-12-27-release-1.9-signoff.rst>`_
     - b6251ef
     - release 1.2 rebuilt, the ECO file checked, metal-only ECO, GDS, sign-off with the release bars and a frozen table (SIGNOFF PASS: 31 passed, frozen 7 of 7, goals 7 of 7, faults 12 of 12, record 16 of 16 equal; own checks 12 of 12), hand-off with each of its checks failing on a planted copy, 14 views differing from release 1.8's as declared and 7 identical, all 21 equal to the run Release 1.9 layout's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.25% without the unused spares
     - 0 (4 nets routed again, final DEF byte for byte the run Release 1.9 layout's)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares (1 in use), 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.2 from its commit <2026-12-27-release-1.10-signoff.rst>`_
     - 4baa4f0
     - ``make base-from-commit``: release 1.2's commit 35c3af0 laid out in a worktree, synthesis to GDS, for the sha256 of its final DEF (b68b6627ee00571a6973ab20f1040588b516df471ded0e4c183b43e1fbf9d05b, 275 s)
     - not judged (release 1.2's layout)
     - not judged
     - not judged
     - 0 (release 1.2's layout, byte for byte)
     - not judged
     - 47,382 cells and 1,349 spares
   * - `Release 1.10 sign-off <2026-12-27-release-1.10-signoff.rst>`_
     - 0e5129a
     - on a shallow clone: release 1.2 built from the tree (final DEF equal to release 1.2's sha256), the ECO file checked, metal-only ECO, GDS, sign-off with the release bars and a frozen table (SIGNOFF PASS: 31 passed, frozen 7 of 7, goals 7 of 7, faults 13 of 13, record 16 of 16 equal; own checks 13 of 13); with the history fetched, hand-off with each of its checks failing on a planted copy and all 21 views equal to release 1.9's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.25% without the unused spares
     - 0 (4 nets routed again, final DEF byte for byte release 1.9's)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares (1 in use), 8,101 um2 with the spares, decap 4,556 um2
   * - `Release 1.11 sign-off <2026-12-27-release-1.11-signoff.rst>`_
     - 5f48ccc
     - on a shallow clone: the bench with the threshold change, PRB_COUNT change and status race checks, release 1.2 built from the tree (final DEF equal to release 1.2's sha256), metal-only ECO, GDS, sign-off with the release bars and a frozen table (SIGNOFF PASS: 31 passed, frozen 7 of 7, goals 7 of 7, faults 13 of 13, record 16 of 16 equal; own checks 13 of 13, 208 of 208 late-sample runs); with the history fetched, hand-off with each of its checks failing on a planted copy and all 21 views equal to release 1.10's
     - +38.1 (func SS, clk_core)
     - 0
     - +13.0 ps (func and shift FF), hold buffers 2.25% without the unused spares
     - 0 (4 nets routed again, final DEF byte for byte release 1.10's)
     - 0 router, 0 deck
     - 47,382 cells and 1,349 spares (1 in use), 8,101 um2 with the spares, decap 4,556 um2
