r33 the top with strong buffers on bp_core's reset input
=========================================================

Run r32's flat timing read -0.121 ns at slow on eight recovery checks of the
reset from the top's synchronizer (``u_clk_rst/u_core_reset/u_stage_2``)
into ``bp_core``'s registers, while each level passed the path alone (the
top +0.485 ns through ``bp_core``'s views, ``bp_core`` +0.36 ns in its own
sign-off). The top drove ``u_core/rst_n`` from an ``sg13g2_buf_2``
(``fanout1980``) over 169 fF, at a slew of 0.541 ns, behind another
``sg13g2_buf_2`` (``fanout1981``); ``bp_core``'s own input buffer on it then
took 0.926 ns, where its views had been written with a stronger driver.

The top's hold ECO on the detailed route (``route_hold_eco.tcl``) now makes
each buffer in the chain back from ``u_core/rst_n``, up to three, an
``sg13g2_buf_8``; the resized cells move like the delay cells, and their nets
are routed again with them. ``bp_core`` is run r32's, unchanged.

The top from its route stage on run r32's views (flow of commit
3b27810), 20 minutes: the ECO made ``fanout1980`` and ``fanout1981``
``sg13g2_buf_8``, added no delay cell, routed 447 nets again with no
violation, and repaired two nets over the antenna ratio.

Sign-off of the top
-------------------

``signoff run signoff/berthoudpass.toml`` with every check but DRC,
``--record``, after ``bp_core``'s full run had finished (19 minutes):

- every check of the top's own passes but routing's ``top_layer`` ``tool:``
  row (tried again): setup +0.608 ns at slow (the output window's
  ``out_clk`` paths now lead), hold +0.117 ns at fast;
- LVS passes; levels is open, since ``bp_core``'s run says OPEN on its one
  electrical item;
- power 144.75 mW (``bp_core`` at its own run's 63.16 mW of it); 14,313 placed
  cells, 301,651 um2.

Worst endpoints in sign-off's reports (func)::

    setup, slow                                                slack (ns)
    u_out/out_data[23] -> out_data[23] (out_clk)                   0.6080
    u_out/out_data[13] -> out_data[13] (out_clk)                   0.6146
    hold, fast
    u_lane1/pack_data[59] -> u_lane1/g_entry[1].entry_q[59]        0.1172
    u_lane0/capture_word[1] -> u_lane0/g_entry[1].entry_q[66]      0.1200

Reports
-------

``make flat-timing clock-report lane-output-report output-drive-report
ir-report wire-layers`` on this top and run r32's ``bp_core``:

- Flat timing passes in both modes at both corners: func setup +0.028 ns at
  slow (inside ``bp_core``, as in its own sign-off), hold +0.108 ns at fast.
  The reset's recovery checks into ``bp_core`` no longer lead.
- ``core_clk`` from the pad: insertion 4.083 ns and spread 1.179 ns at slow
  (at ``u_spi/read_hold[2]``; run r32 4.045 and 1.150), 0.647 ns spread at
  fast: still missed. The ECO routed the top's clock nets with extended
  points again, among the 447.
- Lanes: spread 0.975 to 1.131 ns, insertion 1.656 to 1.932 ns at slow.
- Output window: every pin settles at least 4.108 ns before ``out_clk`` and
  holds 3.851 ns after it at slow (4.465 and 4.266 ns at fast), transitions
  up to 2.812 ns.
- IR drop per rail: VDD 0.871% (0.099% in ``bp_core``, 0.772% at the top),
  VSS 0.787% (0.116% and 0.671%), against 2.5%; with ``bp_core``'s current
  counted, unlike run r32's report.
- Floorplan checks and signal layers pass.

The chip's DRC was not run on this GDS.

.. image:: img/r33_top_final.png
   :width: 400
   :alt: routed top, run r33
