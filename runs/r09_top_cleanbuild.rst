r09 top clean build
===================

This run balances the ``core_clk`` taps of r08 with Metal4 clock wires and
repairs hold to 0.1 ns (commit ac9dcea). It was built from a fresh clone of
the repository, with ``build`` linked to an empty folder and the pinned
``bp_core`` views given by their absolute folder::

    git clone <repository> checkout && ln -s <empty folder> checkout/build
    make berthoudpass-gds BP_CORE_DIR=/var/cache/berthoudpass/build/bp_core_pinned

The build went from synthesis to the filled GDS in 14 min 42 s on four
threads. It did not build the typical ``bp_core`` view that sign-off reads, so
``berthoudpass-gds`` now builds that view too (commit 0950e12). A second
``make berthoudpass-gds`` in the clone, with that change, built the view alone
in 6 s and left every stage as it was.

Diagnosis and change
--------------------

In r08 the taps were balanced with the platform's clock wire resistance, and
extraction put the south band, whose tap has only wire ahead of it, 1.2 ns
before the north band, whose tap had six delay cells. Estimated with Metal4,
the arrival of every region came within 0.4 ns of the extracted one, in the
same order. The balancing now estimates clock wires as Metal4::

    clock_taps: north 2.079 ns, 1 delay cells and buffers added
    clock_taps: core  1.464 ns, 2 delay cells and buffers added
    clock_taps: west  2.692 ns, 1 delay cells and buffers added
    clock_taps: east  2.823 ns, 0 delay cells and buffers added
    clock_taps: south 2.683 ns, 1 delay cells and buffers added

Extraction found hold 0.1 ns below global routing's figure on the ``bp_core``
port paths and on ``scan_en``, so ``HOLD_SLACK_MARGIN`` went from 0.05 to
0.1 ns.

Results
-------

Mean ``core_clk`` arrival of each region at the slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - Region
     - r08
     - r09
   * - North band (360 pins)
     - 3.518 ns
     - 2.536 ns
   * - West strip (158)
     - 3.244 ns
     - 2.434 ns
   * - East strip (158)
     - 3.163 ns
     - 2.457 ns
   * - South band (28)
     - 2.309 ns
     - 2.498 ns
   * - ``bp_core`` pin
     - 3.460 ns
     - 2.603 ns

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - r08
     - r09
   * - Setup WNS, slow and fast
     - +0.458, +0.884 ns
     - +0.459, +0.881 ns
   * - Hold WNS, slow and fast
     - -0.052, -0.046 ns
     - +0.083, +0.030 ns
   * - ``core_clk`` arrival, slow
     - 2.291 to 3.709 ns
     - 1.789 to 2.728 ns
   * - ``core_clk`` arrival, fast
     - 1.154 to 1.602 ns
     - 0.857 to 1.322 ns
   * - Camera clock insertion, slow
     - 1.57 to 2.09 ns
     - 1.56 to 2.09 ns
   * - Lane spread over 12 bits and both corners, widest lane
     - 0.789 ns (lane 3)
     - 0.787 ns (lane 3)
   * - Hold buffers, clock tree and global route
     - 79 and 8
     - 50 and 13
   * - Standard cells, area
     - 13,237, 285,472 um2
     - 13,195, 284,659 um2

Global routing left no overflow (Metal2 to Metal5 at 13%, 8%, 4% and 1% of
their tracks), and detailed routing ended with no violation after five
iterations and one antenna round. The worst paths::

    0.459    out_clk    u_out/out_data[1]$_DFFE_PN0P_/Q  out_data[1]         (setup, slow)
    0.083    core_clk   u_lane1/lane_valid$_DFF_PN0_/Q   u_core/lane1_valid  (hold, slow)
    0.881    out_clk    u_out/out_data[1]$_DFFE_PN0P_/Q  out_data[1]         (setup, fast)
    0.030    core_clk   u_lane1/lane_valid$_DFF_PN0_/Q   u_core/lane1_valid  (hold, fast)

Stage times: synthesis 8 s, floorplan 8 s, placement 28 s, clock tree 26 s,
global route 80 s, detailed route 450 s, fill cells 7 s, final report 130 s,
GDS 110 s (seal ring 3 s, merge 9 s, Activ and GatPoly fill 25 s, metal fill
64 s).

.. image:: img/r09_top_final.png
   :width: 60%

.. image:: img/r09_top_congestion.png
   :width: 45%

Sign-off of the layout and timing groups, run in the clone::

    PASS  placement, antenna, electrical, clocks, macros, grid
    FAIL  slack     hold/shift/slow: -2.143 ns, scan_in[1] to u_lane1/capture_word[0]/SCD; 15 endpoints
    FAIL  routing   top_layer: 97 nets above Metal5 (the ports on their bond pads)

Every ``func`` check of slack, clocks and electrical passes at all three
corners.

Sign-off's ``drc`` check stops at once, because the ``bp_core`` macro has no
``final.gds``. For a first look, the kit's DRC deck was run on the chip GDS by
hand (``run_drc.py --mp=4 --disable_extra_rules``, density included, 40 min
on four threads)::

    Violated rules are : {'M5.j', 'M5Fil.h', 'M1Fil.h', 'Pad.fR_TM2', 'M4.j', 'Pad.fR_M3', 'Pad.fR_M4',
    'Pad.fR_M2', 'M2.j', 'M4Fil.h', 'GFil.g', 'Pad.fR_TM1', 'metal1_pin_Offgrid', 'M1.j', 'M3Fil.h',
    'AFil.g', 'M2Fil.h', 'Pad.fR_M5', 'AFil.g2', 'M3.j'}


.. list-table::
   :header-rows: 1

   * - Table
     - Markers
     - Where
   * - density
     - AFil.g, GFil.g, M1.j to M5.j (global), AFil.g2 35, M1Fil.h and M2Fil.h 48, M3Fil.h and M4Fil.h 29, M5Fil.h 25 (windows)
     - the empty ``bp_core`` cell, a third of the die, and the windows over it
   * - pad
     - Pad.fR on Metal2 to TopMetal2, 1,431 in all
     - the kit's bond pads against its I/O cells, which sign-off notes and does not count
   * - offgrid
     - metal1_pin_Offgrid, 408
     - all inside the pad ring, as in the kit's ``sg13g2_IOPadVdd`` alone
   * - the other 35 tables, the fill and angle tables among them
     - none
     -

The Cnt.b and TV2.b markers of abutting supply pads are gone.

What is open
------------

- In ``shift`` the lanes are clocked by ``core_clk`` through their muxes. The
  first flip-flop of chains 1 to 3 misses hold from ``scan_in`` by up to
  2.14 ns at the slow corner, and the read pointer synchronizers of lane 3 by
  0.64 ns, 15 endpoints in all. The flow repairs ``func`` alone, and ``func``
  leaves ``scan_in`` without a hold check.
- ``core_clk`` still spreads over 0.94 ns at the slow corner, from the early
  gated branches in the lane strips (1.79 ns) to the north band (2.73 ns). The
  specification's 0.6 ns is measured flat with ``bp_core``'s own tree, which
  these views do not hold.
- The ports are pins on their bond pads, on TopMetal2, against the routing
  check's top layer of Metal5.
- ``bp_core``'s layout is missing from the GDS. The views are placement-stage
  estimates.
