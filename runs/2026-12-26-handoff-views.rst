Hand-off views checked against the block
========================================

Runs: the view check of ``make handoff`` (integration notes, Hand-off views,
Timing views) on the build of the release 1.4 sign-off run (layout of
2701649, unchanged since release 1.2), four threads, first on the views that
release 1.4 handed off and then with the hand-off of commit 63d09f2, which
writes the views that the check passes. ``make handoff`` took 3 min 51 s on
that build. The figures are slacks in ps; a positive difference, view minus
block, is optimistic.

Before: the views of release 1.4
--------------------------------

Each release 1.4 func view, with the release 1.4 reset bounds, timed in the
wrapper of its corner (``handoff_view.tcl`` with VIEW set to the released
view) and compared by ``scripts/handoff_validate.py compare --planted``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks more than 1 ps optimistic
     - Worst at a data port
     - Worst at a reset pin
     - Path 1 ps over the block's reset limit
   * - SS
     - 874 of 874
     - 28.2 (``ifft_tx_valid`` setup)
     - 199.7 (``rst_fh_n``)
     - meets timing with 190.2 to 198.7
   * - TT
     - 874 of 874
     - 20.2 (``ifft_rx_ready`` setup)
     - 148.6 (``rst_fh_n``)
     - meets timing with 140.3 to 147.6
   * - FF
     - 874 of 874
     - 14.4 (``fh_tready`` setup)
     - 120.1 (``rst_fh_n``)
     - meets timing with 112.7 to 119.1

Release 1.4 had no shift view. The case of the design review, FF func,
``ifft_rx_c0_exp[3]`` hold: block 50.6, release 1.4 view 60.7. Excerpt::

  handoff: FF func, release 1.4 view: ifft_rx_  input  hold  ifft_rx_valid              54.6     64.9       10.4
  handoff: FF func, release 1.4 view: rst_      input  setup rst_fh_n                  768.5    888.6      120.1
  handoff: FAIL, FF func, release 1.4 view: the view is more than 1 ps optimistic at 874 of 874 checks, by up to 120.1 ps
  handoff: FAIL, FF func, release 1.4 view: a path 1 ps over the block's limit into rst_fh_n meets timing through the view and the reset bounds, with 119.1 ps

The model writer's views
------------------------

The hand-off prints the same comparison for the views as the model writer
gives them, now with the new reset bounds, before it writes the views that
it hands off:

.. list-table::
   :header-rows: 1

   * - View
     - Checks more than 1 ps optimistic
     - By up to
   * - func SS, TT, FF
     - 874 of 874 each
     - 132.9, 99.3, 80.8 (reset pins); 28.2, 20.2, 14.4 at the data ports
   * - shift SS, TT, FF
     - 904 of 908 each
     - 45.8, 31.7, 23.9 (``dac_valid`` setup); ``scan_in[5]`` hold at FF 16.1

With the new bounds, a path 1 ps over the block's limit still met timing
through these views, with 22.5 to 131.9 ps to spare.

After: the handed-off views
---------------------------

Every view passes: each of its checks is within 1 ps of the block or more
pessimistic. In func mode each planted reset path fails by 1.0 to 1.1 ps,
so the bounds are exact for each pin's worst path; in shift mode, timed on
scan_clk without bounds, by 54.3 to 160.9 ps, so they were conservative (exact
since e5795b0, see Derated arcs)::

  handoff: SS func: every one of 874 checks is within 1 ps of the block or more pessimistic
  handoff: TT func: every one of 874 checks is within 1 ps of the block or more pessimistic
  handoff: FF func: every one of 874 checks is within 1 ps of the block or more pessimistic
  handoff: SS shift: every one of 908 checks is within 1 ps of the block or more pessimistic
  handoff: TT shift: every one of 908 checks is within 1 ps of the block or more pessimistic
  handoff: FF shift: every one of 908 checks is within 1 ps of the block or more pessimistic

