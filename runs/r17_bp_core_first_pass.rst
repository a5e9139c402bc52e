r17 bp_core routed to GDS and signed off, first pass
=====================================================

Run r16 saved the router's first seven passes on ``bp_core`` in
``route_start.odb`` (1,582 violations). This run carried detailed routing on
from there, took a routed database through antenna repair, fill, the final
stage, the routed views and ``bp_core``'s whole sign-off, and routed the top on
those views (run r18). The routed database still has violations in the
crossbar, so this pass is dirty by design: it measures every check on routed
data and lists what misses.

All sessions ran on this machine with eight threads unless a figure says
otherwise; several ran side by side.

Detailed routing after route_start.odb
--------------------------------------

One session (``detailed_route`` up to pass 30) from ``route_start.odb``
reported these counts and times before it was stopped in its fourteenth pass,
since the router writes nothing until it ends and the rest would not have
ended in the working session:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Violations
     - 1,582
     - 1,582
     - 1,577
     - 1,108
     - 1,074
     - 832
     - 584
     - 483
     - 424
     - 424
     - 346
     - 281
     - 232
     - 210
   * - Minutes
     - 1
     - 1
     - 0
     - 6
     - 5
     - 5
     - 3
     - 4
     - 5
     - 17
     - 9
     - 13
     - 17
     - 9

A second session ran the same nine passes (0 to 8) as a first round and wrote
the database (424 violations, kept here as the round-1 database). A second
``detailed_route`` in that same session started from 848 violations, twice the
count the first had left, and did not fall in four passes; a new session on the
round-1 database stayed at 424 through its first three passes. Both were
stopped. A plain ``detailed_route`` on a routed database starts the router's
schedule of passes again at pass 0, and the early passes do not remove these
violations.

``flow/bp_core/route_round.tcl`` therefore steps the router through its own
later passes, with the settings of its built-in schedule, in a session of its
own for each round of four: one incremental pass first finds the violations
again (424 on the round-1 database, as the plain run's pass 0 found 1,582),
then each pass runs with its schedule's settings, and the router writes the
database when the round ends. Stepped from the round-1 database through passes
10 to 13 it left 340, 246, 211 and 188 violations in 52 minutes on six
threads, against 346, 281, 232 and 210 in the plain session. ``make
bp_core-route`` now runs such rounds from pass 7 until no violation is left or
pass 64 has run. That stage has not run from ``route_start.odb`` in one piece.

Two attempts at stepping failed first and are in the script's notes: pass 0's
own rip-up of all nets took the 424 violations to 33,590 within 30% of the
pass, and an incremental pass without maze iterations found no violation.

The database signed off
-----------------------

The sign-off below ran on the round-1 database (424 violations) after one
round of antenna repair (``route_antennas.tcl`` with three passes: 88 nets over
the ratio, 1 after; 826 routing violations after the repair, which the repair's
diodes and jumpers spread), fill cells and the final stage (``make
bp_core-final BP_CORE_ROUTE_ECO=0``, 172 s), with the route ECO left out.
These steps were run by hand in that order, with the committed scripts, since
the stage as committed runs its rounds from ``route_start.odb``.

.. image:: img/r17_bp_core_final.png
   :width: 60%

.. image:: img/r17_bp_core_violations.png
   :width: 60%

The second picture marks each of the router's 826 violations with a red square
of 10 um (``flow/common/violation_picture.py``). They crowd the crossbar at the
column's centre, at x 900 to 1,100 um and y 950 to 1,200 um. In 50 um tiles
there the cells fill 44 to 64% of the area, less than the 70 to 90% around,
but carry 17 to 20 signal pins per 100 um2 against 12 to 15 around, almost
all of them ``u_xbar``'s (read from ``route_start.odb``). The crowding is of
pins, not of cells.

The routed views (``flow/common/abstract.tcl``, one corner a session, clocks
propagated on the extracted wires) give ``core_clk`` an insertion of 1.98 ns
at the slow corner (1.40 ns to the earliest register) and 1.12 ns at the fast
one.

Sign-off
--------

``signoff run signoff/bp_core.toml`` on that build (verdict FAIL, since the
pending rows still described run r16). Checks that passed or
whose pending row no longer had anything to cover: lock, design, size, bench,
coverage, crossings, placement, equivalence, rtl, grid, parasitics, macros,
corners, exceptions, constrained, sdc, power, IR drop. Misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - each ``scan_out[k]`` has a second driver in the final netlist: scan
       insertion left the RTL's tie cell on the port's former net, which keeps
       the port's name (``flow/bp_core/scan_ports.tcl`` now removes them in the
       placement hook and the route ECO)
   * - antenna
     - 1 net, ratio 242 against 200 (``u_slot_mgr/u_pick/_2033_``, Metal2)
   * - slack
     - func setup -1.623 ns at slow (881 of 12,678 endpoints), hold -0.517 ns
       at slow and -0.361 ns at typical at the SRAM data inputs
   * - electrical
     - slew over the limit on 516 pins at slow (worst 4.336 ns against 2.507),
       25 outputs over 300 fF (worst 438.7 fF), the SRAM clock pins at 1.30 ns
       of slew at typical against 0.476
   * - clocks
     - one register's clock pin at 217 ps of slew at typical (limit 150)
   * - gatesim
     - every test failed on seeds 2 and 3, on an assertion in lane 3 at 5 ns,
       before any reset (random start values); with the design's assertions
       held off until reset in the bench it passes (``--only gatesim``)
   * - mutants
     - 17 of 30 caught, 56.7% against 85%
   * - routing
     - the router's violations: 397 shorts on Metal2, 62 on Metal3, 79 on
       Metal4, 27 on Metal5, 208 spacing, 1 minimum area; 269 shorts between
       nets
   * - lvs
     - 71 shorts, VDD to VSS among them
   * - drc
     - 145 violations, all from the routing: Metal2 width 7, Metal2 space
       98, Metal2 area 1, Metal3 space 13, Metal4 space 26 (61 minutes)

Figures of the run (``report.json``): 59,171 placed cells, 914,176 um2 of
cells, 79.6% utilization with the SRAMs, 5.15 m of wire, 62.4 mW on the bench's
workload (35.7 mW of it in the clock), static IR drop 0.38% (4.5 mV).

Route ECO on this database
--------------------------

The route ECO (``make bp_core-route-eco``, three sessions) ran on the same
routed database in a work folder of its own, on four threads, with its
scripts as they stood before the scan-output tie removal was added:

- repair on the extracted wires, wires off in memory (121 s): setup from
  -0.792 ns to +0.051 ns, TNS from -86.066 ns to 0, hold from -0.521 ns to
  +0.050 ns, with the scan controls held low for setup and placement estimates
  on the changed nets (the flow's own single-corner figures, not sign-off's);
- carried into the routed database (7 s): 550 cells added, 115 resized, 4
  removed, wires taken off 1,479 nets;
- global route of the whole design and nine detailed-route passes (38
  minutes): 12,049 violations after the first pass, 196 after the ninth;
- antenna repair (``route_antennas.tcl``): 25 nets, then nine passes down to
  123 violations with one net left; the second round of repair for that one
  net took the count back to 415 and its nine passes ended at 239, with no
  antenna left.

That database went on to sign-off as run r19.

Not done in this run: the remaining rounds of detailed routing from
``route_start.odb`` in one make run, the hotspot's pin density, and bp_core's
own clock-tree spread.
