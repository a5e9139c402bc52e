r10 bp_core nets split at the channel mouths
============================================

Run r05 left 32,282 tracks of overflow, most of it vertical over the SRAMs on
nets with pins in two channels of one strip. This run took its causes one at a
time, each judged at global route from the database after the clock tree, and
stopped before detailed routing, because the overflow stayed far from zero.

Changes
-------

- Cells that repair drops over an SRAM are moved to the channel below, the
  channel above or the column edge, whichever is nearest to their pins by a
  route around the SRAMs (``flow/bp_core/snap.tcl``). Nets with pins in two
  channels of one strip fell from 176 to 49.
- Every signal net that leaves a channel is split by a buffer at the channel's
  mouth, on the column edge (``flow/bp_core/mouths.tcl``). Without it the
  Steiner tree of a bank word from a channel to the read-return gates in the
  column put its branch point over an SRAM. Left to the legalizer, the first
  2,132 mouth buffers spilled into the channels, so they are now packed in
  rows along the column edge and fixed.
- ``core_clk`` enters at the middle of the north edge and the trunk is buffered
  every 200 um: 12 to 13 buffers from the pin to a register, against 17 to 18.
- Metal2 is derated 0.4 and Metal3 0.3 in global routing, against 0.65 and 0.5
  at the top, and the tree's non-default rules are taken off before global
  routing, since FastRoute otherwise dropped them a few nets at a time and
  started its iterations again each time.

FastRoute's region adjustments were tried for the channels first. They only
reduce capacity, and at 0.0 on Metal5 they underflowed::

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65529

Results
-------

The run is commit 3c93471 with the non-default rules removed (4ed454f), eight
threads. After the tree, setup at the slow corner was +0.001 ns and hold +0.050
ns at both corners with estimated wires (margin 0.05 ns), with 1,748 hold
buffers. Global routing ran 15 iterations with congestion allowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          228232        168884           74.00%             1 /  5 / 7728
    Metal3          342702        270371           78.89%            11 /  1 / 8191
    Metal4          317602        182798           57.56%             1 /  9 / 10754
    Metal5          422574        185697           43.94%            10 /  2 / 4556
    Total          1311110        807750           61.61%            23 / 17 / 31229

The stock global route step then stopped on the congestion at its incremental
pass (GRT-0116), so no routed database was written.

.. list-table::
   :header-rows: 1

   * - Overflow by place (tracks)
     - r05
     - r10
   * - Vertical over the SRAMs
     - 18,543
     - 8,135
   * - Horizontal over the SRAMs
     - 7,988
     - 8,217
   * - Vertical in the column
     - 3,175
     - 6,572
   * - Horizontal in the column
     - 499
     - 2,018
   * - Channels
     - 1,635
     - 2,422

.. image:: img/r10_bp_core_congestion.png
   :width: 60%

Diagnosis
---------

The map shows two kinds of hot spot. The first is each channel's mouth, where
about 200 buffers stand in a block of some 30 by 75 um, and their pins crowd the
gcells there. The second is two bands across the middle of the column, where
the crossbar's write words run up and down to every bank row and the read
words of eight banks run down to the release engine. At a cut across the column
there are some 900 long vertical nets besides the slot manager's own wiring,
against about 1,300 vertical tracks. Nets that cannot fit there spill over the
SRAMs, where they count as overflow.

What is left
------------

- Spread the mouth buffers along the column edge beside the SRAMs, where no
  channel traffic runs, instead of a block at the mouth.
- Cut the vertical traffic of the column: a read return chained row by row, so
  that each row adds its two banks to a 64-bit word on its way down, carries
  128 nets through a cut instead of about 512.
- The smaller slot manager with linked lists (kept on a branch, not merged:
  its placed setup misses by 3.0 ns and its mutants fall below the bar) frees
  part of the column.

Not run: detailed routing, extraction, the routed views and the sign-off of
``bp_core``.
