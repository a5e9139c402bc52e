r21 top with scan-output buffers, on run r19's views
====================================================

The top was rebuilt from synthesis to a filled GDS on ``bp_core``'s routed
views of run r19 (a copy of ``build/bp_core/final``, ``make berthoudpass-gds
BP_CORE_DIR=... THREADS=3``, flow files of commit 50c0d45), to try the two
top fixes that run r18's sign-off asked for while ``bp_core``'s second route
ECO ran. Sign-off ran without its slow checks (``--only`` crossings,
structure, equivalence, placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, constraints and exceptions).

Changes
-------

- Each ``scan_out[k]`` net gets a ``sg13g2_buf_8`` 150 um from ``bp_core``'s
  pin towards its pad, before the placement's timing repair
  (``pre_repair_timing.tcl``). The chains end on flip-flops inside
  ``bp_core``, whose pins drove 728 to 1,026 um of wire to the pads alone.
  Placed in the hook after the repair, the buffers stopped the flow on
  EST-0104, since the placement was already legal there.
- Hold margin 0.15 ns instead of 0.1 ns.
- The tree stage's repair estimates wire capacitance 12% up at slow and down
  at fast, as sign-off's extraction does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r18
     - r21
   * - ``scan_out[0]`` pad input slew at slow
     - 2.642 ns (limit 2.5)
     - passes
   * - Hold at fast, both modes
     - -0.035 ns, ``u_lane0/lane_valid`` into ``u_core/lane0_valid``
     - -0.040 ns, the same path
   * - Setup at slow
     - met
     - +0.531 ns
   * - Crossings, exceptions, constraints, clocks, sdc
     - crossings and exceptions failed
     - pass

The flow itself saw the hold path above its margin at global route (the
worst fast-corner hold there was +0.092 ns, on ``scan_en``, which sign-off
holds by case analysis) and -0.023 ns in its final report, so extraction took
about 0.19 ns from it. The path runs from the lane's flip-flop straight into
``bp_core``'s pin, where the view asks 0.649 ns of hold. The hold margin is
now 0.3 ns (top setup has 0.53 ns to spare). The routing check's
``top_layer`` item stays a ``tool:`` row.

.. image:: img/r21_top_final.png
   :width: 50%

Not run in this pass: DRC, LVS, power, IR drop, the bench, gate-level
simulation and the level check.
