r35 bp_core with the column trunk clock tree
=============================================

Run r34 missed the ``core_clk`` tree's limits from the chip's clock pad
(insertion 4.084 ns against 3.5, spread 1.176 ns against 0.6 at slow). Read
on ``bp_core``'s sign-off database, the cause was inside ``bp_core``: the
tree builder spanned the partition with one H-tree whose branches ran up to
1 mm into the channels below the SRAMs, and hung the ten SRAM clock pins on
a macro tree of their own, where one ``sg13g2_buf_16`` drove 15 loads over
1.05 pF and the wire to each SRAM's clock buffer cost 0.6 to 1.1 ns. The
top's registers, balanced to the latest arrival that ``bp_core``'s view
gives, then came late as well.

Flow of commit f290bbd (round 6: commit 63a8551) with ``BP_CORE_CLOCK_TREE
= trunk``, built from run r34's placed database (``place.odb``, unchanged) in
a build folder of its own; placement and everything before it are run r34's.
The stock tree stays the flow's default, so that a clean ``make`` still
builds run r34, the signed-off ``bp_core``. This run is built with::

    make BP_CORE_CLOCK_TREE=trunk BP_CORE_ROUTE_ECO=6 bp_core-views

The tree
--------

``flow/bp_core/clock_trunk.tcl``, from the stage's hooks
(``hooks/pre_cts.tcl`` and ``clock.tcl``):

- a trunk of ``sg13g2_buf_16`` down the centre column from the clock pin,
  split at the centre north (rows 3 and 4) and south (rows 0 to 2), a row
  buffer at the level of each channel, a buffer at each channel's mouth
  12 um outside the column, and 30 taps: one in the middle of each of the
  ten channels and four across the column in each of its five bands
  (87 to 310 sinks a tap);
- the ten SRAM clock pins are taken off ``core_clk`` before the tree and
  hung on the nearest leaf net with room afterwards (13 to 37 um from the
  leaf's driver);
- the tree builder builds one tree below each tap (``clock_tree_synthesis
  -clk_nets``, 400 um between buffers, clusters of 8, no dummy loads), with
  clock wires estimated on Metal4, and the flow's fanout split follows;
- early taps get ``sg13g2_buf_8`` delay pads on the tap buffer's input
  alone, until the middle of each tap's range lies within 0.05 ns of the
  latest middle (42 pads in two rounds); no leaf was early enough for a
  leaf pad;
- global routing gives the clock Metal4 and Metal5.

Arrivals from ``bp_core``'s clock pin at slow (no derate), from the stage's
log up to global route, and for the detailed route from a timer session on
the routed database of the routing stage with the flow's extraction of it,
capacitance scaled as sign-off scales it at slow (read outside the flow):

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - tree, before padding
     - placement estimate, clock on Metal4
     - 1.666
     - 1.907
     - 0.241
   * - tree, padded; after the stage's repair
     - placement estimate, clock on Metal4
     - 1.844
     - 1.954
     - 0.110
   * - global route
     - global-route estimate
     - 1.870
     - 2.097
     - 0.227
   * - detailed route
     - extracted, capacitance x1.12
     - 2.001
     - 2.346
     - 0.345

The SRAM clock pins lie inside that range after detailed routing (2.085 to
2.264 ns). The stock tree of run r34 reached ``bp_core``'s registers and
SRAMs up to 4.027 ns after the pad (late, with derate).

Tree stage and global route
---------------------------

The stage's hold repair added 1,489 buffers (run r34: 1,786) and its setup
repair ended at +0.002 ns on placement estimates. Global route left 37
overflows (run r34: 29), setup -0.499 ns, TNS -13.194 ns and hold +0.009 ns
on its estimates in the project's report (run r34: -0.627, -17.553 and
-0.893 ns); 57,610 standard cells, 890,083 um2.

Detailed route
--------------

The router's first seven passes left 557 violations (run r34's route: 956)
in 41 minutes at 14 threads; the later rounds took them to 57, 1 and 0 after
passes 10, 14 and 18, and the antenna step repaired twice and left no
violation.

Route ECO rounds
----------------

The five rounds of the flow's default, then a sixth. Setup is the repair
session's own reading on the routed database's extraction, scaled per
corner as sign-off scales it, with the scan controls held low; sign-off read
the same -0.931 ns on round 5.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before (ns)
     - TNS before (ns)
     - Hold before (ns)
     - Cells added, resized
     - Nets routed again
     - Minutes
   * - 1
     - -2.747
     - -151.538
     - -0.058
     - 386, 185
     - 1,353
     - 26
   * - 2
     - -0.622
     - -7.332
     - +0.143
     - 68, 52
     - 371
     - 23
   * - 3
     - -0.743
     - -10.751
     - +0.147
     - 15, 39
     - 239
     - 24
   * - 4
     - -0.619
     - -4.210
     - +0.150
     - 82, 19
     - 206
     - 26
   * - 5
     - -0.931
     - -2.616
     - +0.149
     - 4 (diodes)
     - 2
     - 9
   * - 6
     - -0.931
     - -2.616
     - +0.149
     - 38, 5
     - 88
     - 46

Run r34's rounds began at -2.001 ns, TNS -501.871 ns and hold -0.827 ns.
Each round repaired to a positive estimate (rounds 1 to 3 +0.019 to +0.251
ns on placement estimates of the nets that they changed, round 4 +0.092 ns
on the extracted wires), and the nets that it changed routed longer: after
round 4 a link of the crossbar's read-return chain,
``u_xbar/g_row[3].u_row/_559_`` (``sg13g2_nand3_1``), drove 205 fF and took
2.21 ns, which made the worst path (-0.931 ns,
``u_xbar/g_bank[4].out_long`` to ``u_release/parity_error``). The trunk's
own skew costs that chain too: it is launched from the column's bands 2 and
3 (about 2.30 to 2.37 ns after the pin) and captured in ``u_release`` at the
foot of the column (about 1.93 ns).

