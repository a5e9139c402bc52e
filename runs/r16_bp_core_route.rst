r16 bp_core detailed route with antennas repaired at global route
=================================================================

Run r14 routed ``bp_core`` in detail down to 18 violations in 20 iterations,
but the antenna repair after it then found 455 violations and added 715
diodes. Legalizing those diodes moved cells across the partition, and the
router's next pass started from 25,864 violations. This run repairs the
antennas on the global routes instead, so that the router places and routes
the diodes in its first pass, and rebuilds the clock tree with fewer levels.

Changes
-------

- Antennas are repaired with jumpers and diodes, with a margin of 20% on the
  ratio, in a session of its own on the saved global routes
  (``flow/bp_core/antennas.tcl``). In the global-route session itself the
  repair's incremental reroute of 2,474 nets had not ended after 8 minutes, so
  that trial was stopped. On the saved routes the repair takes 29 s and leaves
  no violation in the global-route check, also after the database is read
  again.
- The register tree is buffered every 400 um instead of 200 um. Where the
  branches below a fourth-level buffer are too short to need buffers, the tree
  builder then hangs 16 loads on it, past the kit's fanout limit of 8, so the
  clock-tree hook splits each such net over two buffers
  (``flow/common/clock_fanout.tcl``, shared with the top).
- Detailed routing may run 30 iterations instead of 20.
- The route ECO repairs the antennas that its rerouted nets break, once.

Clock tree trials
-----------------

Each trial ran the clock-tree stage on the placed database of run r14 on two
threads, and the latest register's clock arrival was read at the slow corner
with wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers in a path
     - Registers clocked (ns)
     - Mean (ns)
     - Hold buffers
   * - 200 um between buffers (run r14)
     - 12 to 13
     - 2.21 to 2.76
     - 2.47
     - 1,737
   * - 200 um, two levels of sink clustering
     - 11 to 13
     - 2.18 to 2.86
     - 2.48
     - 1,729
   * - 400 um
     - 6 to 7
     - 1.82 to 2.38
     - 2.09
     - 1,864
   * - 400 um, levels balanced
     - the same tree as 400 um
     -
     -
     - 1,864
   * - 600 um
     - 5 to 6
     - 1.69 to 2.39
     - 2.01
     - 1,770
   * - 400 um, sixteen-load nets split (kept)
     - 7 to 8
     - 1.84 to 2.52
     - 2.11
     - 1,890

The partition's pin sits at the middle of its north edge, so the trunk to
the south registers is about 2 mm long. The clock port's own driver in the
constraints takes 0.38 ns of each figure.

Global route
------------

The antenna session found 533 violations, inserted 337 jumpers on 309 nets
and 282 diodes in the first round, and ended with none after three rounds::

    [INFO GRT-0012] Found 533 antenna violations.
    [INFO GRT-0302] Inserted 337 jumpers for 309 nets.
    [INFO GRT-0015] Inserted 282 diodes.
    ...
    [INFO GRT-0012] Found 0 antenna violations.

From ``make bp_core-grt-report`` with the scan controls held low:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - Overflow (tracks)
     - 54
     - 38
   * - Setup (ns), TNS (ns)
     - -0.410, -13.437
     - -0.336, -7.800
   * - Hold (ns)
     - -0.431
     - -0.035
   * - Standard cells, area (um2)
     - 58,091, 904,333
     - 58,464, 910,328

.. image:: img/r16_bp_core_grt.png
   :width: 60%

.. image:: img/r16_bp_core_congestion.png
   :width: 60%

The crossbar (teal) fills the middle of the column. Its cells are spread to
40 to 60% there, below the column's 60 to 90%, but every lane's write data
and both read streams meet every bank in it, and the remaining overflow and
most detailed-routing violations sit in it.

Two trials raised the global-route derating of Metal2 from 0.25 to 0.45
(Metal3 at 0.3, and at 0.4), since almost all detailed-routing violations are
on Metal2. The first global route then overflowed by 7,151 and 7,613 tracks,
against 53 at 0.25, so the derating stays.

Detailed routing
----------------

The first attempt (``make bp_core-route``, up to 30 iterations on eight
threads) reported these counts after each iteration::

    70479 53838 50562 8769 3591 2299 1582 1377 930 682 480 374 298

The first four iterations took 14 to 17 minutes each and the later ones 5 to
17. The counts fall more slowly than in run r14 (56,669 after the first
iteration, 324 after the tenth). After the fifth iteration, 2,018 of the 2,299
violations were on Metal2 and 1,775 of them lay at x 900 to 1,100 um and
y 900 to 1,200 um, in the crossbar, as in run r14. The attempt was stopped
after 13 iterations, 2.5 hours in, because the rest would not have ended
within the working session and the router saves nothing until it ends.

Detailed routing is therefore split into two stages. ``make
bp_core-route-start`` runs the router's first seven iterations (an end
iteration of 6, counted from 0) without antenna repair and saves the wires in
``route_start.odb``. ``flow/bp_core/route_continue.tcl`` (``make
bp_core-route``) carries on from them with up to 30 more iterations, antenna
repair and fill cells. The first stage ran on eight threads, beside the trial
below on six, in 86 minutes and gave the same counts as the first attempt,
ending at 1,582 violations::

    70479 53838 50562 8769 3591 2299 1582

The second stage has not run.

Most of the remaining violations are shorts and spacing between signal wires
on Metal2 (410 of 480 after the tenth iteration), few involve the supply
rails. The crossbar's cells sit at lower density than their neighbours, so
these look like pin access among closely abutted crossbar cells rather than a
shortage of tracks.

A trial padded the crossbar's 13,830 cells by one site on each side at
detailed placement and ran the same stages from there. It gave 48 tracks of
overflow, setup -0.543 ns and hold -0.077 ns at global route, about the same
counts as without the padding after the first three detailed-route
iterations, and 12% fewer after the fourth. It was stopped there, so its
effect on the later iterations, where the crossbar's violations remain, is not
known.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - r16
     - 70,479
     - 53,838
     - 50,562
     - 8,769
   * - Crossbar cells padded
     - 71,260
     - 53,040
     - 50,884
     - 7,740

Not run: the continued detailed route, the route ECO, extraction, the final stage, the routed views and the
sign-off of ``bp_core``, and with them the top on routed views.
