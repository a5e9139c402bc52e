r07 top pad ring gaps
=====================

In r06 a supply pad abutted its neighbour wherever the pad ring had no spare
slot. To find which abutments break the kit's rules, the kit's DRC deck (main
rules, no density) was run on a small layout with every supply pad beside every
pad and filler type, both ways round (``make berthoudpass-pad-pairs``, 80 pairs,
147 s)::

    sg13g2_IOPadIOVdd sg13g2_IOPadIOVdd: Cnt.b TV2.b
    sg13g2_IOPadIOVdd sg13g2_IOPadIOVss: Cnt.b
    sg13g2_IOPadIOVdd sg13g2_IOPadIn: Cnt.b
    sg13g2_IOPadIOVdd sg13g2_IOPadVdd: Cnt.b TV2.b
    sg13g2_IOPadIOVdd sg13g2_IOPadVss: Cnt.b
    sg13g2_IOPadVdd sg13g2_IOPadIOVdd: TV2.b
    sg13g2_IOPadVdd sg13g2_IOPadVdd: Cnt.b TV2.b metal1_pin_Offgrid
    pad_pairs_report: 7 of 80 pairs break a rule

IOVdd's right edge breaks contact spacing against almost any pad, and two
supply pads with TopVia2 arrays at the common edge break TopVia2 spacing. No
filler breaks a rule beside any pad. The r06 ring held four of these pairs,
one a side: IOVdd before Vdd (east), before ``spi_sclk`` (north), before IOVss
(south) and before ``cam_data1[0]`` (west).

``pad_ring.tcl`` now leaves a free slot between any two pads that form one of
these pairs, and an I/O filler closes it. Each side had a spare slot for it.
On the north side ``core_clk`` moves from slot 18 to slot 19, the first free
slot at or past the die's center as before. The flow was then rerun from
synthesis to GDS at commit 4d586ab::

    make berthoudpass-gds BP_CORE_DIR=build/bp_core_pinned

The final database has no abutting pair from the list. The full chip DRC was
not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Abutting pad pairs that break a rule
     - 4
     - 0
   * - Setup WNS, slow, extracted
     - +0.377 ns
     - +0.441 ns
   * - Hold WNS, slow and fast, extracted
     - +0.098, +0.018 ns
     - +0.133, +0.039 ns
   * - Setup WNS, fast, extracted
     - +0.840 ns
     - +0.955 ns
   * - ``core_clk`` arrival, slow, extracted
     - 1.632 to 3.402 ns
     - 1.683 to 3.363 ns
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Standard cells, area
     - 13,451, 295,448 um2
     - 13,436, 294,713 um2
   * - Detailed route
     - 865 s
     - 597 s

.. image:: img/r07_top_final.png
   :width: 60%

Sign-off of the layout
----------------------

The layout and timing groups of sign-off were run on this database with the
pinned views (``signoff run signoff/berthoudpass.toml -D
bp_core_dir=build/bp_core_pinned --only
placement,macros,grid,routing,antenna,slack,clocks,electrical``). Placement,
macros, grid and antenna passed. The others failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
   * - ``routing`` shorts
     - VSS and VDD to the obstruction of ``u_core`` on Metal1
     - 26 rows crossed ``bp_core`` whole, and their rails ran through it
   * - ``routing`` top_layer
     - 97 nets above Metal5, such as ``cam_data0[0]`` on TopMetal2
     - every port is a pin on its bond pad, which is TopMetal2
   * - ``slack`` hold, ``shift``
     - -2.907 ns, ``cam_data1[11]`` to its capture register, 60 endpoints
     - the shift constraints time inputs that the tester holds steady
   * - ``electrical`` slew
     - ``u_pad_test_mode/p2c`` 2.719 ns against 1.2 ns
     - repair leaves ``test_mode`` alone under case analysis
   * - ``electrical`` capacitance
     - ``u_lane3/read_addr[0]`` 378 fF against 300 fF
     - extraction gave more load than global routing
   * - ``electrical`` fanout
     - ``clkbuf_0_u_lane0/output_clk`` drives 16
     - the tree builder's root of a small gated tree
   * - ``clocks`` port_skew
     - ``u_out/out_cam[1]`` 0.826 ns from the output registers' mean
     - the output registers hang on several branches of one tree
   * - ``clocks`` slew at typical
     - 217 ps at ``u_out/out_data[12]/CLK`` against 150 ps
     - long leaf nets along the south band

Each cause but the ports on the bond pads is taken up in r08.
