r20 bp_core's second route ECO, on sign-off's corner parasitics
===============================================================

Run r19's routed database (``route_eco.odb``) went through a second round of
the route ECO (``make build/bp_core/route_eco2.odb``), then the final stage,
the routed views and ``bp_core``'s whole sign-off (``--record``). The ECO ran
five times before its route converged; the record below gives each try.

Correlation
-----------

Sign-off extracts the layout once and scales the capacitance for each corner:
its SPEF files carry a C_UNIT of 1.12 pF at the slow corner and 0.88 pF at the
fast one. The flow's extraction was nominal, so the first ECO read -0.792 ns on
run r17's database where sign-off read -1.623 ns, and repaired against the
smaller figure. The ECO now writes scaled copies of its extraction and reads
one into each corner (``flow/common/corner_spef.tcl``), and scales the wire
estimates of the nets that it changes likewise. On run r19's database it read
setup -2.352 ns, exactly sign-off's figure. The routed views and the top's
tree stage take the same scaling; ``bp_core``'s tree and global route stages
do too, but have not run since.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (ns)
     - Hold (ns)
   * - extracted, before
     - -2.352
     - \+0.065
   * - 7 far registers and 10 SRAM clock pins given clock buffers
     - -2.352
     - -0.083
   * - ``repair_design`` (116 slew and 17 fanout violations; 111 buffers, 28 resized)
     - -2.378
     - -0.083
   * - ``repair_timing``, setup margin 0.25 ns, then hold
     - \+0.171 (estimated on the changed nets)
     - \+0.050

The tree builder had hung five SRAM clock pins on each of two buffers across
the partition (1.31 ns of slew at typical against 0.476), and left a few
registers on trunk nets up to 748 um from their driver. Each now has a buffer
of its own beside it. In all, 329 cells were added and 219 resized, and 1,305
nets lost their wires.

Routing the changes
-------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Global route of the changed nets
     - Detailed route
   * - 1: platform derating, Metal4 derated 0.99 over the SRAMs
     - among the wires that stay
     - 1,488 violations after nine passes
   * - 2: platform derating (Metal2 0.65, Metal3 0.5)
     - 4,385 tracks of overflow, 2,732 on Metal4
     - 1,547 after nine passes, most of them shorts to VDD and VSS over SRAMs
   * - 3: the stage's derating (Metal2 0.25, Metal3 0.3)
     - 3,674 tracks of overflow
     - 1,496 after five passes, stopped
   * - 4: no derating
     - 1,778 tracks of overflow, 35 nets with Metal4 guides over the SRAMs
     - stopped before detailed routing
   * - 5: whole design routed globally with no wires in place
     - 117 tracks of overflow, no net over the SRAMs
     - 449 after eight passes, 89 after passes 10 to 15

Among the wires that stay, global routing found the center column full and
sent the changed nets (532 um long on average) up across the SRAMs on Metal4,
whose supply pins and the grid's vias there leave no room. The three vertical
lines of shorts in run r19 were nets of that kind. The ECO now routes the whole
design globally with every wire taken off in memory
(``route_eco_guides.tcl``), and gives only the changed nets those guides
(``route_eco_guides.py``), together with the two nets that still crossed an
SRAM from run r19. A second round of later passes (16 to 24) was tried: pass 16
took 8 minutes to mend one violation, so it was stopped and the stage keeps
one round.

Antenna repair then found 30 nets and inserted 51 diodes, but its detailed
route slowed to about 8 minutes a pass (93 violations after five passes), and
it was stopped so that the sign-off could run in this session. Run r20's
database is therefore the round's database with fill cells, without the
antenna repair, which the committed rule keeps.

Sign-off
--------

``signoff run signoff/bp_core.toml --record`` without DRC, which ran
separately with its own output folder (58 minutes) and found 11 Metal2 spacing
violations (M2.b), against 4 in run r19.

.. list-table::
   :header-rows: 1

   * - Check
     - r19
     - r20
   * - slack, func setup at slow
     - -2.352 ns, 972 endpoints
     - -0.461 ns, 155 endpoints, 22 ns in all
       (``g_lane[2].u_write_port/read_pointer[1]`` to
       ``u_xbar/g_bank[4].bank_din[24]``)
   * - slack, hold
     - met
     - -0.024 ns at slow, -0.025 ns at typical, -0.057 ns at fast, on 1, 23
       and 43 SRAM data inputs
   * - electrical
     - 484 pins over slew at slow, 24 outputs over 300 fF, SRAM clock pins
       1.31 ns at typical
     - 12 pins over slew at slow (worst 3.137 ns), 5 outputs over 300 fF
       (worst 447.5 fF); SRAM clock pins pass
   * - clocks
     - one register clock pin at 214 ps at typical
     - passes
   * - routing (sign-off's count)
     - 124
     - 86: 37 Metal2 and 32 Metal4 shorts, 14 Metal2 spacing, 3 Metal3
       shorts
   * - antenna
     - passes
     - 30 nets (no antenna repair)
   * - lvs
     - 7 shorts
     - 13 shorts, VDD to VSS among them
   * - mutants
     - 17 of 30
     - passes (both benches)
   * - drc
     - 4
     - 11, all M2.b

Structure, equivalence, RTL, crossings, placement, macros, grid, bench,
coverage, gate-level simulation, power (62.6 mW) and IR drop pass. 60,085
placed cells, 931,321 um2 of cells. Most routing violations lie in the
crossbar at x 990 to 1,060 um, y 1,000 to 1,130 um; the Metal4 shorts to VDD
are one net (``net5579``) running up across bank 7's SRAM at x 1,678 um,
although no guide of the route session crossed an SRAM there.

The hold misses are new and sit on SRAM data inputs, whose clocks now come
through the SRAM clock buffers; the repair had reached +0.050 ns on its
estimates. The remaining setup paths run from the write ports' read pointers
through the crossbar to the bank data registers, as in run r19.

.. image:: img/r20_bp_core_final.png
   :width: 60%

Not run: the top on these views. Its tree stage, with a hold margin of 0.3 ns
at the time, stopped on RSZ-0060 after 2,597 hold buffers (4,912 endpoints
under the margin, the worst -3.007 ns at ``u_lane1/lane_data[55]`` SCD), and
there was no time to find why these views give the top so many more hold
misses than run r19's did in run r21.