The planted faults on the fast func view fail as they must::

  handoff: FF func, planted: hold at ifft_rx_c0_exp[3] is 10.0 ps optimistic: block 50.6, view 60.5
  handoff: failed as it must, FF func, planted: the view is more than 1 ps optimistic at 3 of 874 checks, by up to 10.0 ps
  handoff: failed as it must, FF func, planted: a path 1 ps over the block's limit into rst_fh_n meets timing through the view and the reset bounds, with 0.9 ps

The fall of each reset pin to the outputs that it drops, through the func
views (early to late)::

             SS              FF
  fh_tready      368.3 to 443.9  188.4 to 230.5   rst_fh_n
  ifft_tx_valid  275.6 to 324.7  142.4 to 167.3   rst_core_n
  ifft_rx_ready  280.8 to 320.4  147.8 to 168.8   rst_core_n
  dac_valid      384.9 to 453.1  183.1 to 216.8   rst_smp_n
  cfg_ack        260.2 to 305.3  122.9 to 143.7   rst_cfg_n

No other output falls through a clear arc. Every other view was identical to
release 1.2's: GDS, netlist, LEF, SPEF at three corners, SDC of both modes,
pin plan, spare list and clock report.

Derated arcs
------------

A probe then timed the block and the views of 4bb8618 with every data input
driven by BUFx2_ASAP7_75t_R and every output loaded with 20 fF, and with
BUFx12f_ASAP7_75t_R and 1 fF (the probe is now step 5 of the view check).
The views were optimistic there, most at the outputs, because the block
derates the extra delay of an output buffer and the views' constant did not:

.. list-table::
   :header-rows: 1

   * - View
     - BUFx2, 20 fF, views of 4bb8618
     - BUFx2, 20 fF, views of e5795b0
     - BUFx12f, 1 fF, views of 4bb8618
     - BUFx12f, 1 fF, views of e5795b0
   * - func SS
     - 309 of 874 checks over 1 ps, up to 7.1 (``dac_data`` setup)
     - none, within 0.5
     - none
     - none
   * - func FF
     - 116 of 874, up to 2.9
     - none, within 0.2
     - none
     - none
   * - shift SS
     - not run
     - 7 of 908, up to 2.2 (``scan_in[5]`` setup)
     - not run
     - none
   * - shift FF
     - 118 of 908, up to 2.8
     - 1 of 908, up to 1.6 (``scan_in[5]`` hold)
     - 2 of 908, up to 1.4
     - 2 of 908, up to 1.4

Commit e5795b0 scales the model writer's late clock-to-output arcs by 1.05
and its early ones by 0.95 before each port's arcs are moved, and moves
pessimistic arcs as well as optimistic ones. At the block's own drive and
loads every view is then within 0.1 ps of the block at every check that the
block times, except the falls from the reset pins to the five outputs, which
the wrapper times and the block does not (pessimistic by up to 527 ps at
``rst_core_n`` setup, a path of clk_core from the reset pin's input delay).
The shift views' reset pins, 54 to 160 ps pessimistic before, are exact: a
path 1 ps over the block's limit fails by 1.0 to 1.1 ps in both modes. The
remaining optimism in shift is at ``scan_in[5]``, whose check arcs keep the
model writer's dependence on the input slew.

What the check does not show
----------------------------

- The fix and the check time the same wrapper. The views are exact at the
  block's drive (BUFx4_ASAP7_75t_R) and loads (5 and 10 fF); the two other
  drives and loads of step 5 are the only other points compared.
- The fall of a reset pin to an output is added up from three parts, since
  the timer does not follow clear arcs, and its early first part is scaled
  from the late one by the derates (tools/README.rst). No flat run with a
  timer that follows clear arcs confirms it.
- The reset bounds give each pin one clk_core period, the tightest of the
  block's bounds, so paths into the pin's other clocks are held to it and are
  conservative by up to the difference of the periods.
- No top-level timing run has read the views; the wrapper stands in for one.
