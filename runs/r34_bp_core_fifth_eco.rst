r34 bp_core's fifth route ECO round: the SRAM output buffered, two antenna diodes
==================================================================================

Run r32's ``bp_core`` was signed off OPEN on one item: the SRAM output
``u_xbar/g_bank[0].u_sram/u_macro/A_DOUT[63]`` drove 73.98 fF at slow
against its pin's 64 fF, about 66 fF of it wire to the channel-mouth buffer
``mouth_out_0_292`` some 250 um away. Rebuilds of round 4 that buffered that
pin as well changed enough of the crossbar column that their detailed route
kept 56 violations, so the pin now gets its buffer in a round of its own, on
run r32's round-4 database, which changes nothing else.

Flow of commit f1771ab. Rounds 1 to 3 are run r31's, round 4 is run r32's.

Round 4 built again
-------------------

Round 4's extracted repair now looks up no macro pin
(``ROUTE_ECO_FIX_MACROS = 0``), as when run r32 built it. Built again from
round 3 in a copy of the build folder (``make BUILD=... route_eco4.odb``,
14 threads), it repaired as run r32's first build did (62 buffers and 15
resized cells in the extracted repair, 156 nets routed again), routed with
no violation, and wrote a database that ``cmp`` finds byte for byte equal to
run r32's round-4 database. A build from a clean checkout therefore makes
run r32's round 4 and then round 5.

Round 5
-------

``BP_CORE_ROUTE_ECO`` is now 5 by default. The round
(``ROUTE_ECO_EXTRACTED_FIX = 1``, ``ROUTE_ECO_FIX_SCOPE = macro_limits``,
``ROUTE_ECO_REPAIR = 0``):

