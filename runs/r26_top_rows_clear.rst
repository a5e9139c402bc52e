r26 top with every row 2 um clear of bp_core
============================================

The top was rebuilt to a filled GDS on run r24's views with the grid hook's
row split 2 um clear of ``bp_core`` (flow files of commit b43b3c7) and signed
off in LVS, slack and placement only (``--only lvs,slack,placement`` into a
folder of its own), for time.

- No top cell lies within 0.2 um of ``bp_core`` in the routed top (54 in runs
  r23 and r25).
- LVS: the 20 faults at ``bp_core``'s edge are gone (22 of 23 items pass);
  what remains is that ``bp_core`` is not shown clean, its own run r24 having
  one short.
- Setup +0.556 ns at slow, hold +0.104 ns at fast, every slack item passes.
  The hold ECO on the detailed route listed no endpoint.
- 14,272 standard cells, 301,737 um2.

Not run on this build: the other sign-off checks, DRC and ``make reports``;
runs/signoff.csv keeps run r25's figures.

.. image:: img/r26_top_final.png
   :width: 50%
