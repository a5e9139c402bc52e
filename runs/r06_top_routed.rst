r06 top routed to GDS
=====================

This is the first run of the chip top past placement, at commit 5de97da. It
took ``bp_core``'s views from a copy of ``bp_core``'s placed run, so that the
partition's own work could go on beside it::

    make berthoudpass-final BP_CORE_DIR=build/bp_core_pinned
    make berthoudpass-gds BP_CORE_DIR=build/bp_core_pinned

The copy holds ``place.odb``, ``bp_core.lef`` and the slow and fast Liberty
views written from ``bp_core``'s placement. These views are placement-stage
estimates. They have no clock tree inside ``bp_core`` and ideal clocks
behind every port, so every figure at the ``bp_core`` boundary below is an
estimate, and paths inside ``bp_core`` are not timed here at all. Four threads
were used throughout.

What broke and what was changed
-------------------------------

**Camera clock muxes.** The test clock mux of each camera clock sits in the
clock and reset logic, which placement keeps in the north band. Lane 0's mux
stood at (460.8, 2502.4) um while its clock pad is at y = 1080 um, so every
lane tree would have started 1.4 mm from its lane. The muxes are now fixed
beside their clock pads, and the pixel-side reset synchronizers of each lane
join that lane's region.

**Two corners at placement.** With ``CORNERS = slow fast`` the placement
repair stopped in the forwarded-clock model::

    [ERROR STA-0103] -scene keyword required with multi-scene analysis.

Once the model named a scene, one ``out_clk`` source latency had to serve both
corners, and setup took the fast one::

    final |  0 | 27 | 28 | 0 | 0 | +0.0% | -1.775 | -49.7 | -49.7 | 28 | out_data[14]

``out_clk`` only captures, so its ``-min`` latency now carries the slow delay
(4.230 ns, used by setup) and ``-max`` the fast one (1.890 ns, used by hold).
Placement then met setup by 0.122 ns, as in r03.

**bp_core's clock pin load.** The first clock tree gave ``u_core/core_clk``
27.16 ns of latency, and hold repair ran out of buffers::

    [INFO RSZ-0032] Inserted 2614 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A view written before ``bp_core``'s tree loads ``core_clk`` with every
flip-flop of the partition, 16.67 pF at the slow corner and 19.09 pF at the
fast one. The flow now reads copies of the views (``core_view.py``) in which a
view without insertion delay loads ``core_clk`` like ``sg13g2_buf_16``, whose
input is 0.016 pF. A view with a tree is copied unchanged.

**Forwarded clock in timing repair.** After the tree, ``out_clk`` is
propagated through its inverter and pad, and in a session with both corners
its latency mixes them::

    final |  0 | 27 | 27 | 0 | 0 | +0.0% | -3.737 | -89.6 | -89.6 | 29 | out_data[0]
    Iteration | ... | -3.970 | -143.428 | out_data[6]

Holding the output paths with ``dont_touch`` stopped hold repair
(``RSZ-3009 insert_buffer failed``). The output ports are now left out while
repair runs and timed again afterwards, here and at global route, and the
output window is read one corner a session.

**Pin access at bp_core's edge.** Global routing stopped at once::

    [ERROR DRT-0073] No access point for u_core/cfg_frame_rows[0] (bp_core).

The abstract's obstructions reach 0.63 um past the partition's north and south
edges and cover the Metal2 pins there. The flow's copy of the LEF
(``core_lef.py``) clips the obstructions on Metal2 to TopMetal1 to the
outline. Metal1 keeps its overhang.

**Antennas.** 356 ``sg13g2_antennanp`` diodes were put beside the 296 inputs
of ``bp_core`` and the 60 gates that it drives before global routing. Antenna
repair at global route then went from 59 violations to none in five rounds,
and after detailed routing one net needed three more rounds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, after the clock tree
     - First tree
     - After the fixes
   * - ``u_core/core_clk`` latency
     - 27.16 ns
     - 1.94 ns
   * - Hold buffers from the tree's repair
     - over 2,614, stopped
     - 170
   * - Setup misses seen by repair on outputs
     - 29, -3.737 ns
     - none (left out, met at each corner)
   * - Lane clock insertion
     - not reached
     - 1.85 to 2.31 ns

