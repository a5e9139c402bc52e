r19 bp_core after the route ECO, second pass
=============================================

Run r17's routed database (the round-1 database with one round of antenna
repair, 826 routing violations) went through the route ECO
(``route_eco_repair.tcl``, ``route_eco_apply.py``, ``route_eco_route.tcl``,
then ``route_antennas.tcl`` and fill), in a work folder of its own on four
threads. Its figures on the way are in run r17's record. The ECO's repair
session ran before the scan-output tie removal was added to it, so the four
stale tie cells were taken out by hand afterwards (``remove_stale_scan_out_ties``
from ``flow/bp_core/scan_ports.tcl`` and ``filler_placement`` on the
database, eight fill cells placed). The database then went through the final
stage (``make bp_core-final``) and ``bp_core``'s whole sign-off. The top was
not rebuilt on these views; the flat reports below join run r18's top with this
``bp_core``.

Routing
-------

The router ended at 239 violations. The ECO's nine passes took its database
from 12,049 violations after the first pass to 196, and the crossbar's
hotspot of run r17 with them. Antenna repair then found 25 nets, and after
nine passes 123 violations and one net were left; the second round of repair
for that one net took the count back to 415, and its nine passes ended at 239
with no antenna left.

.. image:: img/r19_bp_core_violations.png
   :width: 60%

The violations that remain are few in the crossbar. Most now stand in
vertical lines over the SRAMs, where signal wires on Metal4 cross the SRAMs'
Metal4 supply pins (86 Metal4 shorts by sign-off's count, VDD with signal nets
among them). Those lines follow nets that the ECO's global route sent across
the SRAMs.

Sign-off
--------

``signoff run signoff/bp_core.toml`` with the pending rows of run r17.

.. list-table::
   :header-rows: 1

   * - Check
     - r17
     - r19
   * - structure
     - scan_out[k] driven twice
     - passes
   * - antenna
     - 1 net
     - passes
   * - slack, func setup at slow
     - -1.623 ns, 881 endpoints
     - -2.352 ns, 972 endpoints (``g_lane[0].u_write_port/read_pointer[0]``
       to ``u_xbar/g_bank[9].bank_din[23]``)
   * - slack, hold
     - -0.517 ns at slow, -0.361 ns at typical, -0.370 ns at fast
     - met at every corner
   * - electrical
     - 516 pins over slew at slow, SRAM clock pins 1.30 ns at typical
     - 484 pins over slew at slow (worst 4.325 ns), 24 outputs over 300 fF,
       SRAM clock pins 1.31 ns at typical
   * - clocks
     - one clock pin at 217 ps at typical
     - the same pin at 214 ps
   * - routing (sign-off's count)
     - 774
     - 124 rule violations: 23 Metal2, 12 Metal3 and 86 Metal4 shorts, 1
       Metal5 short, 2 spacing
   * - lvs
     - 71 shorts
     - 7 shorts, VDD to VSS among them
   * - mutants
     - 17 of 30
     - 17 of 30
   * - drc
     - 145
     - 4: Metal2 space 2 (at the south edge), Metal4 and Metal5 space 1
       each; shorts show in LVS, not here

Gate-level simulation, equivalence, power and IR drop pass (0.38%, 62.5 mW on the bench's workload). 59,757 placed cells, 923,784 um2 of cells.

Setup came out worse than before the ECO, although the ECO's repair had
reached +0.051 ns: the repair estimated the nets that it changed from
placement, and the rerouted nets in and around the crossbar came out longer.
The ECO's own estimate is therefore not to be trusted here, and its repair
needs a margin, or its changed nets a global route in the same session, before
it can close setup.

Flat reports
------------

``make flat-timing clock-report`` on run r18's top and this ``bp_core``
(sign-off netlists and extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -2.352
     - \+0.174
   * - func, fast
     - \+0.938
     - -0.021 (``u_lane0/lane_valid`` into ``bp_core``)
   * - shift, slow
     - \+15.045
     - \+0.338
   * - shift, fast
     - \+17.595
     - -0.021

``core_clk`` from the pad: insertion 3.540 ns and spread 1.093 ns at slow,
1.686 ns and 0.602 ns at fast, against 3.5 and 0.6 ns.
