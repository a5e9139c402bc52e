r15 top around the taller bp_core
=================================

``bp_core`` grew to 2144.98 um in run r14, so the top's core was sized again
from its placed database: a die of 3365 um x 3440 um and a core of
2654.40 um x 2729.16 um (51.5% at the start), 101.02 um between ``bp_core``
and the keep-out. The build ran from ``make berthoudpass-gds THREADS=4`` on
views of ``bp_core`` written from its placed database of run r14 (slow and
fast, one corner a session), since ``bp_core`` is not yet routed. Every figure
at the partition's boundary is therefore an estimate.

Changes
-------

- A shift-mode pass after global routing, in a session of its own
  (``flow/berthoudpass/shift_hold_grt.tcl``). In run r13 the repair at global
  routing put fast wire buffers on two scan inputs behind the delay cells of
  the pass after the clock tree, and shift hold missed by 0.824 ns. The new
  pass routes again, splits every net that a repair buffer drives past eight
  loads, repairs hold in shift mode, puts a ``sg13g2_buf_8`` after each delay
  cell that drives more than 250 um of wire, repairs hold again and routes
  the changed nets incrementally.
- The scan stitch keeps synchronizer first stages off the end of each chain
  segment. With the new placement one segment ended on a lane's write-pointer
  synchronizer and one on the core reset synchronizer, each then loaded by a
  lock-up latch, and ``crossings`` failed both.

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off items that failed
   * - Pass after global routing with the split only
     - functional setup -0.603 ns, ``scan_in[2]`` to lane 2's capture
       register, whose path a delay cell drove through 320 fF (also over the
       300 fF limit)
   * - Buffers after delay cells on wires over 400 um
     - functional setup -0.128 ns on ``scan_in[3]``; ``crossings``, two
       synchronizer first stages before lock-up latches
   * - Buffers from 250 um, stitch fixed
     - see below

Results
-------

Routing: no global-route overflow, no violation after detailed routing,
13,630 standard cells (749 of them antenna diodes), 290,416 um2. The flow's
own report on the extracted database: setup +0.044 ns at slow and +0.920 ns
at fast, hold +0.307 ns at slow and +0.064 ns at fast. ``core_clk`` arrives
at the top's 705 registers between 2.454 and 3.632 ns at slow. In the shift
pass, hold went from -1.227 ns to +0.101 ns.

.. image:: img/r15_top_final.png
   :width: 50%

Sign-off of this build (``signoff run signoff/berthoudpass.toml -D
bp_core_dir=build/bp_core_pinned``), with the pending rows of run r13: 21
checks pass, among them ``gatesim`` (24 of 24), ``mutants``, ``crossings``,
``equiv``, ``rtl``, ``antenna`` and ``constrained``. ``slack`` fails on one
functional path-delay bound::

    fail setup/func/slow_1p08V_125C: -0.044034 ns (at least 0), scan_in[3] to
      u_lane3/capture_word[0]$_DFF_PN0_/SCD; 1 of 5337 endpoints miss

and the rows of run r13 for shift hold, port skew and fanout had nothing left
to cover, so they were removed and the miss above was listed. ``drc``,
``lvs``, ``power``, ``ir`` and ``levels`` stay open until ``bp_core`` has its
GDS and sign-off, and ``routing`` keeps its ``tool:`` row (the project's own
layer check found no signal wire or via above Metal5 on 12,652 routed nets).

Not run: the build on routed views of ``bp_core``, the output window and lane
reports, flat timing and the IR figure.

With the rows updated, a run of the groups concerned (``--only
slack,clocks,electrical,drc,lvs,power,ir,levels,routing``) found ``clocks``
and ``electrical`` passing and the rest open, with nothing failing outside
``signoff/pending``.
