r22 bp_core's third route ECO, and its own bench as the main one
=================================================================

Run r20's routed database (``route_eco2.odb``) went through a third round of
the route ECO (``make build/bp_core/route_eco3.odb``, commit 32d19fb), then the
final stage, the routed views (one corner a session) and ``bp_core``'s whole
sign-off with ``--record`` on commit 9b55d44, with DRC in a run of its own
(``--only drc --out build/signoff/bp_core.drc``, 64 minutes). From this run on,
``bp_core_tb`` is ``bp_core``'s bench in its sign-off (commit 83c206b).

Changes from run r20
--------------------

- The ECO's hold margin is 0.15 ns. In run r20 its repair estimated +0.050 ns
  and sign-off read -0.057 ns at fast on SRAM data inputs.
- The antenna step repairs once and routes six passes. In run r20 its first
  five passes took 8 minutes and each later one about 8 minutes for a few
  violations.
- ``bp_core_tb`` gained a ``workload`` run (the chip bench's workload on
  ``bp_core``'s ports) and became the main bench, since a release counts only
  a design's main bench. The chip bench still tests ``bp_core`` in the chip's
  sign-off.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at slow (ns)
     - Hold (ns)
   * - extracted at sign-off's scale, before
     - -0.461
     - -0.057
   * - ``repair_design`` (18 slew, 7 capacitance violations; 9 buffers)
     - -0.461
     - -0.057
   * - ``repair_timing``, setup margin 0.25 ns (38 buffers, 75 resized),
       then hold margin 0.15 ns (490 hold buffers)
     - \+0.129 (estimated on the changed nets)
     - \+0.150

In all 537 cells were added and 74 resized, and 1,301 nets were routed again on
guides from a global route of the whole design with no wires in place (none of
them over an SRAM on Metal4). Detailed routing left 252 violations after nine
passes, the round of later passes (10 to 15) 30, and the antenna step, which
mended all but 2 antenna nets, 48. The round took 1 h 40 min
(``build/bp_core/times.txt``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r20
     - r22
   * - slack, func setup at slow
     - -0.461 ns, 155 endpoints
     - -0.663 ns, 165 endpoints, 22.05 ns in all
       (``g_lane[2].u_write_port/read_pointer[1]`` to
       ``u_xbar/g_bank[4].bank_din[58]``)
   * - slack, hold
     - -0.057 ns at fast on 43 SRAM data inputs
     - met at every corner (+0.012 ns)
   * - electrical
     - 12 pins over slew at slow, 5 outputs over 300 fF
     - 20 pins over slew at slow (worst ``u_release/_5856_/B`` 3.123 ns
       against 2.507), 5 outputs over 300 fF (worst 445.8 fF)
   * - routing (sign-off's count)
     - 86 rule violations
     - 50 shorts: 34 on Metal4 (``net5579`` to VDD and VSS across bank 7's
       SRAM), 14 on Metal3 and 1 on Metal2 around ``net7136`` at the south
       edge, 1 on Metal5 in the crossbar
   * - antenna
     - 30 nets
     - 2 nets (ratios 244.8 and 368.6 against 200)
   * - lvs
     - 13 shorts
     - 3 shorts: VDD to VSS through ``net7136``, and two pairs of
       ``u_xbar/g_bank[8].next_data`` bits
   * - mutants
     - 26 of 30, 19 of 20 with both benches; 19 of 30 with the chip bench
     - 26 of 30, 19 of 20 with ``bp_core_tb``, the main bench
   * - coverage
     - 98.0% lines, 97.4% branches with both benches
     - 96.1% lines, 94.7% branches with ``bp_core_tb``
   * - power (run ``test=workload`` at typical)
     - 62.6 mW (the chip bench's workload)
     - 63.6 mW (``bp_core_tb``'s)
   * - drc
     - 11, all M2.b
     - 2, both M2.b, at the pair-data pins on the south edge (x 1,102 and
       1,158 um)

Structure, equivalence, RTL, crossings, placement, macros, grid, corners,
parasitics, clocks, constraints, exceptions, bench, gate-level simulation and
IR drop (0.41% on VDD, 0.10% on VSS) pass. 60,680 placed cells (run r20: 60,085), 940,781 um2 of cells.

Reading the paths
-----------------

The hold misses are gone. Setup is worse than in run r20, although the
repair's estimate was positive: its worst paths, as in run r20, end on a bank
data register beside its SRAM, fed by a crossbar gate at the centre of the
column. On the worst one a ``sg13g2_nand2_2`` at (952, 1244) um drives
432.6 fF of routed wire to the register of bank 4 at (275, 1739) um: 1.411 ns
with 2.118 ns of slew, 0.583 ns of wire, and a setup time of 0.758 ns at that
slew. The pins lie about 1,170 um apart, and the routed wire is about 1.6 times
as long. In run r20 the worst path ended the same way (286 fF into
``bank_din[24]``). The final netlist holds 1,232 signal nets whose pins span
more than 800 um, so buffering by length in an ECO would reroute a large part
of the partition; the fix belongs to placement (the bank data registers, or
buffers on their inputs, in the column) and needs a full run of the partition.

The Metal4 shorts are one net, ``net5579``, which has run across bank 7's SRAM
since run r17 and which no ECO round has touched. The LVS short of VDD to VSS
is at ``net7136`` near the south edge (x 856 to 860 um, y 22 to 30 um), among
the crossbar's output nets to the pair-data pins.

.. image:: img/r22_bp_core_final.png
   :width: 60%
