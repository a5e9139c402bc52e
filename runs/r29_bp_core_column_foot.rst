r29 bp_core with the foot of the column halved at global placement
==================================================================

The flow of commit 83b7805 rebuilt ``bp_core`` from placement: fixed spacers
fill every other row of the 200 um squares at the foot of the column beside
bank 0's and bank 5's mouths until global placement is done (2,672 spacers),
as run r28's detailed routing stalled there. Everything else is run r28's
flow.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - r28
     - r29
   * - Overflow, first / second pass (tracks)
     - 138 / 196
     - 24 / 29
   * - Worst setup / hold of the stage, scan controls free (ns)
     - -0.74 / -0.38
     - -0.84 / -0.21
   * - Functional setup, scan controls held low, in a session of its own (ns)
     - -0.861 (TNS -24.549)
     - -0.627 (TNS -17.553)
   * - Hold in that session (ns)
     - -0.391
     - -0.893, at bank 7's SRAM address inputs
   * - Cells, area
     - 58,862, 916,981 um2
     - 58,925, 915,597 um2

The worst setup paths end on bank 1's data registers and on the slot queue's
``long_slot`` registers. The hold misses at bank 7's SRAM are left to the route
ECO, which repairs hold on extracted wires.

.. image:: img/r29_bp_core_grt_congestion.png
   :width: 60%

Global-route congestion (29 tracks). The placement is
``img/r29_bp_core_place.png``.

Detailed routing
----------------

``make bp_core-route-start`` ran the router's first seven passes on 14
threads in 54 minutes (3,228 s) and saved ``route_start.odb``. The counts
after each pass, against runs r28 and r16::

    r29  70661 51541 49254  7731  2826  1670   956
    r28  87791 70182 64503 19798 14770 13612 13187
    r16  70479 53838 50562  8769  3591  2299  1582

The router's report after the sixth pass (1,670 violations) gives 878
Metal2 shorts and 594 Metal2 spacing violations, then Metal3 and Metal4
shorts. 677 lie in the crossbar at the centre of the column (x and y 850 to
1,250 um), where runs r14 and r16 left theirs, 123 at the foot beside bank 0's
mouth (11,287 in run r28), and the rest near the mouths on the column's west
side.

.. image:: img/r29_bp_core_route_violations.png
   :width: 60%

The later rounds (``make bp_core-route``, four passes a round from pass 7)
were started at the end of the session. The first round took the count from
957 to 597, 446, 369 and 176 after passes 7 to 10, in 17 minutes; the second
round had not ended when the work was landed. The route ECO, final stage,
views and sign-off of this build have not run.
