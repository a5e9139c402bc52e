r13 top with hold repaired in shift mode
=========================================

Run r11 missed hold in ``shift`` mode by 2.145 ns on 15 endpoints: ``scan_in[1]``
into lane 1's capture register and lane 3's read-pointer synchronizers, whose
clocks in shift mode come from ``core_clk`` through each lane's clock mux and
tree. The flow repaired hold with the functional constraints alone.

Change
------

After the clock tree and the functional repair, ``flow/berthoudpass/shift_hold.tcl``
repairs hold with the shift constraints in a session of its own, with both
corners loaded, and writes the clock-tree database back. OpenSTA's modes were
tried first in one session (``read_sdc -mode``, ``define_scene -mode``); the
next ``estimate_parasitics`` stopped on an assertion, so the pass stands alone.
Equivalence now holds ``u_core/scan_in*`` at 0 in functional mode
(``[[inserted]]`` in ``signoff/berthoudpass.toml``), since bp_core's scan
flip-flops ignore scan_in with ``scan_en`` low, as bp_core's own entry states
for its chains.

The run is commit 616ac1c, built with ``make berthoudpass-gds THREADS=4`` on
placed views of ``bp_core`` from the read-chain RTL of run r12
(``BP_CORE_DIR`` a copy of its placed database with its slow and fast
abstracts), from the clock tree onwards, in 15 min 47 s::

    shift hold before repair: worst -2.000 ns
    shift hold after repair: worst 0.101 ns

35 delay cells were added. On the clock-tree database the functional figures
did not move (setup +0.151 / +0.887 ns, hold +0.340 / +0.101 ns at slow and
fast, from the flow's stage report before and after the pass).

Results
-------

Extracted, one corner a session (``build/berthoudpass/timing_final_*.rpt``)::

    slow  setup WNS 0.446 ns, hold WNS 0.249 ns
    fast  setup WNS 0.861 ns, hold WNS -0.068 ns, 7 failing endpoints

The seven are ``scan_en`` into the SCE pins of the output stage's registers
beside the south pads, -0.053 to -0.068 ns; in r11 the same pins passed by
0.030 ns, so the margin of 0.1 ns that the flow repairs to at the clock tree
is lost on them in routing. Global routing left no overflow, and detailed
routing ended with 0 violations. 13,470 standard cells (573 antenna diodes),
289,573 um2.

The project's check of the routed signal layers (``make wire-layers``,
``scripts/check_wire_layers.py``) finds no wire or via above Metal5 on this
database, and refuses it when held to Metal4 (2,366 wire elements above).

.. image:: img/r13_top_final.png
   :width: 60%

Sign-off
--------

``signoff run signoff/berthoudpass.toml -D bp_core_dir=build/bp_core_pinned -j 5``
on this build ended SIGNOFF FAIL, with the pending list of commit 5fabf83:
21 checks passed (lock, size, design, structure, equiv, crossings, bench,
parasitics, corners, placement, grid, coverage, macros, antenna, constrained,
sdc, rtl, exceptions, gatesim 24 of 24, mutants, goals); drc, lvs, power, ir,
levels and record stayed open for want of ``bp_core``'s GDS and sign-off run;
routing stayed open on its ``tool:`` row. equiv and rtl now pass with
``u_core/scan_in*`` held low, so their pending rows are gone. Three kinds of
miss were new, and now stand in ``signoff/pending``::

    slack       hold/shift/slow_1p08V_125C: -0.8237 ns, scan_in[2] to u_lane2/capture_word[0]$_DFF_PN0_/SCD;
                2 of 5287 endpoints miss
    electrical  fanout/func/slow_1p08V_125C: 1 pins over; worst u_out/hold2931/X 22 (at most 8)
    clocks      port_skew/func/slow_1p08V_125C/core_clk: 0.90891 ns (at most 0.5),
                u_out/out_data[0]$_DFFE_PN0P_/CLK at 3.364, mean 2.455; 28 of 28 port registers over

With these rows (commit 2d8e2d8) a second run on the same build ended
SIGNOFF OPEN: 21 passed; open: routing, power, ir, drc, lvs, slack, clocks,
electrical, levels, record.

The shift miss is on paths that the shift pass had repaired: repair at global
routing, with the functional constraints, put two ``sg13g2_buf_16`` wire
buffers after the delay cell on ``scan_in[2]``'s path, which now arrives at
2.157 ns against a capture clock of 3.195 ns through lane 2's clock mux. The
fanout miss is a hold buffer that the same repair put in the output stage.
The port skew comes from the south tap: the tap balancing after the tree
estimated the south trunk at 2.717 ns and added three delay buffers, and
extracted the trunk's long wire alone takes 1.47 ns, so the output registers
are clocked at 3.36 ns. Run r11 passed both of these checks; in run r09 the
south tap had one delay cell. Not yet tried: the shift pass after global routing as
well, and the trunk's wire estimate taken from the routed layer.
