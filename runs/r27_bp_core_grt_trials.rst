r27 bp_core from synthesis to global route: long wires, edge pins, lone channel pins
====================================================================================

A new machine (OpenROAD 26Q2) with an empty build cache: ``bp_core`` was built
again from synthesis. The aims were run r24's worst setup paths (bank data
registers in the channels, fed across about 1,170 um from crossbar gates in
the column) and its one short and two M2.b violations at pair-data pins on the
south edge. Each trial was judged at global route, from the stage's own log
(``build/bp_core/orfs/logs/ihp-sg13g2/bp_core/base/5_1_grt.log``): the total
overflow of FastRoute's congestion report after its first pass and after the
second pass that follows repair, and the stage's worst setup and hold slack,
read with the scan controls free and both corners loaded. Synthesis took 26 s,
floorplan 7 s, placement 3 minutes, the clock-tree stage 1 minute and global
route with its repair 10 to 16 minutes, on eight threads.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Change against the committed flow of 9b49415
     - Overflow, first / second pass
     - Worst setup / hold at global route (ns)
   * - committed flow (9b49415)
     - none
     - 128 / 198
     - -2.19 / -0.30 (functional mode, scan controls held low, in a session
       of its own: -0.821 / -0.283, 58,083 cells, 904,834 um2)
   * - long wires (not committed)
     - at placement, ``repair_design -max_wire_length 600 -slew_margin 30
       -cap_margin 30``, setup repaired with a 0.2 ns margin at placement and
       the tree stage, pins kept off the straps at pin placement
     - 7,033 / 9,877
     - -1.75 / -0.48
   * - C (d0c5c2f)
     - the same without the wire-length buffering
     - 5,075 / 7,320
     - -2.74 / -0.33
   * - D (not committed)
     - C, and lone channel pins far from their mouth buffered at the tree
       stage
     - 5,129 / 6,967
     - -0.92 / -0.15
   * - E (stopped)
     - D without the placement margin
     - 5,686 / not run
     - not run
   * - F (dc49c9d, without the edge-pin move)
     - the committed flow and lone channel pins buffered
     - 152 / 372
     - -0.98 / -0.09
   * - r28 (dc49c9d)
     - F, and edge pins moved off the straps before global route
     - 138 / 196
     - -0.74 / -0.38 (functional mode in a session of its own: -0.861 /
       -0.391, 58,862 cells, 916,981 um2)

Findings
--------

- Buffering every wire over 600 um put 2,304 buffers on 1,739 nets. Many
  fell on Steiner points over the SRAMs, and once moved off them they joined
  channels across the SRAMs, where only Metal5 is free; the tool also warned
  that buffers closer than 1,388 um add delay (RSZ-0065). Dropped.
- Excluding the straps' spans at pin placement moved only three pair-data pins
  (by 1 to 6 um) and a few north-edge pins, yet the global placer then spilled
  logic into bank 0's channel at its mouth: 562 cells between x 600 and 800 um
  and y 0 and 200 um, against 423 for the committed flow, and that corner
  carried nearly all of the overflow (6,964 of C's 7,320 tracks below x 900 and
  y 450 um). Trials C, D and E share that placement. The placement at the foot
  of the column is this sensitive; nothing here fixes that.
- The edge pins are therefore moved after placement, in the global-route hook
  (``flow/bp_core/edge_pins.tcl``): 25 pins, among them ``pair_data[12]``,
  ``[22]`` and ``[23]``, moved by one to nine tracks.
- A net with a single pin in a channel more than 300 um from the channel's
  mouth now gets a buffer halfway between the mouth and the pin
  (``flow/bp_core/mouths.tcl``): 1,544 mouth buffers against 729. The stage's
  worst setup slack with the scan controls free rose from -2.19 to -0.74 ns. In
  functional mode, read in a session of its own, the worst path is now in the
  slot manager (``u_slot_mgr/free_map[13]`` to ``open_slot[19]``, -0.861 ns,
  a ``nand3_1`` into 114 fF at 1.6 ns of slew), no longer a bank register.
- ``bp_core``'s own clock tree, read after the tree stage at slow with
  estimated wires, reaches its registers between 1.86 and 2.53 ns after the
  pin, a spread of 0.67 ns against the chip's 0.6 ns before the top's part
  is added. The latest are the bank registers at the far ends of the
  channels (2.46 to 2.53 ns), the earliest those in the column (about 2.05 ns
  on average); the SRAM clock pins arrive at 1.84 to 1.96 ns.
- The committed flow run again on this machine gave 128 and 198 tracks of
  overflow where run r16 had 38; run r16 was built by an earlier OpenROAD.

.. image:: img/r27_bp_core_grt_congestion.png
   :width: 60%

Run r28's global-route congestion (196 tracks, yellow: one track over).
Trial C's map, with bank 0's channel filled at its mouth, is
``img/r27_bp_core_grt_trial_c.png``.
