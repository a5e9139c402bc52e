r36 bp_core with its own metal fill, and parasitics with fill at both levels
============================================================================

Run r34 signed off ``bp_core`` on a layout without metal fill: its sign-off,
the routed views that the top reads, the flat timing and the ``core_clk``
report all read the extraction of that layout. The chip's GDS of the same run
then drew the kit's metal fill (Metal1 to TopMetal2) over ``bp_core`` in the
chip's top cell, and the chip's own Metal1 and Metal2 fill and the kit's
metal fill over the top, none of which any timing read. Run r34's margins
were +0.028 ns of setup at slow (``u_xbar/g_bank[9].out_long`` to
``u_release/out_word[7]``, on the read-return chain down the centre column),
292.8 fF against 300 fF on ``u_slot_mgr/_4538_/Y`` and a slew of 2.473 ns
against 2.507 ns on ``u_xbar/_09468_/A1``.

This run builds the flow from a clean checkout on a new machine, with the fill
in ``bp_core``'s own flow and parasitics with fill at both levels (commits
6006cb2 to the one that adds this record). Its ``bp_core`` has not passed its
route ECO rounds: round 4's detailed route did not converge (see the section
on the main chain). The machine routes about 1.6 times slower than the one of
run r35 (the router's first seven passes took 66 minutes at 14 threads,
against 41). Its timing with fill comes from its routing stage, before any
ECO round, finished with the new final stage as a trial.

What the flow now does
----------------------

- ``bp_core`` draws its own metal fill after its last route ECO round
  (``flow/bp_core/fill.tcl`` with ``flow/common/fill_lib.tcl``):
  ``density_fill`` with the platform's fill rules on Metal1 to TopMetal1
  (``fill_rules.py`` writes the run-time copy without TopMetal2). The fill
  tool fills the core area to its edge, which for ``bp_core`` is the
  partition's edge, and ignores the rules' ``space_to_outline`` (on a test
  block, 5 and 30 um gave the same fill as 0), so every shape closer to the
  edge than the larger of the layer's fill-to-fill and fill-to-metal spacings
  (1.2 um, TopMetal1 4.9 um) is taken out again, and so is every shape on
  Metal1 to Metal4 within that spacing of an SRAM, which draws those layers
  itself. The final database and GDS hold the fill.
- The chip's fill (``chip_fill.py``) closes ``bp_core``'s box on Metal1 to
  TopMetal1 and still fills TopMetal2 over it, where the top's supply straps
  run.
