r31 bp_core's third route ECO round, 16 mA output pads, and metal fill over bp_core
====================================================================================

Run r30's second-round database of ``bp_core`` (``route_eco2.odb``) took a
third route ECO round; the chip's output pads became ``sg13g2_IOPadOut16mA``
after ``make output-drive-report``; the chip's metal fill now covers
``bp_core``; and the top was built again on the third round's views and
signed off. Rounds 1 and 2 are run r30's (flow of commit bd4dc94): the route
ECO's script changed in this run, so ``make`` was told to take their
databases as they stood (``make -o build/bp_core/route_eco.odb -o
build/bp_core/route_eco2.odb``), and a build from a clean checkout runs all
three rounds with this run's script.

Reports on run r30's chip
-------------------------

``make lane-output-report output-drive-report ir-report wire-layers`` ran on
run r30's top and ``bp_core`` (commit 91a5b41), with the sign-off parasitics
of both levels. Every report passed:

- Lanes: spread 0.966 to 1.120 ns (at most 2.0), insertion 1.644 to 1.917 ns
  at slow and 0.699 to 0.767 ns at fast (at most 3.5).
- Output window, 30 mA pads as built: every pin settles at least 4.050 ns
  before ``out_clk`` and holds 3.896 ns after it at slow (4.445 and 4.240 ns
  at fast), transitions up to 1.909 ns.
- Floorplan checks of both levels pass (``bp_core`` utilization 0.766 against
  0.77, the top 0.518 against 0.53; aspect 1.028 at both; keep-out and pin
  sides). IR drop per rail: VDD 0.869% (0.099% in ``bp_core``, 0.771% at the
  top), VSS 0.786% (0.116% and 0.670%), against 2.5%.
- Signal layers: no routed wire or via above Metal5 at either level.

Output drive
------------

The output-window report times the same routed chip with its output pads
swapped for another drive (an estimate: placement and wires are those of the
30 mA build). Minimum settle and hold margins against ``out_clk`` and the
largest 10 to 90% transition:

.. list-table::
   :header-rows: 1

   * - Pads
     - Settle / hold at slow (ns)
     - Settle / hold at fast (ns)
     - Largest transition, slow / fast (ns)
   * - 30 mA (as built)
     - 4.050 / 3.896
     - 4.445 / 4.240
     - 1.909 / 0.915
   * - 16 mA
     - 4.034 / 3.863
     - 4.443 / 4.268
     - 2.812 / 1.298
   * - 4 mA
     - 3.598 / 3.600
     - 4.252 / 4.251
     - 10.624 / 4.822

Against 3.5 ns and 2.5 ns, all three pass the report, which judges 50%
crossings only: the 4 mA pads' 10.6 ns transitions at slow are longer than the
10 ns period, and the output bank simulation (run record *Output bank
switching with package inductance*) found them missing their swing. The 16 mA
pads are the lowest drive that meets the window with a full swing, as review
row S3 asks, and quiet outputs glitch less with them in that simulation (0.39
V against 0.57 V at fast). Every output pad of ``rtl/berthoudpass.sv`` became
``sg13g2_IOPadOut16mA`` (commit cc9d458), and ``make output-drive-report`` now
times the former 30 mA pads as its trial.

Route ECO, round 3
------------------

Two changes to the ECO's repair session were tried.

First, the nets that the repair changes were estimated at twice their
placement length (resistance and capacitance of the wire estimate doubled),
since in run r30 the nets that an ECO round or its antenna step routed again
came out 2.2 to 3.7 times as long. It made the repair worse, not safer:
``repair_design`` reached -0.612 ns, and ``repair_timing`` then went to -2.121
ns with 261 ns of TNS, inserting 243 buffers and resizing 261 cells. A
resized gate or a swapped pin takes its nets' extracted parasitics away, so
long nets that had been read from the layout were estimated at twice their
Steiner length as soon as the repair touched any of their pins. The round was
stopped in its guide step and the change taken out.

