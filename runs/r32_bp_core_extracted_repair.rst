r32 bp_core's fourth route ECO round, repaired on the extracted wires
=====================================================================

Run r31's third-round database of ``bp_core`` (``route_eco3.odb``) took a
fourth route ECO round whose setup and limit repair is judged on the extracted
wires, not on placement estimates. Its final database, views and GDS were
signed off in full (DRC included), and the top was built again on its views
and signed off. Rounds 1 to 3 are run r31's (``make -o
build/bp_core/route_eco.odb -o build/bp_core/route_eco2.odb -o
build/bp_core/route_eco3.odb``); round 4 ran on the flow of commit 5f388c3.

Why round 3's repair missed
---------------------------

Round 3's repair session reported setup at +0.101 ns on its estimates, and
sign-off read -0.502 ns. The worst path (``u_xbar/g_bank[9].out_long`` to
``pair_data[11]``) had been at -0.004 ns in run r30's sign-off; round 3 put a
buffer on it, ``u_release/rebuffer13687`` (``sg13g2_buf_2``), after the last
link of the crossbar's read-return chain, which drove 61 fF once routed and
took 0.460 ns. The repair had judged that buffer's nets on placement
estimates. Along the chain, the links between the crossbar's rows, about 440
um apart, are driven by ``sg13g2_inv_1`` and ``sg13g2_nand3_1`` gates over 50
to 104 fF of extracted wire: ``u_xbar/g_row[2].u_row/_799_`` took 1.474 ns
for one stage.

A trial in an ``openroad`` session on sign-off's own database and slow-corner
SPEF showed that ``replace_cell`` keeps a net's extracted parasitics there:
with ``u_xbar/g_row[2].u_row/_798_`` made an ``sg13g2_inv_4`` its net still
read 100 fF, and the worst slack moved from -0.502 to -0.42 ns.

The extracted repair
--------------------

``flow/bp_core/extracted_fix.tcl`` (commit 5f388c3) runs first in the ECO's
repair session, before any net is estimated, in five passes:

- the drivers of nets over a slew or capacitance limit, then the drivers of
  stages of 0.3 ns or more on the paths under +0.15 ns, are tried at each
  larger size of their cell, timed in place on the extracted wires; a size is
  kept where the total negative slack improves and the worst slack does not
  get worse (or, for a limit, where the net's violations fall);
- a driver of 0.5 ns or more over 30 fF or more that has no larger size, or
  stays slow at its largest, gets an ``sg13g2_buf_4`` beside it, which takes
  over the driver's net; ``spef_driver.py`` rewrites that net's section of
  the SPEF to start at the buffer's output, and the session reads it again,
  so that the buffer drives the net's routed wire.

Round 4 leaves out ``repair_timing -setup`` (``ROUTE_ECO_SETUP_REPAIR = 0``)
and keeps ``repair_design`` and the hold repair.

The repair session of round 4 (commit 5f388c3), both corners loaded, scan
controls held low:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (ns)
     - TNS (ns)
     - Resized
     - Buffers
   * - extracted, before
     - -0.502
     - -4.095
     - 0
     - 0
   * - pass 1, limits
     - -0.502
     - -4.095
     - 2
     - 0
   * - pass 1, sizes
     - -0.189
     - -0.189
     - 14
     - 0
   * - pass 1, buffers (SPEF read again)
     - -0.189
     - -0.189
     - 14
     - 47
   * - pass 2
     - +0.027
     - 0
     - 15
     - 50
   * - passes 3 to 5
     - +0.134
     - 0
     - 15
     - 62
   * - ``repair_design``, hold repair (1 buffer); placement estimates on
       the changed nets
     - +0.134
     - 0
     - 15
     - 63

The extracted repair took about a minute. ``route_eco_apply.py`` added 63
cells, resized 15, moved 71 and took the wires off 156 nets. The ECO's
detailed route took 10 minutes and left 2 violations after its nine passes,
the round of later passes none after pass 11 (4 minutes), and the antenna step
repaired once and left none (3 minutes): 21 minutes for the round, against 78
for round 3. On the flow's own extraction of the final database (corner-scaled
as sign-off scales it) setup read +0.03 ns at slow, and one pin stood over a
limit: the SRAM output ``u_xbar/g_bank[0].u_sram/u_macro/A_DOUT[63]``.

