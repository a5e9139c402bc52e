r12 bp_core read return chained down the column
================================================

Run r10 left 31,229 tracks of global-route overflow: blocks of mouth buffers at
each channel's mouth, and two bands across the middle of the center column,
where the read words of every bank ran down to the release engine. This run
took the causes one at a time, each judged at global route after the clock
tree, on eight threads, from ``make bp_core-grt``. It stopped before detailed
routing, because the overflow stayed far from zero.

Changes kept
------------

- The read return is a chain (``rtl/bp_read_row.sv``): each row of the
  floorplan adds its two banks to the two words coming down from the row above,
  so that a cut across the column carries two 64-bit words instead of one a
  bank. Synthesis keeps each row whole (``keep_hierarchy``), since a flat
  netlist lets ABC rebalance the OR into a tree again. The logic is the same OR
  of gated bank words; the bench's 20 items and both mutant draws pass
  unchanged on it. Synthesis gives 45,330 cells against 43,801 before.
- The release engine's region now holds the bottom row of the chain and the
  output registers, which found no legal row outside it (DPL-0036), and it
  leaves 80 um on each side of the column to the bottom row's bank logic.
  Spanning the column, it had pushed that logic above the bottom SRAMs.
- A channel net is split only when it has several pins in one channel, or pins
  in two channels. A net with one pin in a channel and the rest in the column
  has its Steiner points in the column, so it needs no buffer.
- Each split buffer stands among its pins in the channel, where the rows are
  mostly free, instead of in a packed block at the mouth.
- Global routing is the partition's own step (``flow/bp_core/global_route.tcl``),
  since the stock step stops on any overflow at its second, incremental pass
  (GRT-0116), and so wrote no database to look at.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (tracks)
     - Kept
   * - r10, for reference
     - 31,229
     - 
   * - Read return chained; region with the chain's bottom row; one-pin channel nets left whole
     - 26,497
     - yes
   * - Region narrowed by 80 um on each side
     - 6,194
     - yes
   * - Split buffers among their pins in the channel (699 against 852 at the mouth)
     - 5,978
     - yes
   * - Input diodes beside the gate, side pins on Metal5 (the pin placer still put them beside the channels)
     - 6,444
     - no
   * - Lane pins on Metal5 at the height of their cells, over the SRAMs
     - 11,142
     - no
   * - Lane pins on Metal5 spread evenly along each side
     - 8,483
     - no

With the pins at their cells' heights the Metal5 tracks at the partition's
edges crowded, since only Metal5 is free over an SRAM; spread along the sides,
the lane nets added their vertical runs to the column. The pin placer keeps
off any edge that a macro touches, whatever the layer, so both were placed by
script; the scripts are not kept.

The kept configuration, rebuilt from ``make bp_core-grt`` at the commit of the
``runs/index.rst`` row r12, gave 5,978 tracks again::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          228232        152089           66.64%             0 /  2 / 1120
    Metal3          342702        246377           71.89%             4 /  1 / 2545
    Metal4          317602        165331           52.06%             1 /  3 / 1423
    Metal5          422574        167910           39.74%             4 /  0 / 890
    Total          1311110        731707           55.81%             9 /  6 / 5978

After the tree, setup at the slow corner was -0.216 ns with estimated wires,
on ``u_xbar/g_bank[2].bank_din[26]``, and hold +0.050 ns, with 1,748 hold
buffers. With global-route parasitics (``make bp_core-grt-report``, both
corners loaded) setup is -1.705 ns, TNS -134.136 ns, on the slot manager's
release queue (``u_slot_mgr/u_queue/cam[18]``), and hold -0.518 ns, on 58,074
standard cells of 896,011 um2.

.. image:: img/r12_bp_core_congestion.png
   :width: 60%

Diagnosis
---------

The column's middle bands are gone. What is left lies at the mouths of the
middle channels on both sides, where the lane pins stand: the pin placer puts
each lane's pins beside the channels nearest its write port, so those channels
carry a lane's 70 nets besides the banks' 141. On the clock-tree database of
the first of these runs, a trace of the global-route guides that run upright
over the SRAMs found 603 nets with more than 40 um each there, and a count of
the cells found the slot manager and lane 2's write port spilling into the
north band above the SRAM strips: 3,585 cells, whose nets reach the column
over the SRAMs. On that database the column's cells fill 64% of it
(652,371 um2 in 1,012,802 um2). Neither was repeated on the later runs.

What is left
------------

- Keep the lane pins' channels for the lanes: spread each lane's pins over all
  channel spans of its side, so that no channel carries more than its share.
- Keep logic out of the north band over the SRAM strips, or widen the column.
- Setup misses: by 0.2 to 0.3 ns after the tree with estimated wires, on the
  write path into a bank's input register and in the release engine, and by
  1.7 ns with global-route parasitics, on the slot manager's release queue,
  where the overflow's detours lengthen the wires.

Not run: detailed routing, extraction, the routed views and the sign-off of
``bp_core``.
