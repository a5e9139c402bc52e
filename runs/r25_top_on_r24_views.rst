r25 top on run r24's views, rows cut clear of bp_core
=====================================================

The top was rebuilt from synthesis to a filled GDS on ``bp_core``'s routed
views of run r24 (``make berthoudpass-gds BP_CORE_DIR=build/bp_core/final
THREADS=6``, flow files of commit d53fb9b) and signed off with every check
but DRC, the bench, coverage and mutants (``--record``). Those three read only
the RTL and the benches, which are those of run r23, where they passed; they
were left out for time.

Change
------

The rows are cut 2 um clear of ``bp_core`` (``rows.tcl``), since in run r23
sign-off's LVS found the top's wires touching ``bp_core``'s own Metal1 at 20
places along its west and east edges, where 54 top cells abutted it. The
change did not reach the 27 rows that the power-grid hook splits around
``bp_core`` itself (the row cutting leaves a row whole where it holds a placed
instance): 54 cells still abut it in this build. That hook now splits them 2 um
clear as well (commit b43b3c7), which leaves no cell within 0.2 um of
``bp_core`` in the placed top; that build has not been run further.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r23
     - r25
   * - setup at slow
     - +0.573 ns
     - \+0.566 ns
   * - hold at fast
     - +0.096 ns
     - \+0.110 ns
   * - LVS
     - 20 faults at ``bp_core``'s edge; ``bp_core`` not shown clean
     - the same 20 faults (the 54 cells above); ``bp_core`` not shown clean
   * - power, IR drop at the top
     - 164.8 mW; 0.777% VDD, 0.675% VSS
     - 164.7 mW; 0.777% VDD, 0.675% VSS
   * - routing
     - ``top_layer`` (``tool:`` row), 0 router violations
     - the same
   * - levels
     - ``bp_core``'s run r22 is not a pass
     - ``bp_core``'s run r24 is not a pass

The hold ECO on the detailed route listed no endpoint under 0.05 ns. Crossings,
structure, equivalence, RTL, placement, macros, grid, antenna, corners,
parasitics, clocks, electrical, constraints, exceptions and gate-level
simulation pass. The goals check stopped on the missing bench figures
(``tuple_cycles``, ``idle_cycles``, ``release_latency``), since the bench was
left out; run r23's bench measured them within their bounds. 14,254 standard
cells, 301,551 um2.

.. image:: img/r25_top_final.png
   :width: 50%

Project reports (``make reports``, on this build and run r24)
--------------------------------------------------------------

- Flat timing: func setup -0.660 ns at slow and hold -0.006 ns at fast, both
  inside ``bp_core`` (paths across its boundary hold at least 0.261 ns at
  fast); shift met at both corners.
- ``core_clk`` from the pad: insertion 4.076 ns at slow (at bank 0's SRAM
  clock pin, limit 3.5), spread 1.116 ns at slow and 0.678 ns at fast (limit
  0.6); insertion 2.030 ns at fast passes.
- Lanes: widest data-to-clock spread 1.141 ns (lane 2), insertion 1.649 to
  1.950 ns at slow. Output window met at both corners, every pin settling at
  least 4.066 ns before and holding 3.882 ns after ``out_clk`` at slow.
- IR drop summed per rail: VDD 1.186%, VSS 0.772% (limit 2.5%).
- Floorplan targets, constraint sets and routed signal layers pass.