Round 6 (``ROUTE_ECO_EXTRACTED_FIX = 1``, ``ROUTE_ECO_REPAIR = 0``) repairs
setup on the extracted wires alone: five cells resized and 38 buffers, to
-0.028 ns on its own reading; its detailed route held at 51 violations
for several passes and ended with none (38 minutes).

Sign-off of ``bp_core``
-----------------------

``signoff run signoff/bp_core.toml -j 4 --record``, every check with DRC.

Round 5: **SIGNOFF FAIL**, 25 checks passed; failed: slack and electrical.

- slack: setup -0.931 ns at slow (func), the path above; hold +0.055 ns.
- electrical: slew at slow on 8 pins, worst
  ``u_xbar/g_row[2].u_row/_558_/A`` 2.776 ns against 2.507 (driven by the
  205 fF link); capacitance on one pin,
  ``g_lane[1].u_write_port/queue_data[3][27]$_DFFE_PP_/Q``, 398.5 fF at slow
  against 300.
- DRC, LVS, routing, antenna, clocks, IR, power (55.68 mW), mutants,
  coverage, gate-level simulation and the rest pass.
- 905,856 um2 of cell area (run r34: 955,761), 5.09 m of wire (5.23).

Round 6: **SIGNOFF FAIL** on slack alone, 26 checks passed (electrical 19
of 19, DRC in 50 minutes, LVS, routing, antenna, clocks, IR, power and the
rest).

- slack: setup -0.085 ns at slow (func) on 6 of 12,678 endpoints, 0.178 ns
  in all, every one captured in ``u_release``: ``u_xbar/g_bank[8].out_read``
  to ``u_release/out_word[7]``, and ``g_lane[1].u_write_port/read_pointer[1]``
  to ``u_release/lane_slot`` bits 6, 7, 9 and 11; hold +0.058 ns at fast.
- 59,015 placed cells (macros and fill aside; run r34: 61,794), 906,438 um2,
  55.69 mW (run r34: 63.16 mW).

``u_release`` sits at the foot of the column, on ``tap_column_*_0``, whose
sinks arrive about 1.93 ns after the pin, while the crossbar's read-return
chain starts in bands 2 to 4 at 2.30 to 2.37 ns: the capture clock comes
about 0.4 ns before the launch clock. Padding that band's taps later, or
the launching bands' taps earlier, would give that chain the time back at
the tree stage; it has not been tried.

.. image:: img/r35_bp_core_final.png
   :width: 320
   :alt: routed bp_core of run r35 after round 6

The top on these views
----------------------

The top is built again from its clock tree on each round's views with the
flow of commit 56131fc, which with ``BP_CORE_CLOCK_TREE = trunk`` also
balances each region's ungated register branch to the registers behind its
clock gates (``balance_register_branches`` in ``clock_taps.tcl``). The tree
builder hangs a region's registers that no clock gate drives on a branch of
their own beside the gates and balances neither against the other: on round
5's views, built without it, the lanes' read-side registers (24 east, 25
west) were the chip's earliest sinks, 2.36 ns flat at slow against 3.07 to
3.32 ns for the lane registers behind the gates, and the flat spread was
1.034 ns. With it, the tree stage put 3 and 4 cells ahead of the west and
east branches (2.758 and 2.618 ns to 3.677 and 3.636 ns on its estimates)
and one ahead of the north branch.

The build on round 5's views (without the branch balancing) also failed
sign-off's antenna check on one top net, ``net2779`` on Metal4 at
``u_clk_rst/fanout2777/A``, ratio 220.83 against 200, which the top's own
antenna repair had let through; the build on round 6's views passed it.
That repair is not seen to catch every net.

On round 6's views, ``signoff run signoff/berthoudpass.toml`` with every
check but DRC: 26 checks pass; ``levels`` fails, since ``bp_core``'s run
failed, and routing's ``top_layer`` stays open on its ``tool:`` row. Setup
+0.564 ns, hold +0.089 ns, 137.53 mW at typical. The chip's DRC was not run
on this GDS.

``make flat-timing clock-report`` on both sign-off runs (round 6)::

    level          kind        sinks  earliest    latest
    berthoudpass   register      704     2.856     3.594
    bp_core        register     5964     2.857     3.585
    bp_core        sram           10     2.931     3.497
    FAIL slow insertion: 3.594 ns at u_spi/counter[149]$_DFFE_PN0P_/CLK (at most 3.5 ns)
    PASS slow spread: 0.362 ns (at most 0.6 ns)
    PASS fast insertion: 1.661 ns (at most 3.5 ns)
    PASS fast spread: 0.255 ns (at most 0.6 ns)

Run r34 read 4.084 ns and 1.176 ns at slow, 1.977 ns and 0.647 ns at fast.
The spread is met at both corners; insertion at slow misses by 0.094 ns.
About 0.95 ns of it lies between the pad and ``bp_core``'s clock pin, and
``bp_core``'s own latest sinks (``g_lane[0].u_write_port``) come 2.35 ns
after the pin; the top's regions are balanced to the latest arrival that
``bp_core``'s view gives. Flat setup fails with ``bp_core``'s -0.085 ns;
flat hold passes.

What is left
------------

- ``bp_core`` setup, -0.085 ns on six endpoints in ``u_release``: give the
  tree at the foot of the column the time back (pad its taps later), then
  route and sign off again.
- ``core_clk`` insertion at slow, 3.594 ns against 3.5: about 0.1 ns off
  the latest sinks of ``bp_core``'s tree or off the top's path to its pin.
- The chip's DRC on this GDS, and a full top sign-off in one run.