Results
-------

The route converged to no violations in four iterations, and the antenna
rounds added three short reroutes. Global routing used 5.2% of the tracks
with no overflow. Timing with the parasitics extracted from the routed
database, one corner a session (the flow's own figures before routing use
estimated wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, slow
     - Setup WNS, fast
     - Hold WNS, fast
   * - Clock tree, estimated wires
     - -0.289 ns (1 endpoint)
     - +0.190 ns
     - +0.958 ns
     - +0.050 ns
   * - Global route, estimated wires
     - -0.290 ns (1 endpoint)
     - +0.193 ns
     - +0.892 ns
     - -0.245 ns (1 endpoint)
   * - Final, extracted
     - +0.377 ns
     - +0.098 ns
     - +0.840 ns
     - +0.018 ns

The setup miss before routing is the lock-up latch at the end of scan chain 1
into ``u_core/scan_in[1]``, a half-cycle path from a late leaf into
``bp_core``'s early clock pin. The fast-corner hold miss at global route was
``u_core/pair_valid`` into ``u_out/out_valid``. Both are met with extracted
wires::

    0.377    out_clk    u_out/out_data[9]$_DFFE_PN0P_/Q      out_data[9]          (setup, slow)
    0.698    core_clk   scan_lockup_1_2/Q                    u_core/scan_in[1]    (setup, slow)
    0.098    core_clk   u_core/sts_overflow[2]               u_spi/event_overflow[2]$_DFF_PN0_/D (hold, slow)
    0.840    out_clk    u_out/out_data[9]$_DFFE_PN0P_/Q      out_data[9]          (setup, fast)
    0.018    core_clk   u_core/sts_overflow[2]               u_spi/event_overflow[2]$_DFF_PN0_/D (hold, fast)

Clock arrival at the register clock pins of the top, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
   * - ``core_clk`` (705 pins, ``u_core/core_clk`` among them)
     - 1.632 to 3.402 ns
     - 0.724 to 1.735 ns
   * - ``cam_pclk0`` to ``cam_pclk3`` (436 pins each)
     - 1.763 to 2.126 ns
     - 0.758 to 0.909 ns
   * - ``spi_sclk``
     - 1.189 to 1.201 ns
     - 0.510 to 0.517 ns

At the capture registers, data arrival less clock arrival spreads by at most
0.020 ns over a lane's 12 bits at one corner. Over both corners the widest
lane is lane 1, from 12.428 ns (slow) to 13.339 ns (fast), a spread of
0.911 ns against the 2.0 ns allowed.

The final database holds 13,451 standard cells (295,448 um2) without fill
cells, 531 of them antenna diodes. Stage times: clock tree 16 s, global route
113 s, detailed route 865 s, fill cells 8 s, final report 154 s, and 136 s for
the GDS (merge 12 s, Activ and GatPoly fill 38 s, metal fill 72 s).

.. image:: img/r06_top_grt.png
   :width: 60%

.. image:: img/r06_top_congestion.png
   :width: 45%

The congestion map shows no overflowed gcell.

What is open
------------

- ``core_clk`` reaches the top's registers from 1.63 to 3.40 ns at the slow
  corner, a spread of 1.77 ns against the 0.6 ns allowed. The tree is one
  H-tree over all the top's sinks, centred over ``bp_core``, so the output
  registers below ``bp_core`` are reached last (3.6 to 4.6 ns with estimated
  wires). ``bp_core``'s own insertion is not in these figures.
- The chip GDS has no layout for ``bp_core``, whose ``final.gds`` does not
  exist yet, so its cell is empty. The merge of a ``bp_core`` layout was tried
  on a stand-in GDS only.
- Supply pads abut their neighbours where the pad ring has no spare slot. A
  DRC of the kit's pads in pairs shows which abutments break rules (r07).
- No DRC, LVS or sign-off run was made on this GDS.