That pin was skipped: the repair looked pins up by an escaped pattern, which
does not find a macro's bus pin. With the lookup mended (commit 25e590d) the
round was built again and buffered it, and its detailed route then kept 56
violations (Metal2 to Metal4 shorts and spacing) after its fourth and fifth
passes, for 35 minutes on one thread. A third build, with the SRAM's buffer
put 6 um out from the pin rather than 2 (commit 8c43c47), came to the same 56
violations after its fourth pass and was stopped with the second for time. A
fourth build, run to the end of its fourth pass only to read its violation
report, found none of them at the SRAM: all 56 (32 shorts, 24 spacing; 36 on
Metal2, 18 on Metal4) lie in the logic column between x 872 and 1000 um and y
425 and 1221 um, among nets that the round changed; 29 touch the supplies,
16 of them the crossbar net ``u_xbar/g_row[2].u_row/_050_`` shorted to VDD
along a Metal4 strap every 7.56 um. A likely cause, not checked: the two
extra nets change the global route that gives every changed net its guides,
and some guides then run along the straps. The round's later passes (10 to 15), which cleared the first build's
two, did not run on these builds. So run r32 stands on the first build,
whose flow is that of commit 5f388c3, and a build from a clean checkout now
runs round 4 with the mended lookup and buffers that SRAM output.

Sign-off of round 4
-------------------

``signoff run signoff/bp_core.toml -j 3 --record``, every check with DRC,
on round 4's first build (47 minutes): **OPEN on one item**. Every check
passes but ``electrical``:

- slack: 36 of 36 items. Setup at slow +0.028 ns (func; run r31 -0.502 ns),
  hold at fast +0.116 ns. Its worst setup paths still run down the
  crossbar's read-return chain.
- electrical: one pin, the SRAM output
  ``u_xbar/g_bank[0].u_sram/u_macro/A_DOUT[63]``, at 73.98 fF at slow and 67.48
  fF at typical against its 64 fF, in both modes (see above); no slew miss
  (run r31: 9 slew pins and 3 capacitance outputs).
- DRC passes (3 of 3; the SRAMs are the kit's black boxes, and density is not
  checked in a partition), and LVS, routing, antenna, clocks, IR, power
  (63.16 mW), mutants, coverage, gate-level simulation and equivalence pass.
- 61,789 placed cells, 955,724 um2 of cell area.

Worst endpoints in sign-off's reports (func)::

    bp_core setup, slow                                        slack (ns)
    u_xbar/g_bank[9].out_long -> u_release/out_word[7]             0.0278
    u_xbar/g_bank[9].out_long -> u_release/out_word[6]             0.0983
    u_xbar/g_bank[9].out_long -> u_release/parity_error            0.1122
    u_slot_mgr/u_queue/head[1] -> u_release/rd_bank[11]            0.1447
    bp_core hold, fast
    u_slot_mgr/g_stream[1].u_stream/p1_row[9] -> scan_out[1]       0.1157
    lane_data[131] -> g_lane[2].u_write_port/queue_data[0][7]      0.1505
    berthoudpass setup, slow
    u_clk_rst/u_core_reset/u_stage_2 -> u_core (rst_n)             0.4847
    u_out/out_data[1] -> out_data[1] (out_clk)                     0.5687
    berthoudpass hold, fast
    u_lane1/pack_data[59] -> u_lane1/g_entry[1].entry_q[59]        0.1191
    u_lane0/capture_word[1] -> u_lane0/g_entry[1].entry_q[66]      0.1199

``runs/signoff.csv`` holds the figures that this run and the top's recorded.

The top on round 4's views
--------------------------

The top was routed again on round 4's views (from its route stage, 22
minutes, with the denser chip fill of commit 236aca6 in its GDS) and signed
off without DRC, LVS and levels (``--only``, 25 minutes), beside
``bp_core``'s run; LVS and levels then ran in a run of their own on
``bp_core``'s finished run:

- every check of the top's own passes but routing's ``top_layer`` ``tool:``
  row (tried again): setup +0.485 ns at slow, hold +0.119 ns at fast.
- LVS: 22 of 23 items pass; the 23rd failed only because nothing fails any
  more under the pending row ``berthoudpass:lvs``, which is removed.
  ``bp_core``'s own LVS is taken from its run.
- levels: open, since ``bp_core``'s run says OPEN (its one electrical item).
- power: the top's run read 81.59 mW, because its power check ran while
  ``bp_core``'s run was still going and counted no power for ``bp_core``; that
  figure is what ``runs/signoff.csv`` holds. A run of ``--only power,ir`` after
  ``bp_core``'s had finished read 144.75 mW, with ``bp_core`` at its own run's
  63.16 mW (run r31: 144.73 mW). The top's IR figure in ``make ir-report``
  below comes from the first run, so it leaves out ``bp_core``'s current too.

Antennas across the levels
--------------------------

The two places that ``make antenna-strict`` marked on run r31's chip lie
inside ``bp_core``, not where run r31's record put them: the report gives its
markers in ``bp_core``'s own frame, and ``bp_core`` stands at (680.64,
438.48) um in the chip. Run on ``bp_core``'s own GDS (run r31) on clipped
windows, the strict deck marks them alike, so the top's wires, fill and grid
play no part:

- the scan net ``g_lane[1].u_write_port/queue_data[2][41]`` into SCD of
  ``queue_data[1][49]$_DFFE_PP_``: a 1.6 um Metal5 hop leaves 224 um of Metal4
  on the gate's side; strict ratio 202.13 against 200;
