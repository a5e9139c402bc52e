r23 top on run r22's views, whole sign-off without DRC
=======================================================

The top was rebuilt from synthesis to a filled GDS on ``bp_core``'s routed
views of run r22 (``make berthoudpass-gds BP_CORE_DIR=build/bp_core/final
THREADS=6``, flow files of commit 9b55d44, with the new hold ECO on the
detailed route) and signed off with every check but DRC (``--record``). The
flat reports (``make reports``) then ran on both levels' sign-off data.

Before it, in the same session
------------------------------

- The top on run r20's views (flow files of commit e9b2293, hold margin
  0.15 ns) built through every stage; its tree stage had stopped on RSZ-0060
  in the last session only with the margin at 0.3 ns. Sign-off without the
  slow checks: setup +0.542 ns, hold +0.097 ns, every timing check passing;
  only the pending row of the old hold miss failed, for want of a miss.
- The hold ECO on the detailed route (``route_hold_find.tcl``,
  ``route_hold_eco.tcl``) was tried on that build with a margin of 0.13 ns:
  12 endpoints, 12 delay cells, no routing violation after 5 passes, none of
  the 12 under 0.13 ns after. Three tries before it failed: detailed routing
  refused wires that it had written itself (DRT-1010, diagonal segments read
  back from extended points at pad and ``bp_core`` pins), and in a session
  that had extracted the wires it began from 100,872 violations. The stage now
  lists the endpoints in one session and mends them in a fresh one, routing
  again every net whose wire holds an extended point (448).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r21 (run r19's views)
     - r23 (run r22's views)
   * - setup at slow
     - +0.531 ns
     - +0.573 ns
   * - hold at fast, both modes
     - -0.040 ns into ``u_core/lane0_valid``
     - met, +0.096 ns (the hold ECO listed no endpoint under 0.05 ns)
   * - clocks, electrical, crossings, constraints, exceptions, sdc
     - pass
     - pass
   * - bench, coverage, mutants, gate-level simulation, equivalence, RTL
     - not run
     - pass (mutants 27 of 30 and 16 of 20)
   * - power (run ``test=workload`` at typical)
     - not run
     - 164.8 mW, of which ``bp_core`` 63.6 mW
   * - IR drop at the top
     - not run
     - 0.777% on VDD, 0.675% on VSS (limit 1%)
   * - LVS
     - not run
     - 20 faults at ``bp_core``'s edge: the top's wires touch ``bp_core``'s
       own Metal1 along its west and east edges, where 54 cells of the top
       (fill, antenna diodes, a clock buffer) abut it; ``bp_core`` itself is
       not shown clean
   * - levels
     - not run
     - ``bp_core``'s run r22 is not a pass
   * - routing
     - ``top_layer`` (``tool:`` row)
     - the same

Project reports (``make reports``, on this build and run r22)
--------------------------------------------------------------

- Flat timing: func setup -0.663 ns at slow (inside ``bp_core``, as its own
  sign-off); hold met in both modes at both corners (func +0.221 ns at slow,
  +0.024 ns at fast; shift +0.408 and +0.096 ns).
- ``core_clk`` from the pad: insertion 4.057 ns at slow (at
  ``u_spi/read_hold[0]``, limit 3.5), spread 1.101 ns at slow and 0.653 ns at
  fast (limit 0.6); insertion 2.001 ns at fast passes.
- Lanes: widest data-to-clock spread 1.117 ns (lane 2), insertion 1.663 to
  1.921 ns at slow; output window met at both corners.
- IR drop summed per rail: VDD 0.409% in ``bp_core`` and 0.777% at the top,
  1.186% in all; VSS 0.097% and 0.675%, 0.772% (limit 2.5%). This is the first
  sum on whole sign-off runs of both levels.
- Floorplan targets, constraint sets and routed signal layers: pass.

The chip's DRC was started beside these runs and stopped: its decks ran in
parallel at 7 to 12 GB each, the machine (47 GB) ran out of memory, and the
kernel killed one deck and the first attempt at this sign-off run. The chip's
DRC count is still not known.

.. image:: img/r23_top_final.png
   :width: 50%
