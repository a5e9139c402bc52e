r05 bank registers fixed in their channels
==========================================

Runs r03 and r04 showed that the placer filled the SRAM channels with unrelated
logic, whose nets then crossed the SRAMs between two channels. In this run each
bank's input registers, output registers, enable gate and tie cells (349 cells a
bank) are placed by ``flow/bp_core/channels.tcl`` under the SRAM pin that they
serve, fixed, and the rest of every channel is filled with fixed spacer cells
while the global placer runs. A hook after global placement removes the spacers
and frees the bank cells again, so that repair and the clock tree can use the
room beside the pins.

Soft placement blockages were tried first. The global placer counted their area
inside the release engine's region, which then had a negative free area, and it
diverged::

    [INFO GPL-0017] Fixed instances area:       409383.072 um^2
    [INFO GPL-0019] Utilization:                   -36.265 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Spacer cells are counted only where they stand, and the placer converged.

Results
-------

The run started from commit 4f78f92 (eight threads). The clock tree stage
repaired setup and hold at both corners and inserted 1,864 hold buffers, mostly
on the SRAM address and data inputs. Global routing ran 30 congestion
iterations and then began a second round of 30 with the clock nets' non-default
rules dropped; it was stopped there, and the figures below are from the
router's report after iteration 25.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - Placed setup WNS at the slow corner, ideal clocks (ns)
     - -0.345
     - +0.036
   * - Setup after the clock tree and repair (ns)
     - not run
     - +0.005
   * - Hold after repair, both corners (ns)
     - not run
     - +0.051 (margin 0.05 included)
   * - Overflow (tracks)
     - 73,279 (final)
     - 32,282 (iteration 25)
   * - Overflowed gcells
     - not counted
     - 16,155

.. image:: img/r05_bp_core_congestion.png
   :width: 60%

Diagnosis
---------

The overflow is no longer spread over the SRAMs. Sorted by where it lies, 18,543
tracks are vertical over the SRAMs, 7,988 horizontal over the SRAMs, 3,175
vertical in the column, and the rest at the channels' mouths and in the north
band. The vertical streaks over the SRAMs come from 176 nets with pins in two
channels of one strip. Over an SRAM only Metal5 is free, and the SRAM's Metal4
supply pins leave no vertical track, so such a net cannot be routed there. Most
of them (107) are bank output words, whose path to the read-return gates in the
column was buffered by repair along a line across the SRAM, and the buffer was
then legalized into the channel above or below::

    == u_xbar/g_bank\[2\].dout_q\[27\]
      u_xbar/g_bank\[2\].dout_q\[27\]$_DFF_P_ sg13g2_sdfrbpq_1 Q 308.64 842.94
      u_xbar/_09152_ sg13g2_nand2_1 B 1102.08 457.38

The channels also carry more nets than the banks need: between 166 and 316 nets
leave each channel, against 141 bank words and controls.

Fix for the next run
--------------------

- Move every cell that repair or hold fixing drops over an SRAM to the channel
  below, the channel above or the column edge, whichever gives the shortest
  route around the SRAMs to its pins (``flow/bp_core/snap.tcl``, before each
  legalization).
- Give the channels more of Metal3 in global routing (adjustment 0.3 there
  against 0.5 elsewhere).
- Put ``core_clk`` at the middle of the north edge and buffer the clock trunk
  every 200 um instead of 100 um: the tree of this run had 17 to 18 buffers
  from the pin to a register, and the flat clock report on the clock-tree
  databases gave 5.87 ns of insertion at the slow corner, against 3.5 ns.

Not run: detailed routing, extraction and the sign-off of this database.