Second, the clock buffer that the ECO gives a register hanging on a trunk net
far from its driver now goes to registers from 200 um of it (500 before), for
``u_slot_mgr/u_queue/tail[1]``, 209 um from its trunk buffer, whose clock pin
saw 157.6 ps of slew at typical in run r30 (commit e9c75d1).

The round on commit e9c75d1:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (ns)
     - Hold (ns)
   * - extracted, before
     - -1.085 (TNS -4.571)
     - +0.146
   * - 14 registers given a clock buffer of their own
     - -1.085
     - +0.060
   * - ``repair_design`` (3 buffers in 17 nets)
     - -1.085
     - +0.060
   * - setup repair (17 buffers inserted, 4 removed, 39 cells resized, 77
       pin swaps), hold repair (30 buffers); placement estimates on the
       changed nets
     - +0.101
     - +0.150

``route_eco_apply.py`` added 64 cells, resized 39, moved 91 and took the
wires off 349 nets. The detailed route of the changes went 4,331, 1,396,
1,228, 219, 80, 36, 36, 5 and 5 violations over its nine passes in 60
minutes; the sixth pass alone took 34 minutes on one thread, and the seventh
9. The round of later passes left 1 violation after pass 15 (5 minutes), and
the antenna step repaired once and left none (6 minutes). The round took 78
minutes in all.

While the round's detailed route ran, a ``make`` of the top's synthesis
(without ``-o``) found round 1 out of date, since its script had changed, and
started it again in the same work folder: its repair, apply and guide steps
ran and wrote over the work folder's ``5_route.odb``,
``5_route_eco_placed.odb``, ``5_route_eco_applied.odb`` and guides, and it was
stopped as its detailed route began. Round 3's detailed route had read its own
database eight minutes before (its session started at 15:05, the first
overwrite is stamped 15:10), and its later steps read only the databases that
it wrote itself. Round 1's logs of run r30 were lost in this; run r30's record
keeps their figures.

Sign-off of round 3
-------------------

``signoff run signoff/bp_core.toml`` with every check but DRC, ``--record``,
on commit 5db8471:

