r08 top clock taps
==================

This run takes up what sign-off found on r07, at commit 5ad0073, from
synthesis to GDS with the same pinned ``bp_core`` views::

    make berthoudpass-gds BP_CORE_DIR=build/bp_core_pinned

Changes
-------

**core_clk taps.** In r07 the top's ``core_clk`` sinks hung on one tree
centred over ``bp_core``. The output registers, spread 2.2 mm along the south
band, were reached from several of its branches 0.83 ns apart, and their long
leaf nets gave 217 ps of clock slew at the typical corner. Before the tree is
built, each region around ``bp_core`` (north band 334 sinks, west strip 28,
east strip 29, south band 29) now gets a tap buffer at the centroid of its
sinks, and ``bp_core``'s clock pin one of its own. The tree builder balances
the five taps from the pad and builds a tree below each. With the taps the
long wires are the trunks to them, where a buffer every 100 um costs more than
the wire, so ``CTS_BUF_DISTANCE`` went to 400 um, which brought the south band
from 4.81 to 3.87 ns with estimated wires. After the tree, delay cells and
buffers ahead of each early tap bring its region's mean arrival to the
latest's, with ``bp_core`` counted at its pin plus the insertion that its view
gives (none in these views)::

    clock_taps: north 2.158 ns, 6 delay cells and buffers added
    clock_taps: core  1.633 ns, 6 delay cells and buffers added
    clock_taps: west  2.945 ns, 3 delay cells and buffers added
    clock_taps: east  3.188 ns, 1 delay cells and buffers added
    clock_taps: south 3.836 ns, 0 delay cells and buffers added

**Clock fanout.** The tree builder drove sixteen buffers from the root of 23
small trees (the FIFO entry, output and camera register trees of the lanes,
and ``spi_clk``). Each such net now drives two buffers of eight loads each.

**test_mode.** Repair leaves a net under case analysis alone, so
``test_mode`` ran unbuffered from the north band to the clock muxes beside the
camera pads, with 2.72 ns of slew. It is repaired after the tree with its case
analysis lifted.

**Load margin.** Extraction gave ``u_lane3/read_addr[0]`` 378 fF against its
300 fF limit after global routing had passed it. Repair now works 20% inside
the slew and load limits.

**Rows through bp_core.** Row cutting after macro placement left 26 rows whole
across ``bp_core``, and their Metal1 rails shorted to its own. The power grid
script splits every such row into its parts beside ``bp_core``.

**Shift constraints.** The tester holds the camera and SPI inputs steady while
shifting, so the shift constraints no longer check their hold.

Results
-------

With extracted parasitics the clock taps came out less even than the flow
estimated, because the trunk to the south tap is mostly wire and the platform's
clock wire resistance is about four times that of Metal4::

    region   extracted mean   estimated with Metal4 clock wires
    south    2.309 ns         2.683 ns
    east     3.163 ns         3.539 ns
    west     3.244 ns         3.611 ns
    core     3.460 ns         3.717 ns
    north    3.518 ns         3.802 ns

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - r07
     - r08
   * - Setup WNS, slow and fast
     - +0.441, +0.955 ns
     - +0.458, +0.884 ns
   * - Hold WNS, slow and fast
     - +0.133, +0.039 ns
     - -0.052 (1 endpoint), -0.046 ns (6 endpoints)
   * - ``core_clk`` arrival, slow
     - 1.683 to 3.363 ns
     - 2.291 to 3.709 ns
   * - ``core_clk`` arrival, fast
     - 0.759 to 1.787 ns
     - 1.154 to 1.602 ns
   * - Camera clock insertion, slow
     - 1.77 to 2.10 ns
     - 1.57 to 2.09 ns
   * - Lane spread over 12 bits and both corners, widest lane
     - 0.889 ns (lane 0)
     - 0.789 ns (lane 3)
   * - Standard cells, area
     - 13,436, 294,713 um2
     - 13,237, 285,472 um2
   * - Detailed route
     - 597 s
     - 426 s

The hold misses are ``u_lane1/lane_valid`` into ``u_core/lane1_valid`` at the
slow corner, and ``scan_en`` into the SPI registers' scan enables at the fast
one, which are timed only while the flow leaves ``scan_en`` free.

The same groups of sign-off as in r07::

    PASS  placement, antenna, electrical, macros, grid
    FAIL  slack        hold/func/slow: -0.038 ns, u_lane1/lane_valid to u_core/lane1_valid; 1 endpoint
                       hold/shift/slow: -2.971 ns, scan_in[1] to u_lane1/capture_word[0]/SCD; 16 endpoints
    FAIL  routing      top_layer: 97 nets above Metal5 (the ports on their bond pads)
    FAIL  clocks       port_skew/func/slow/core_clk: 0.956 ns, u_out/out_data[8]/CLK at 2.255, mean 3.211

The shorts, slew, load, fanout and clock slew failures are gone. The output
registers now sit within 0.05 ns of each other, but sign-off compares them with
the mean arrival of all ``core_clk`` registers (3.211 ns), and once extracted
the south band is the earliest region, 0.96 ns before that mean.

.. image:: img/r08_top_final.png
   :width: 60%

What is open
------------

- The taps must be balanced with clock wires as extraction sees them (r09).
- In ``shift`` every lane is clocked by ``core_clk`` through its mux, and the
  first flip-flop of chains 1 to 3 misses hold from ``scan_in`` by up to
  2.97 ns, and the read pointer synchronizers of lane 3 by 0.64 ns. The flow
  repairs ``func`` alone.
- The ports are pins on their bond pads, on TopMetal2, which the routing
  check's top layer of Metal5 counts against them.
