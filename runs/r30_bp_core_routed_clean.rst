r30 bp_core routed from run r29's first passes: routing and LVS clean, timing not
================================================================================

Run r29's ``route_start.odb`` (flow of commit 83b7805, 956 router violations
after seven passes) went through the committed routing stage in one piece
(``make bp_core-route`` on commit 684cac6, 14 threads), then route ECO rounds
(commits b487587 and bd4dc94), the final stage, the routed views (one corner a
session) and ``bp_core``'s sign-off with ``--record``, without DRC.

Routing stage
-------------

Rounds of four later passes each, from pass 7, and the antenna step:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after
     - Minutes
   * - 7 to 10
     - 176
     - 11.4
   * - 11 to 14
     - 42
     - 6.2
   * - 15 to 18
     - 17
     - 11.5
   * - 19 to 22
     - 2
     - 5.1
   * - 23 to 64 (eleven rounds)
     - 2 (4 after pass 42)
     - 22.9
   * - antenna step: 104 pins repaired, nine passes; then 4 nets, nine passes
     - 4
     - 11.7

The two violations that held from pass 22 to pass 64 were one net,
``u_xbar/g_bank[3].next_data[38]``, shorted to VDD on Metal4 at (542.5,
1247.0 um), at the north edge of the third SRAM of the west column, as
``net5579`` ran across bank 7's SRAM in runs r17 to r22. The stage took 69
minutes; it now stops after three rounds that leave the count unchanged
(commit b487587), which here would have saved 17 minutes.

Route ECO, round 1
------------------