- the crossbar link ``u_xbar/g_row[1].u_row/_405_`` into C of ``_945_``: a 1.2
  um Metal5 hop, where the router stepped round another net's Metal4, leaves
  240 um of Metal4 on the gate's side; 200.13.

Neither net has a diode, and the driver's drain joins the gate only through
Metal5. Sign-off's ``check_antennas`` reads 199.68 and 199.57, since its ratio
leaves out the pin's own Metal1, which the cell LEF does not give; the kit's
deck counts the driver's drain as a diode for the whole net. The flow's
antenna repair has no margin on metal at all: the kit's LEF gives metal only a
cumulative ratio, and ``-ratio_margin`` scales only partial ratios (on run
r31's database ``repair_antennas -ratio_margin 5`` finds nothing). Lowering the
metal cumulative ratio by 5% for the repair put 41 diodes on 30 nets of a copy
of run r31's database, routed clean, but routed ``_405_`` again from 436 to
1,156 um, a crossbar link of the kind that sets the partition's setup; it was
not timed and is not in the flow. Both nets are unchanged since the routing
stage and stand so in run r32 (``check_antennas`` on round 4's first build:
199.68 and 199.57). By sign-off's count of the same database, 4 nets lie
within 1% of the limit, 12 within 2% and 30 within 5%.

Reports on run r32
------------------

``make flat-timing clock-report lane-output-report output-drive-report
ir-report wire-layers`` on run r32's sign-off data:

- Flat timing: func setup -0.121 ns at slow on 8 endpoints (TNS -0.929 ns),
  all recovery checks of the reset from the top's synchronizer
  (``u_clk_rst/u_core_reset/u_stage_2``) into ``bp_core``'s registers
  (``u_release/rd_bank[5]`` and others). The reset reaches ``bp_core``'s
  ``rst_n`` about 0.7 ns after ``bp_core``'s input budget, and ``bp_core``'s
  own input buffer on it (``input5574``, ``sg13g2_buf_2``) drives 390 fF in
  0.926 ns at slow. Each level alone passes this path (``bp_core`` +0.36 ns).
  Run r31's flat figure, -0.502 ns, was inside ``bp_core`` and hid it. Hold
  is met at both corners in both modes (+0.107 ns at fast); shift is met.
- ``core_clk`` from the pad: 4.045 ns insertion and 1.150 ns spread at slow,
  0.648 ns spread at fast, as in run r31: neither tree changed.
- Lanes: spread 0.970 to 1.132 ns (at most 2.0), insertion 1.652 to 1.934 ns
  at slow and 0.699 to 0.769 ns at fast (at most 3.5).
- Output window, 16 mA pads: every pin settles at least 4.069 ns before
  ``out_clk`` and holds 3.848 ns after it at slow (4.460 and 4.264 ns at
  fast), transitions up to 2.812 ns.
- Floorplan checks of both levels pass. IR drop per rail: VDD 0.309% (0.099%
  in ``bp_core``, 0.211% at the top), VSS 0.314% (0.116% and 0.198%), against
  2.5%; the top's part leaves out ``bp_core``'s current (see above), and run
  r31, which counted it, read 0.772% and 0.671% at the top.
- Signal layers: no routed wire or via above Metal5 at either level.

The chip's DRC did not run on run r32. ``signoff run --only drc -j 1`` on run
r31's chip GDS had finished its density and wells decks and was in its front
end when it was stopped, 45 minutes in, to leave memory for ``bp_core``'s full
sign-off.

Chip fill
---------

The chip's own fill became denser (commit 236aca6): Activ squares of 4.0 um
at a 4.6 um pitch (3.4 at 5.0 before), each crossed by a GatPoly strip that
runs 0.3 um past both edges, fill in the free strips inside ``bp_core``'s box
clear of its cells, and a new step, ``chip_metal_fill.py``, that draws Metal1
and Metal2 fill of 1 to 5 um outside ``bp_core`` ahead of the kit's metal
fill. On a GDS built with these scripts from run r31's merged layout, the
kit's density deck run by itself finds no marker (13 on run r31's chip):
global Activ 36.5%, Metal1 42.1%, Metal2 40.8% (33.5%, 32.0%, 31.2% before);
the lowest 800 um windows by its own measure are Activ 28.9%, Metal1 31.0%,
Metal2 25.7%, Metal3 25.8%, Metal4 26.6%, Metal5 25.4%. The parts of the
kit's main deck that read fill layers found only the SRAMs' 1,024
``metal1_pin_Offgrid`` markers; the whole front-end, back-end and extra-rules
decks were not run on it, and sign-off's DRC has not read it. The old GatPoly
strips ended flush with their Activ squares, which a copy of the extra
deck's fill rules marked 71,477 times on run r31's GDS (GFil.j); the new
lattice clears them. The Metal1 and Metal2 fill at the top lies 0.42 um from
drawn metal and is not in the top's extracted parasitics; the top's timing
was not checked with it.
