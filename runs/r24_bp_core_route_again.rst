r24 bp_core's fourth route ECO: the violating nets routed again
===============================================================

Run r22's database went through a fourth round of the route ECO that only
routes again (``make build/bp_core/route_eco4.odb``, commit 24b6be4): no
repair (``ROUTE_ECO_REPAIR=0``), and ``route_eco_apply.py`` took the wires off
every signal net that round 3's last detailed route named in a violation
(``ROUTE_ECO_RIP_REPORT``). Those nets took their guides from the global route
of the whole design with no wires in place, as the changed nets of every round
do. Then the final stage, the routed views (one corner a session) and
``bp_core``'s whole sign-off with ``--record``, on commit 68627df; DRC in a
run of its own.

Route
-----

Round 3's report listed 48 violations on 15 signal nets, among them
``net5579``, which had run across bank 7's SRAM on Metal4 since run r17 and
shorted to its supplies. Detailed routing of the 15 nets left 0 violations
after nine passes, the round of later passes found none, and the antenna step
found 4 nets, inserted 9 diodes and routed clean again; 2 nets remain over the
antenna ratio. The round took 49 minutes (``build/bp_core/times.txt``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r22
     - r24
   * - routing (sign-off's count)
     - 50 shorts
     - 1 short: VSS to ``pair_data[23]`` on Metal2 at its pin on the south
       edge (1158.64, 0.05 um); every rule of the technology LEF holds
   * - lvs
     - 3 shorts, VDD to VSS among them
     - 1 short, the same VSS to ``pair_data[23]``
   * - antenna
     - 2 nets
     - 2 nets (``clknet_1_0_0_core_clk`` on Metal3 at 265.8,
       ``u_slot_mgr/u_queue/net14014`` on Metal4 at 311.3, against 200)
   * - slack, func setup at slow
     - -0.663 ns, 165 endpoints
     - -0.660 ns, 169 endpoints, 22.06 ns in all (the same worst path)
   * - slack, hold
     - met
     - -0.019 ns at fast on 12 data inputs of bank 5's SRAM
   * - electrical
     - 20 slew pins, 5 capacitance outputs at slow
     - 20 slew pins (worst 3.135 ns against 2.507), 5 capacitance outputs
       (worst 445 fF)
   * - drc
     - 2, both M2.b at the pair-data pins
     - 2, the same two M2.b at the pair-data pins

Structure, equivalence, RTL, crossings, placement, macros, grid, corners,
parasitics, clocks, constraints, exceptions, bench, coverage, mutants (26 of
30 and 19 of 20 with ``bp_core_tb``), gate-level simulation, power (63.56 mW)
and IR drop pass. 60,689 placed cells, 940,830 um2 of cells.

The new hold misses sit behind the SRAM clock buffer of bank 5, whose input
net (``clknet_1_0_0_core_clk``) the antenna step rerouted with a diode; the
antenna ratio of that net is still over the limit. The remaining short lies
where the pair-data pins meet the supply at the south edge, where run r22's
DRC found its two Metal2 spacing violations; the pin places, not the router,
will have to move.

.. image:: img/r24_bp_core_final.png
   :width: 60%