.. list-table::
   :header-rows: 1

   * - Check
     - r30, round 2
     - r31, round 3
   * - slack, func setup at slow
     - -1.085 ns, 19 endpoints, 4.57 ns in all
     - -0.502 ns, 14 of 12,678 endpoints, 4.095 ns in all
   * - slack, hold
     - +0.116 ns at fast
     - +0.114 ns at fast
   * - clocks
     - clock slew 157.6 ps at typical at one register
     - pass
   * - antenna
     - 1 net (``mouth_net_287``, 283.6)
     - pass
   * - electrical, slow
     - 21 slew pins, 4 capacitance outputs
     - 9 slew pins (worst ``u_xbar/g_row[1].u_row/_892_/A``, 2.986 ns
       against 2.507), 3 capacitance outputs (``drain_slot[3]`` 314.8 fF
       against 300; bank 0's SRAM output ``A_DOUT[63]`` 73.98 fF against
       its pin's 64, and 67.47 fF at typical)
   * - routing, lvs
     - clean
     - clean
   * - cells, cell area, power
     - 61,657, 953,396 um2, 63.05 mW
     - 61,721, 954,612 um2, 63.14 mW

Bench, coverage, mutants, structure, equivalence, RTL, crossings, placement,
macros, grid, corners, parasitics, constraints, exceptions, gate-level
simulation, power and IR drop pass. The rows of ``signoff/pending`` for
``bp_core``'s antenna and clocks were removed, since sign-off failed them as
no longer failing.

The worst path is the same chain as before, on another bit:
``u_xbar/g_bank[9].out_long`` to ``pair_data[11]``, where the read-return
links between rows are driven by ``sg13g2_nand3_1`` gates:
``g_row[2].u_row/_799_`` drives 104 fF in 1.474 ns, ``g_row[1].u_row/_799_``
73 fF in 0.920 ns and ``g_row[0].u_row/_799_`` 50 fF in 0.774 ns. Each round
mends the links that it finds, and the next ones surface; the chain's links
need drivers sized for their length before routing.

The top with 16 mA pads
-----------------------

The top was built from synthesis with the 16 mA pads (``make
berthoudpass-gds``, six threads, 25 minutes), first on run r30's round-2
views, then on round 3's. Sign-off without DRC:

.. list-table::
   :header-rows: 1

   * - Check
     - r30 (30 mA, round-2 views)
     - 16 mA, round-2 views
     - 16 mA, round-3 views
     - r31 (hold ECO with antenna repair)
   * - setup at slow, hold at fast (ns)
     - +0.544, +0.066
     - +0.535, +0.066
     - +0.504, +0.073
     - +0.504, +0.073
   * - power (mW)
     - 164.14
     - 144.64
     - 144.73
     - 144.73
   * - antenna
     - ``net2062``, 297.9
     - ``net2062``, 298.3
     - ``net2062``, 298.3
     - pass
   * - lvs
     - 22 of 23
     - 22 of 23
     - 22 of 23
     - 22 of 23

Every other check of the top passes in each build, but the ``top_layer`` item
of routing (the ``tool:`` row) and levels, which waits on ``bp_core``.

The antenna on ``net2062`` (at ``u_lane2/_1578_/B_N``, Metal2) came after the
route stage's own check, which found none: the top's hold ECO routes again
the nets whose paths it changes (448 here) and had no antenna step. It now
checks, repairs once and routes the changes again (commit 53cfbdb); on run
r31 it found one net over the ratio, repaired it, and sign-off's antenna check
passes. This last build, from the top's route stage on, took 22 minutes.

Chip fill and the chip's DRC
----------------------------

The chip's DRC had never run to its end. It ran on run r30's chip GDS
(``signoff run signoff/berthoudpass.toml --only drc -j 2``) beside round 3's
routing and the top's builds:

- density: 48 markers. The global densities of Activ (AFil.g), Metal1 (M1.j)
  and Metal2 (M2.j) are under 35%; 800 um windows under 25% on Metal5 (25,
  over ``bp_core``), Metal1 (9, along the north), Metal2 (8, along the east
  strip), Metal3 and Metal4 (1 each) and Activ (1, at the northeast corner,
  which holds the keep-out).
- front end and wells: no marker.
- the extra rules (the kit's ``sg13g2_maximal.drc``, flat, one thread) were
  killed by the kernel for want of memory at 29 GB, while the top's sign-off
  ran beside them; the back end was stopped unfinished, to free the machine.

``bp_core``'s layout had no fill of its own, although ``chip_fill.py`` said
so. The kit's metal fill now runs over ``bp_core`` in the chip's top cell,
clear of its wires by the kit's own distance, with the ten SRAMs closed on
Metal1 to Metal4 (commit 5db8471). On the 16 mA chip of round-2 views the
lowest 800 um windows, fill and drawn metal together (own measure, windows
every 400 um), read Metal5 25.4%, Metal2 24.3% and Metal1 21.4%. Activ and
GatPoly fill stay off ``bp_core``, since no device layer may lie over a cell
in the top cell. The chip's LVS is unchanged by the fill (22 of 23).

Reports on run r31
------------------

``make flat-timing clock-report``::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow       -0.502       -4.613      0.336        0.000
    func   fast        0.934        0.000      0.073        0.000
    shift  slow       14.873        0.000      0.336        0.000
    shift  fast       17.655        0.000      0.073        0.000

    FAIL slow insertion: 4.045 ns at u_spi/read_hold[1]$_DFF_PN0_/CLK (at most 3.5 ns), 6678 sinks
    FAIL slow spread: 1.150 ns (at most 0.6 ns)
    PASS fast insertion: 1.972 ns at u_core/u_xbar/g_bank[9].u_sram/u_macro/A_CLK (at most 3.5 ns)
    FAIL fast spread: 0.648 ns (at most 0.6 ns)

``make lane-output-report`` (16 mA pads as built): lanes spread 0.968 to
1.097 ns, insertion 1.646 to 1.882 ns at slow; every output settles at least
4.004 ns before ``out_clk`` and holds 3.872 ns after it at slow (4.434 and
4.272 ns at fast), transitions up to 2.812 ns. ``make output-drive-report``,
now timing the former 30 mA pads on this chip: 4.019 and 3.905 ns at slow.
``make ir-report``: floorplan checks pass at both levels; VDD 0.870% and VSS
0.787% summed. ``make wire-layers``: no signal wire above Metal5 at either
level.
``make scan-sim`` on run r31's placed databases, with the scan model of the
16 mA pad: every chain shifts its pattern intact with the expected length
(2,113 to 2,117 cycles).

DRC
---

``bp_core`` (``signoff run signoff/bp_core.toml --only drc -j 2``, 103
minutes beside the top's builds): the front end, the back end and the extra
rules find no marker. The wells deck marks 1,032 places of NW.b1 (PWell
between NWells of different nets, at least 1.8 um), all inside the SRAMs of
banks 0 to 3, 1.66 by 291 um at a regular pitch; sign-off reads the kit's
SRAM as a black box and does not count them, so ``bp_core``'s DRC passes and
its pending row is removed. Why the deck marks the SRAMs of the two lowest
rows only was not traced. This is ``bp_core``'s first clean DRC; run r24 had
two Metal2 spacing violations at its south-edge pins.

The chip (``signoff run signoff/berthoudpass.toml --only drc -j 2``, on run
r31's GDS with metal fill over ``bp_core``): density gives 13 markers, against
48 on run r30's GDS. Every Metal3, Metal4 and Metal5 window now passes. What
is left: the global densities of Activ (33.5%), Metal1 (32.0%) and Metal2
(31.2%) under 35%, six Metal1 windows along the north band (the lowest 24.6%
and under), three Metal2 windows along the east strip and one Activ window at
the northeast corner, which holds the keep-out (22.4%), under 25%. The wells
deck finds no marker. The front end finds no marker (42 minutes).
The back end (53 minutes) marks 10,240 places of metal1_pin_Offgrid, 1,024
inside each of the ten SRAMs (the kit's layout, which ``bp_core``'s own run
reads as a black box), and 1,329 of Pad.fR at the bond pads (a recommended
exit length, which sign-off notes and does not count), and nothing else. Since
the extra rules ended in error, sign-off itemized no rule (the run is OPEN on
its ``run`` item); these counts are read from the decks' reports. The extra rules were stopped once they
had reached 17 GB, to keep the memory that CI and the other runs needed; on
run r30's GDS the kernel had killed them at 29 GB.

Antennas across the partition's edge
------------------------------------

``make antenna-strict`` (commit 47d1d0c) ran on run r31's chip GDS in 96
minutes, one thread, beside the DRC runs. Sign-off's antenna check reads each
level's own wires, and the kit's deck counts a diode that only a higher metal
joins; the stricter copy counts a diode only at the layers that already join
it. It marks two places, each two gates (an NMOS and a PMOS) over the ratio
from Metal4 up, 16 markers in all:

- at (970.9 to 971.8, 1784.8 to 1787.2 um), inside bank 4's SRAM;
- at (1026.4, 435.2 to 437.9 um), in the 3.8 um between the top's last row
  of cells (which ends at 434.7 um) and ``bp_core``'s south edge (438.48 um),
  where the top's database holds no cell.

Neither was traced to its net in the time left; the check fails and has a
pending row. ``make antenna-strict-fails`` shows it refusing an inverter whose
input hangs on 1,000 um of Metal2 with no diode.