- The extraction that the flow and sign-off run (OpenRCX) leaves fill objects
  out: on a routed test block the SPEF with 3,305 fill shapes in the database
  equalled the one without them, net for net. The same shapes on a special net
  of type GROUND are extracted as grounded neighbours (total capacitance
  +8.5% on that block), so ``flow/common/fill_parasitics.tcl`` extracts that
  way. ``bp_core``'s ``final.spef`` is extracted with its fill and a grounded
  TopMetal2 sheet over the whole partition (a bound for what the top draws
  there), and gives its routed views; the flow's own extraction stays as
  ``final_no_fill.spef``. The top's ``final_fill.spef`` is extracted with the
  fill shapes that the chip's GDS holds outside ``bp_core``
  (``gds_fill_boxes.py``; on the test block, the shapes read back from the
  GDS gave the same SPEF as the database's own fill).
- The routed reports read those parasitics, scaled per corner as sign-off
  scales its own (``REPORTS_PARASITICS=signoff`` reads sign-off's).
- ``make bp_core-fill-timing`` times the final ``bp_core`` on its parasitics
  with fill in both modes at slow and fast, with the slew, capacitance and
  fanout limits, since sign-off's own timing cannot read the fill.
- A seventh route ECO round (``BP_CORE_ROUTE_ECO=7``, from round 5) repairs
  setup on wires extracted with the fill that the final stage draws. Only its
  repair session has run, on the trial (below).

Trial on the routing stage
--------------------------

The database after detailed routing (the first seven passes left 956
violations, as run r34's did; the later rounds stopped at pass 34 with 2, and
the antenna step's two repairs left 4 routing violations, which ECO round 1
rips up), finished with the new final stage (``make BP_CORE_ROUTE_ECO=0``)
in a build folder of its own, with the top built from synthesis on its views
to a filled GDS. Nothing of it is a candidate for sign-off: before its ECO
rounds ``bp_core`` misses setup by 2 ns.

``bp_core``'s fill, shapes kept per layer: Metal1 5,002, Metal2 14,232,
Metal3 6,227, Metal4 23,418, Metal5 113,906, TopMetal1 22,331 (185,116 in
all); 2,540 shapes were taken out at the edge and 5,909 beside the SRAMs. The
chip's GDS holds 681,568 fill shapes outside ``bp_core`` (Metal1 149,447,
Metal2 115,000, Metal3 122,048, Metal4 127,518, Metal5 132,625, TopMetal1
19,561, TopMetal2 15,369); their extraction took 37 seconds. 4,102 of them
(711 on Metal1, 3,391 on Metal2, all of the chip's own fill) have an odd
width or height in database units, which the database refused without an
error in the first extraction; the flow now widens such a shape by 1 nm and
stops on any shape that the database refuses (commit 001bd92). The figures
below are from the second extraction.

``bp_core`` alone, ``func`` mode, from ``fill_timing.tcl``. The session's
reading without fill equals sign-off's own timing of the same database
(``signoff run --only parasitics,slack``: -2.001 ns, 976 endpoints missing by
501.9 ns, hold -0.827 ns at slow), so the same session reads the fill's
effect:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup at slow (ns)
     - TNS at slow (ns)
     - Hold at slow (ns)
     - Hold at fast (ns)
     - Pins over slew, capacitance at slow
   * - without fill (sign-off's reading)
     - -2.001
     - -501.87
     - -0.827
     - -0.622
     - 432, 17
   * - with fill and the TopMetal2 sheet
     - -2.068
     - -574.54
     - -0.885
     - -0.659
     - 472, 17

The worst setup path ends at ``u_release/parity_error`` in both, from
``u_xbar/g_bank[9].out_long`` in sign-off's reading; the worst hold paths end
on the address pins of the SRAM of ``u_xbar/g_bank[6]`` in both. In
``shift`` mode hold is +0.013 ns at fast and +0.291 ns at slow with fill.

On the database of the router's first seven passes (956 violations), the
same sessions read setup -1.233 ns without fill, -1.365 ns with the fill
alone and -1.375 ns with the sheet as well (TNS -176.93, -209.98 and -213.14
ns), hold at fast -0.206, -0.209 and -0.209 ns; the extracted capacitance of
its 59,068 nets rose by 1.8% with the fill and 2.0% with the sheet, up to
36.6 fF on one net.

Flat across both levels (``make flat-timing clock-report lane-output-report``
in the trial folder), with fill against sign-off's parasitics without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - ``func`` setup at slow, WNS and TNS (ns)
     - -2.001, -501.856
     - -2.068, -574.523
   * - ``func`` hold at slow and fast (ns)
     - -0.765, -0.609
     - -0.822, -0.645
   * - ``shift`` setup at slow, hold at fast (ns)
     - 15.156, 0.015
     - 14.679, 0.013
   * - ``core_clk`` insertion at slow and fast (ns)
     - 3.764, 1.852
     - 3.906, 1.872
   * - ``core_clk`` spread at slow and fast (ns)
     - 1.005, 0.626
     - 1.051, 0.613

Every flat session found parasitics on every driver inside the chip, so the
names of both parasitics files with fill match the netlists. With fill the
lanes and the output window pass at both corners (widest lane spread 1.223 ns,
lane 2; lane insertion 1.714 to 2.073 ns at slow). The top's own sign-off
(``--only parasitics,slack``, without fill) read setup +0.549 ns and hold
+0.069 ns on these views.

Crossings
---------

With the frame logic's ``[[crossing]]`` entry limited to the frame registers
(``to``), the top's crossings check listed 29 crossings from the core reset's
last stage into the SPI side's holding registers and request toggles, which
the entry had covered without a ``to`` list. They have an entry of their own
now, and the check passes on the trial's netlist (11 of 11 items).

Round 7's repair on the trial
-----------------------------

The repair session of route ECO round 7 (``route_eco_repair.tcl`` with
``ROUTE_ECO_FILL_RULES``, ``ROUTE_ECO_EXTRACTED_FIX=1``,
``ROUTE_ECO_REPAIR=0``) ran on the trial's routing stage, without the rest of
the round (its changes were not routed). It drew the same 185,116 fill shapes,
extracted with them and read setup -2.063 ns, TNS -567.029 ns and hold
-0.882 ns at slow (without the TopMetal2 sheet). Its repair on the extracted
wires resized 658 cells and added 409 buffers in five passes and read setup
+0.010 ns and TNS 0 in its own reading, before routing; hold stays at -0.882
ns, since the round repairs no hold. In the default chain rounds 1 to 5
repair hold first; whether hold holds with the fill after round 7 is open.

Checks seen to fail
-------------------

``make bp_core-fill-timing-fails`` ran on the trial: with every capacitance
tripled the session failed (setup -19.131 ns, 5,574 pins over slew), as it
must. Since the trial's ``bp_core`` fails in any case, that shows the verdict
and the exit status, not a margin.

Route ECO rounds of the main chain
----------------------------------

The main chain (``make BP_CORE_ROUTE_ECO=7 bp_core-views
bp_core-fill-timing``, flow of commit 2f87e49, 14 router threads) went on
from the routing stage through rounds 1 to 3 and stopped inside round 4's
detailed route, where the router did not converge. Rounds 1 to 3 repair on
wires extracted without fill, as the default chain does; only round 7 reads
the fill. Readings are the repair sessions' own, with the scan controls held
low (``func``) at slow; "estimated" is the session's reading after repair,
with the changed nets estimated from placement.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair: setup, TNS, hold (ns)
     - Estimated after repair (ns)
     - Changes (cells added, resized; nets routed again)
     - Detailed route, later passes, antenna step
   * - 1
     - -2.001, -501.870, -0.827
     - -0.037, hold +0.150
     - 1,298 added (22 register and 10 SRAM clock buffers among them), 212
       resized; 3,306 nets
     - 64 violations after nine passes (40 minutes), 27 after passes 10 to
       15 (10 minutes), 20 after the antenna step (45 minutes, of which the
       last three passes took 13 minutes each on one thread)
   * - 2
     - -0.660, -11.976, -0.244
     - +0.218, hold +0.150
     - 525 added, 51 resized; 1,319 nets (21 of them for round 1's
       violations)
     - 20 after nine passes (36 minutes), 0 after pass 12, 0 after the
       antenna step
   * - 3
     - -0.591, -4.044, +0.148
     - +0.237, hold +0.150
     - 11 added, 25 resized; 162 nets
     - 0 after nine passes (25 minutes), 0, 0
   * - 4
     - -0.831, -3.903, +0.093
     - +0.155 after the extracted repair, hold +0.150
     - 94 added (40 buffers of the extracted repair, 53 hold buffers, 1 of
       ``repair_design``), 11 resized; 211 nets
     - not converged: 95 violations after pass 3 (15 minutes), 58 after pass
       4 (85 minutes on one thread); pass 5 stood at 58 after more than 30
       minutes, on one thread, when the run was stopped

Round 3's own changes, judged on placement estimates at +0.237 ns, read
-0.831 ns once routed and extracted (the weakness that round 4's extracted
repair exists for, first seen in run r31). Round 4's extracted repair then
buffered 35 links of the crossbar's read-return chain (``u_xbar/g_row[0..3]``
gates driving ``ret_data`` and ``chain_data``) and 5 other drivers, each with
an ``sg13g2_buf_4`` beside its driver.

Where round 4's route stuck: the same routed input, detailed-routed again in
a session of its own to the end of pass 3 with its violation report written
(``detailed_route -droute_end_iter 3 -output_drc``, 12 threads), gave the
same 95 violations (77 shorts, 18 spacing). All lie in the centre column (x
900 to 1,100 um), in clusters at y 1,000 to 1,300 and 400 to 500 um. Two
nets hold 38 of them: ``u_xbar/chain_data[460]`` (``xfix_buffer_40`` at
(983, 1334) um to ``g_row[2].u_row/_630_`` at (985, 990) um) and
``u_xbar/g_row[2].u_row/_366_`` (``xfix_buffer_29`` at (974, 1346) um to
``g_row[2].u_row/_893_`` at (975, 881) um). Each is a link of 350 to 465 um
down the column, whose guide is one global-routing cell (7.2 um) wide on
Metal4 for most of its length, and each shorts the supply's Metal4 at every
second row (pitch 7.56 um) along that guide. The rest are shorts and spacing
between the column's other nets near them (Metal2 37, Metal3 6, Metal4 45,
Metal5 7 in all). Why the guides of the round's global route (which routes
the whole design with no wires in place, ``route_eco_guides.tcl``) put these
links on that track was not traced. Round 7, whose extracted repair buffers
the same chain on the fill's wires, will meet the same column.