- the extracted repair buffers only macro outputs over a limit: one,
  ``A_DOUT[63]`` of bank 0, got ``xfix_buffer_1001`` (``sg13g2_buf_4``) 6 um
  below the pin, at (786.72, 79.38) um; the SRAM now drives 20.4 um of wire
  to it and the buffer drives the 269 um net to ``mouth_out_0_292``. Setup
  in the repair session stayed at +0.028 ns, hold at +0.150 ns (the
  session's margin);
- it puts an ``sg13g2_antennanp`` beside each gate of the two nets that the
  stricter antenna deck marked on run r31 (``ROUTE_ECO_DIODE_NETS``): three
  on the scan net ``g_lane[1].u_write_port/queue_data[2][41]`` (at
  ``queue_data[1][49]``'s SCD and two other gates) and one on
  ``u_xbar/g_row[1].u_row/_405_`` (at ``_945_``'s C);
- no sizing, no slow-stage work, no ``repair_design`` and no hold repair.

Five cells added, four nets routed again on guides from a global route of
the whole design: the ECO's detailed route went from 56 violations after
its first pass to none after its fourth, the round's later passes found
none, and the antenna step had nothing to repair: 10 minutes for the
round. A build of the round
with the buffer alone (before the diodes were added) also routed clean,
and sign-off's ``electrical`` and ``slack`` checks on it alone
(``--only``) passed every item, with nothing left under the pending row.

Sign-off of round 5
-------------------

``signoff run signoff/bp_core.toml -j 4 --record``, every check with DRC
(35 minutes): **SIGNOFF PASS bp_core**, 28 checks passed; not applicable:
frozen, rebuilt, levels, goals, faults, record.

- slack: setup +0.028 ns at slow, hold +0.116 ns at fast (func).
- electrical: 19 of 19; worst capacitance ``u_slot_mgr/_4538_/Y`` 292.8 fF
  against 300, worst slew ``u_xbar/_09468_/A1`` 2.473 ns against 2.507 at
  slow.
- DRC (862 rules, the extra rules in six tiles), LVS, routing (0 of 61,065
  nets open, 0 shorts, 0 violations), antenna, clocks, IR (VDD 0.099%, VSS
  0.116%), power 63.16 mW, mutants (the three known survivors), coverage,
  gate-level simulation, equivalence and the rest pass.
- 61,794 placed cells (macros and fill aside), 955,761 um2 of cell area.

Worst endpoints in sign-off's reports (func)::

    bp_core setup, slow                                        slack (ns)
    u_xbar/g_bank[9].out_long -> u_release/out_word[7]             0.0277
    u_xbar/g_bank[9].out_long -> u_release/out_word[6]             0.0982
    u_slot_mgr/u_queue/head[1] -> u_release/rd_bank[11]            0.1447
    bp_core hold, fast
    u_slot_mgr/g_stream[1].u_stream/p1_row[9] -> scan_out[1]       0.1155
    lane_data[131] -> g_lane[2].u_write_port/queue_data[0][7]      0.1505

.. image:: img/r34_bp_core_final.png
   :width: 400
   :alt: routed bp_core, run r34

The top on round 5's views
--------------------------

The top was built again on round 5's views (from synthesis, since the views
changed; flow of commit 0c6b42f, 6 threads, beside ``bp_core``'s sign-off):
its route ECO made the two buffers back from ``u_core/rst_n``
``sg13g2_buf_8`` as in run r33 and ended with no routing violation and no
net over the antenna ratio.

``signoff run signoff/berthoudpass.toml`` with every check but DRC,
``--record``, after ``bp_core``'s run had finished:

- **levels passes**: ``bp_core``'s run says PASS, and the top's level
  check finds nothing open beneath it; its pending row is removed.
- every other check passes but routing's ``top_layer`` ``tool:`` row (tried
  again, same result): setup +0.607 ns at slow, hold +0.118 ns at fast;
  LVS (``bp_core`` taken from its passing run), power 144.75 mW.
- 14,301 standard cells placed (pads, fill and ``bp_core`` aside), 301,590
  um2.

Worst endpoints in the top's sign-off reports (func)::

    berthoudpass setup, slow                                   slack (ns)
    u_out/out_data[23] -> out_data[23] (out_clk)                   0.6073
    u_out/out_data[13] -> out_data[13] (out_clk)                   0.6193
    berthoudpass hold, fast
    u_lane1/pack_data[59] -> u_lane1/g_entry[1].entry_q[59]        0.1178
    u_lane0/capture_word[1] -> u_lane0/g_entry[1].entry_q[66]      0.1180

Reports
-------

``make flat-timing clock-report lane-output-report output-drive-report
ir-report wire-layers`` on both levels' sign-off data:

- Flat timing passes in both modes at both corners: func setup +0.028 ns at
  slow (inside ``bp_core``), hold +0.106 ns at fast.
- ``core_clk`` from the pad: insertion 4.084 ns and spread 1.176 ns at slow
  (at ``u_spi/read_hold[2]``), 0.647 ns spread at fast: still missed.
  At slow, 5,000 of ``bp_core``'s registers arrive between 2.85 and 3.25 ns;
  its SRAM clock pins and far bank registers come up to 4.03 ns, and the
  top's registers, balanced to ``bp_core``'s view, mostly after 3.7 ns.

Where ``bp_core``'s late clock arrivals come from, read on its sign-off
database at slow with ``report_checks -format full_clock_expanded``: the
tree builder hung the ten SRAM clock pins on a macro tree of their own, whose
second buffer (``clkbuf_1_1_0_core_clk``, ``sg13g2_buf_16``) drives 15 loads
over 1.05 pF of wire, and the wire from it to each SRAM's own clock buffer
costs 0.6 to 1.1 ns (flat, bank 9's SRAM clock pin arrives at 4.03 ns, the
median register at 3.10 ns). The buffers that the first route ECO round gave registers
far out on trunk nets stand at the register, so about 0.8 ns of input wire
comes before them (``u_xbar/register_clock_buffer13644``). The tree inside
``bp_core`` has to be built again, not mended at the top.
- Lanes: spread 0.968 to 1.131 ns, insertion 1.650 to 1.932 ns at slow.
- Output window: every pin settles at least 4.107 ns before ``out_clk`` and
  holds 3.849 ns after it at slow (4.465 and 4.236 ns at fast), transitions
  up to 2.812 ns.
- IR drop per rail: VDD 0.871% (0.099% in ``bp_core``, 0.772% at the top),
  VSS 0.787% (0.116% and 0.671%), against 2.5%.
- Floorplan checks and signal layers pass.

``make antenna-strict`` (the kit's antenna deck with a diode counted only at
the layers that join it, on the chip's GDS, 76 minutes) finds no marker. On
run r31's chip it had marked the two nets that now have diodes, at strict
ratios of 202.13 and 200.13 against 200.

The chip's DRC
--------------

``signoff run signoff/berthoudpass.toml --only drc -j 3`` on this chip,
with ``bp_core``'s passing run beside it (2.7 hours; the front-end and fill
rules took 2.5 hours and the latch-up rules 2.6): **OPEN on one rule**.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
   * - density
     - none
   * - wells, front end
     - none
   * - back end
     - 1,329 ``Pad.fR`` (the kit's bond pad against its I/O cell, not counted)
   * - extra rules
     - 4 ``M2Fil.b``

Sign-off takes ``bp_core`` as a black box, its own run having passed, and
does not count the markers inside it: the extra decks' report holds 536
minimum-area markers (``M2.d`` to ``M5.d``) on ``bp_core``'s wire ends, where
its copy of the chip leaves out ``bp_core``'s via cells.

The four ``M2Fil.b`` markers are two places of the chip's own Metal2 fill
(at about (566, 2433) and (2903, 1946) um), where pieces cut on either side
of a drawn corner met corner to corner 0.15 um apart. ``chip_metal_fill.py``
now drops the smaller piece of each such pair (2 pieces on this layout,
commit b4b142d). The GDS built again with it passed the top's sign-off of
every check but DRC as before (28 checks, the routing ``tool:`` row open).
Its own DRC run (``--only drc -j 3``, 2.7 hours, every deck to its end)
finds no marker that sign-off counts: the check's only failing item is the
pending row for DRC, under which nothing fails any more, and that row is
removed. The chip's DRC passes on this GDS, which ``build/`` now holds.

.. image:: img/r34_top_final.png
   :width: 400
   :alt: routed top, run r34
