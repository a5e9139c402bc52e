r18 top on bp_core's routed views, first full pass
==================================================

The top was rebuilt from synthesis to a filled GDS with seal ring on the
routed views of ``bp_core`` from run r17 (``make berthoudpass-gds
BP_CORE_DIR=build/bp_core/final THREADS=6``), signed off on that build, and
the project's own reports ran on both levels' sign-off netlists and extracted
parasitics. Like r17, this pass is dirty: ``bp_core``'s routing still has
violations, so the chip's DRC and LVS cannot pass.

Changes
-------

- Scan chain order. Chain ``k`` now takes its share of the top's ``core_clk``
  flip-flops before lane ``k``'s pixel flip-flops (chain 0 still starts with
  the SPI flip-flops, falling edge first). In run r15 ``scan_in[1..3]`` entered
  a pixel-domain flip-flop, so their functional path was held to the 10 ns
  crossing bound, which the shift-mode hold delays on those inputs overran
  (``scan_in[3]`` -0.044 ns). Chain 0 was first tried with ``core_clk``
  flip-flops ahead of the SPI falling-edge ones: the scan simulation then found
  it one cycle short, since a falling-edge flip-flop behind a rising-edge one
  took its data in the same cycle; the SPI flip-flops stay first. The constraint
  pair from ``spi_sclk`` to ``cam_pclk0``, which only that chain had used, is
  gone, and the new crossing from each lane's lock-up latch into ``bp_core``'s
  scan input is listed for sign-off.
- ``core_clk`` trunk. A buffer beside the pad drives a trunk down to the
  channel between ``bp_core`` and the keep-out, and a line of buffers of its
  own, one every 400 um, runs from there to each region's tap, round
  ``bp_core`` by the shorter strip (``flow/berthoudpass/clock_taps.tcl``). The
  tree builder had put the pad's root at the taps' centroid, over
  ``bp_core``.
- The chip GDS merge allows the eight BITKIT cells that the kit's own SRAM
  layout leaves empty.

Trials on placed views
----------------------

Each change was first tried on ``bp_core``'s placed views of run r14, through
the top's global route (slow corner, Metal4 clock estimate):

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS (ns)
     - Hold WNS (ns)
     - ``bp_core`` pin, before balancing (ns)
     - Top registers (ns)
   * - run r15 flow
     - -0.962 (``scan_in[2]``)
     - \+0.356
     - 2.43
     - 3.10 to 4.37
   * - chains reordered
     - \+0.481
     - \+0.356
     - 2.43
     - 3.10 to 4.37
   * - and the trunk
     - \+0.525
     - \+0.356
     - 1.27
     - 2.51 to 3.67

With the trunk, the line to the south tap is 4,529 um long with twelve
buffers at about 0.146 ns each, and the south registers are reached 3.35 ns
after the pad.

Flow figures on the routed views
--------------------------------

From the top's own reports on its extracted wires (``timing_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - ``bp_core`` pin (ns)
     - Top registers, mean and latest (ns)
   * - slow
     - \+0.546
     - \+0.339
     - 1.328
     - 3.175, 3.426
   * - fast
     - \+0.920
     - -0.017 (1 endpoint)
     - 0.586
     - 1.411, 1.496

13,560 standard cells (701 antenna diodes), 289,671 um2. ``bp_core``'s
routed view gives ``core_clk`` 1.98 ns of insertion at slow, so the taps were
balanced to ``bp_core``'s registers.

.. image:: img/r18_top_final.png
   :width: 60%

Sign-off
--------

``signoff run signoff/berthoudpass.toml -D bp_core_dir=build/bp_core/final``
on that build, with the constraints and configuration as they stood before
the two fixes above that its first items called for (the unmatched
``spi_sclk`` exceptions and the unlisted lock-up crossing). Passed: lock,
size, design, structure, equivalence, placement, antenna, bench, parasitics,
grid, corners, coverage, constrained, clocks, sdc, macros, rtl, gatesim,
power, IR drop, mutants. Misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - hold -0.035 ns at the fast corner on one endpoint in both modes,
       ``u_lane0/lane_valid`` into ``bp_core``'s ``lane0_valid``; setup met
       (the ``scan_in[3]`` miss of run r15 is gone)
   * - electrical
     - ``scan_out[0]``'s output pad input at 2.642 ns of slew at slow against
       2.5: chain 0 now ends in ``bp_core``, whose pin drives the pad across the
       top unbuffered
   * - crossings, exceptions
     - the lock-up crossing and the two unmatched exceptions above, since
       fixed in the committed files and not yet run again
   * - routing
     - the ``tool:`` row for the 97 bond pads on TopMetal2
   * - drc, lvs
     - not ended when this record was written

The project's reports
---------------------

``make reports`` on the two sign-off runs' netlists and parasitics:

- Lanes: every lane's data-to-clock spread within 2.0 ns (widest 1.126 ns,
  lane 2) and clock insertion within 3.5 ns (1.635 to 1.917 ns at slow, 0.686
  to 0.766 ns at fast).
- Output window: every one of the 28 pins settles at least 3.996 ns before
  ``out_clk`` rises and holds at least 3.918 ns after it at slow (4.438 and
  4.245 ns at fast), against 3.5 and 2.5 ns.
- Flat timing across both levels: func setup -1.623 ns at slow (inside
  ``bp_core``, as its own sign-off found), func hold -0.454 ns at slow and
  -0.357 ns at fast (the SRAM inputs inside ``bp_core``), shift hold -0.025 ns
  at fast (``u_lane0/lane_valid`` into ``bp_core``), shift setup met.
- ``core_clk`` flat from the pad: insertion 3.539 ns at slow (limit 3.5) and
  1.688 ns at fast; spread 1.092 ns at slow and 0.604 ns at fast (limit 0.6).
  The earliest sinks are lane 3's synchronizers at 2.253 ns, the latest
  ``bp_core``'s registers at 3.345 ns and its SRAM clock pins. In the
  clock-tree databases before run r12 these were 5.87 and 3.36 ns.
- Constraint sets of both modes at both levels pass the timer's own checks.
- Floorplan targets of both levels pass; routed signal wires stay at or below
  Metal5 at both levels.
- IR drop per rail: waits for the top's sign-off report, which the DRC holds back