The first ECO round (``make build/bp_core/route_eco.odb``) also took the
wires off the net that the routing stage's last report named, since the
stages now keep that report beside their database.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (ns)
     - Hold (ns)
   * - extracted, before, scan controls free
     - -2.001 (TNS -501.871)
     - -0.827 (bank 6's SRAM address inputs)
   * - 8 far registers and 10 SRAM clock pins given a clock buffer
     - -2.001
     - -0.389
   * - ``repair_design``, then setup and hold repair (placement estimates
       on the changed nets)
     - -0.037
     - +0.150

1,293 cells were added, 214 resized and 1,435 moved, and 3,303 nets routed
again. The ECO's detailed route left 66 violations after nine passes, its
round of later passes none after pass 13, and its antenna step (31 nets, one
repair) none. The round took 40 minutes.

Sign-off of round 1
-------------------

``signoff run signoff/bp_core.toml`` with every check but DRC, ``--record``,
on commit bd4dc94:

.. list-table::
   :header-rows: 1

   * - Check
     - r24
     - r30, ECO round 1
   * - routing
     - 1 short (VSS to ``pair_data[23]`` at the south edge)
     - clean: 0 shorts, 0 rule violations, 0 opens of 60,357 nets
   * - lvs
     - 1 short, the same
     - clean: 267,945 instances, 61,153 nets and 359 ports compared
   * - antenna
     - 2 nets
     - 2 nets, both SRAM clock nets on Metal3 (``clknet_1_0_0_core_clk``
       at bank 7's SRAM clock buffer, 267.4, and ``clknet_1_1_0_core_clk``
       at bank 4's, 252.5, against 200)
   * - slack, func setup at slow
     - -0.660 ns, 169 endpoints
     - -1.651 ns, 89 endpoints, 20.56 ns in all
   * - slack, hold
     - -0.019 ns at fast
     - -0.465 ns at slow, -0.345 ns at typical, -0.274 ns at fast (192
       endpoints), on SRAM data and address inputs
   * - clocks
     - pass
     - clock slew 158.2 ps at typical against 150 at one register
       (``u_slot_mgr/u_queue/tail[1]``)
   * - electrical
     - 20 slew pins, 5 capacitance outputs at slow
     - 6 slew pins, 4 capacitance outputs at slow

Bench, coverage (96.1% of lines, 94.7% of branches), mutants (86.7%, 95% of
control), structure, equivalence, RTL, crossings, placement, macros, grid,
corners, parasitics, constraints, exceptions, gate-level simulation, power
(62.99 mW) and IR drop pass. 61,046 placed cells, 943,058 um2 of cells.

The edge pins moved off the supply straps (commit dc49c9d) removed the
south-edge short that runs r22 and r24 kept in routing and LVS.

Timing is worse than run r24's, for two reasons found in the routed
database:

- The worst setup path (``u_xbar/g_bank[9].out_long`` to
  ``u_release/parity_error``, and the pair-data registers behind it) runs
  down the read-return chain of the crossbar rows. The net from
  ``u_xbar/g_row[2].u_row/_478_`` (an ``sg13g2_inv_1``) to the next row's
  gate 440 um south was 468 um long before the ECO and 1,610 um after it
  (339 fF, 1.42 ns), and carries an antenna diode (``ANTENNA_518``) that the
  ECO's antenna step added; why the router took it so far round was not
  traced. The same happened to
  ``g_row[2].u_row/_666_`` (436 to 1,623 um).
- The hold misses lie behind the new SRAM clock buffers: bank 5's SRAM clock
  arrives 0.83 ns after its data registers' clock at slow, behind a clock
  net (``clknet_1_0_0_core_clk``, 14 loads, 994 fF) whose routed delay the
  repair had estimated from placement, against an SRAM data hold time of
  1.0 ns.

The final layout of ECO round 2 is shown at the end of this record.

Route ECO, round 2
------------------

The second round (``make build/bp_core/route_eco2.odb``) read the routed
wires of round 1, so the SRAM clock nets and the long crossbar nets were
extracted, not estimated. Its repair started from -1.651 ns setup and -0.465
ns hold, the same figures as sign-off, added no clock buffer, and estimated
+0.052 and +0.150 ns after repair; 586 cells were added, 81 resized, 647
moved and 1,478 nets routed again. Detailed routing left 0 violations after
nine passes and the antenna step (17 nets, one repair) none, in 27 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO round 1
     - ECO round 2
   * - routing, lvs
     - clean
     - clean
   * - antenna
     - 2 nets
     - 1 net: ``mouth_net_287`` on Metal4 at ``input5400/A``, ratio 283.6
       against 200
   * - slack, func setup at slow
     - -1.651 ns, 89 endpoints, 20.56 ns in all
     - -1.085 ns, 19 endpoints, 4.57 ns in all
   * - slack, hold
     - -0.465 ns at slow, -0.274 ns at fast
     - met: +0.116 ns at fast, +0.233 at typical, +0.381 at slow
   * - clocks
     - clock slew 158.2 ps at typical, one register
     - 157.6 ps, the same register
   * - electrical
     - 6 slew pins, 4 capacitance outputs at slow
     - 21 slew pins (worst 4.058 ns against 2.507, inputs in the crossbar),
       4 capacitance outputs (worst 315.8 fF)

The other checks pass as in round 1 (mutants 86.7%, coverage 96.1% and
94.7%). 61,657 placed cells, 953,396 um2 of cells, 63.05 mW, IR drop 0.116%.

The worst setup path is again the crossbar's read-return chain, now on
another bit: ``u_xbar/g_row[2].u_row/_892_`` (``sg13g2_inv_1``) drives 259 fF
and the row's ``_893_`` (``sg13g2_nand3_1``) 218 fF, 1.14 and 3.16 ns, on
the links between rows, about 440 um apart. Each round mends the chain bits
that it finds; the nets that it changes route longer than the repair
estimated. The chain's links need drivers sized for their length before
routing, which is a flow change from placement.

The top on round 2's views
--------------------------

The top was rebuilt to a filled GDS on round 2's views (``make
berthoudpass-gds BP_CORE_DIR=build/bp_core/final THREADS=6``, 18 minutes) and
signed off with every check but DRC, ``--record``, on commit bd4dc94's flow:

- Setup +0.544 ns at slow, hold +0.066 ns at fast; electrical, clocks,
  slack, constraints and exceptions pass. 14,252 placed cells, 301,025 um2,
  164.14 mW, IR drop 0.771%.
- Bench, coverage (98.5% of lines, 98.1% of branches), mutants (90% and 80%
  of control), gate-level simulation, structure, crossings, placement, grid
  and power pass.
- Antenna fails on one net, ``net2062`` on Metal2 at ``u_lane2/_1578_/B_N``
  (ratio 297.9 against 200); runs r25 and r26 had none.
- Routing: the ``top_layer`` item still counts the 97 ports, whose pins are
  their bond pads on TopMetal2 (the ``tool:`` row, tried again here with
  signoff 1.6d).
- LVS: 22 of 23 items pass. What remains is that ``bp_core`` is not shown
  clean, since its own sign-off is not a pass (timing), though its own LVS
  now is.
- Levels: ``bp_core``'s sign-off says FAIL.

``make flat-timing`` and ``make clock-report`` on the sign-off data of both
levels::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow       -1.085       -5.007      0.329        0.000
    func   fast        0.945        0.000      0.066        0.000
    shift  slow       14.940        0.000      0.329        0.000
    shift  fast       17.677        0.000      0.066        0.000

    core_clk at slow: insertion 4.048 ns (at most 3.5), spread 1.152 ns (at most 0.6)
    core_clk at fast: insertion 1.971 ns, spread 0.647 ns

The rest of ``make reports`` (lanes and output window, IR drop per rail,
signal layers) and ``make output-drive-report`` have not run on this build,
nor any DRC.

A third ECO round was started on round 2's database (repair estimate +0.101
ns setup, 272 nets changed). Its detailed route, slowed by the top's sign-off
running beside it, stood at 59 violations after six passes when it was
stopped, so that the work could be landed; nothing else of it ran.

.. image:: img/r30_bp_core_final.png
   :width: 60%

The final layout of ECO round 2 (``make bp_core-final-picture``): the SRAMs in
grey, the crossbar (teal) at the centre of the column and in the bank
channels, the lanes' write ports (blue) beside it, the slot manager (violet)
above and below, the release block (orange) at the column's foot, and
``bp_core``'s own top-level cells in green.