A probe on that pass-3 database, not part of the flow: the wires of the 33
signal nets named in the 95 violations were taken off, an incremental global
route with every other wire in place gave them new guides, and the detailed
route (8 threads) went 974, 200 and 60 violations over passes 0 to 3 (7
minutes); pass 4 then stood at 45 violations on one thread for over 15
minutes when this record was written. Guides that see the routed wires
lessen the violations but, for these nets alone, do not clear the column.

Not run
-------

- Route ECO round 4 to its end, round 5, round 7 whole, and ``bp_core``'s
  final stage on them; ``bp_core``'s full sign-off with its fill; the top on
  those views and its sign-off.
- The chip's DRC with ``bp_core``'s own fill as a whole. Sign-off's DRC of
  the trial's chip GDS (``--only drc``) was started twice beside the main
  chain's route ECO rounds and stopped both times when the machine's free
  memory fell under 3.5 GB (the extra rules' part 0 alone held 21 GB). Its
  density deck had ended before the second stop (2,418 s) and found no marker,
  windowed rules included: Activ 36.46%, GatPoly 16.76%, Metal1 42.00%,
  Metal2 40.69%, Metal3 43.09%, Metal4 45.78%, Metal5 46.68%, TopMetal1
  45.96%, TopMetal2 36.21% over the chip. The spacing between ``bp_core``'s
  fill and the top's at its edge (the extra rules' part 5) was not judged.

DRC of the trial's ``bp_core``
------------------------------

``signoff run signoff/bp_core.toml --only drc`` on the trial's GDS, with its
fill: the back-end and front-end decks and the extra rules' parts 1, 2, 3 and
5 found no marker; part 5 holds every metal fill rule from M1Fil to TM1Fil
(widths, spacings, and the spacing of fill to drawn metal). The wells deck
gave the 1,032 NW.b1 markers inside the SRAMs that run r31 found before
(sign-off takes the SRAMs as the kit's black boxes). Parts 0 (Activ and
GatPoly fill, of which ``bp_core``'s own layout has none) and 4 (latch-up)
ended after this record was first written: the run's verdict is PASS, 3 of 3
items (``drc_violations`` 0, 3,622 s; its notes: the SRAMs are black boxes,
and density is not checked on a block).

Picture: ``img/r36_bp_core_route_stage_final.png``, the trial's final
``bp_core`` by first level of hierarchy (fill not drawn).
