Half-band length from the first synthesis
=========================================

Run: whole-design synthesis at the real clock (clk_core 941.176 ps, ASAP7 SS,
LVT, RVT and SLVT allowed), once for each allowed half-band length, on the RTL of
commit 3bb797a with ``TAPS`` given to both carriers.

The specification plans about 50,000 cells and lets the half-band length decide
the size. The design came out smaller than the plan at every length, so the
longest filter was chosen.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
   * - 23
     - 36,965
   * - 27
     - 37,813
   * - 31
     - 38,821
   * - 35
     - 38,909
   * - 39
     - 41,175

The size is set by function, never by padding, so the specification's size plan
was corrected instead of adding logic. The decompressor came out at half of its
estimate (4,500 cells against 9,000), because the unpacker is a fixed
AND-OR selection per lane rather than a barrel shifter, and the register file at
2,700 against 4,000.

Per unit at 31 taps, against the plan:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis
   * - Ingress
     - 4,000
     - 3,365
   * - Entry buffer control
     - 1,000
     - 1,185
   * - Decompressor
     - 9,000
     - 4,492
   * - Two carriers
     - 24,000
     - 25,047
   * - Combiner, FIFO and DAC stage
     - 2,000
     - 1,305
   * - Register file and settings transfer
     - 4,000
     - 2,744
   * - Clock, reset and test wrappers
     - 500
     - 50
   * - Top-level logic outside the units
     -
     - 809
   * - Total
     - 44,500
     - 38,997

Decision: ``TAPS`` = 39 (commit after 367c405). The bench was regenerated for
39 taps and matches the model bit for bit.
