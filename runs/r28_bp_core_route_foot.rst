r28 bp_core detailed route stopped at the foot of the column
============================================================

Run r27's chosen database (commit dc49c9d: lone channel pins buffered, edge
pins moved off the straps, 196 tracks of overflow at global route) went into
``make bp_core-route``, whose first stage (``route_start.odb``) runs the
router's first seven passes, now on 14 threads. It took 2 hours 18 minutes (8,281 s).
The counts after each pass, against run r16's::

    r28  87791 70182 64503 19798 14770 13612 13187
    r16  70479 53838 50562  8769  3591  2299  1582

The router's report after the sixth pass (``5_route_drc.rpt-5.rpt``) placed
11,287 of its 13,522 violations in one tile of 260 by 268 um, at x 780 to
1,040 um and y 0 to 268 um: the foot of the column on its west side, where
bank 0's channel opens at the die's south edge. They were Metal2 shorts
(6,172 in the whole report) and spacing (2,882), then Metal3 and Metal4
shorts, on the nets of the slot manager's queue (``u_slot_mgr/u_queue``,
1,177 cells in that tile) and on VDD and VSS. Cell density there was 76 to
80%, no higher than elsewhere in the column; what differs is that bank 0's
wires leave its mouth at the die's edge and can only turn north.

.. image:: img/r28_bp_core_route_violations.png
   :width: 60%

The router's violations after the sixth pass, each as a red square of
10 um: the strip along the column's west edge beside bank 0's SRAM and
mouth, and a smaller cluster in the crossbar at the centre of the column, where
runs r14 and r16 also left theirs.

The later rounds had begun (passes 7 to 10) when the run was stopped, since
the counts had nearly stopped falling and could not reach zero in the
session.

Fix
---

Until global placement is done, fixed spacers now fill every other row of
the 200 um squares at the foot of the column beside the two lowest mouths
(banks 0 and 5), as the channels are kept free
(``flow/bp_core/channels.tcl``, 2,672 spacers). The placer then spreads the
queue up the column. That build is run r29.
