Output bank switching with package inductance
=============================================

This run answers row S3 of *Design review*. Up to 28 outputs of the south side
switch on one edge into 10 pF, and the review estimated about 0.7 V of I/O
ground bounce with 2 nH bond wires. The south output bank was simulated in
ngspice with the kit's own pad netlists and models, at the slow and the fast
corner, for each output drive that the kit has.

Model
-----

``sim/sso/sso_deck.py`` writes the decks. It reads the order of the south pads
from ``flow/berthoudpass/pad_ring.tcl`` and their masters from
``rtl/berthoudpass.sv``, so the bank holds the real 33 pads in slots 0 to 33:
IOVSS, IOVDD, ``out_data[11:0]``, ``out_valid``, ``out_row_start``,
``out_clk``, ``out_cam[1:0]``, ``out_data[23:12]``, IOVDD, a free slot and
IOVSS. The other figures are in ``sim/sso/bank.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Model
   * - Bond wire, every pad
     - 2 nH and 0.1 ohm (estimate, not package data)
   * - Output load
     - Bond wire to the package pin, then 3 nH and 0.2 ohm of board trace
       (about 1 cm, estimate) to 10 pF. Timing is taken at the package pin
   * - I/O supplies
     - Each IOVDD and IOVSS pad through its bond wire to an ideal board supply
   * - I/O rails of the pad ring
     - A resistor between neighbouring slots, 8.1 mOhm (IOVSS) and 9.2 mOhm
       (IOVDD) per 80 um, from the kit's LEF rail widths and ITF sheet
       resistances. The rails run on around both corners to the IOVDD and
       IOVSS pads of the west side (slots 16 and 17) and of the east side
       (slots 30 and 31) of run r15's die
   * - Core supply
     - Ideal. The flow straps every pad's core supply pins to the core ring
   * - Pad inputs
     - Ideal 150 ps ramps on ``c2p`` (estimate)

Each corner and drive has two runs. The bank run follows the output interface
at 100 MHz: ``out_clk`` falls with every data change and rises 5 ns later.
First all 28 outputs rise and then fall together, then ``out_cam[1]`` rises
alone, then the 26 outputs other than ``out_cam`` rise and fall while
``out_cam[0]`` is held low and ``out_cam[1]`` high, which shows the glitch on a
quiet output. The single run switches ``out_row_start`` alone and then
``out_clk`` alone, which gives the reference delays.

``sim/sso/sso_report.py`` reads ngspice's ``.measure`` results. The timed
output window of *BerthoudPass-HLA specification* (section Results, settled
4.02 ns before and held 2.92 ns after ``out_clk``, an estimate after clock-tree
synthesis) already holds the 30 mA pad switching alone. The report moves that
window by the difference between each simulated delay and the 30 mA pad alone,
for every data edge and for every rising edge of ``out_clk``, and judges it
against the 3.5 ns and 2.5 ns of *BerthoudPass-HLA interface* (section Pin
timing). It also requires every edge to reach 10% and 90% of the supply before
the next edge, and every quiet output to stay on its side of 50%. A run that
did not finish, and any measurement missing from a log, fail the report.

What was run
------------

You run the bank with ``make sso`` and the refusal cases with
``make sso-fails``. Both targets were run on the commit that adds this
record, whose figures do not depend on the flow's databases. ``make sso`` wrote 12 decks to ``build/sso/bank`` and ran
them four at a time in 5 min 35 s. The 4 mA runs at the slow corner take the
longest (335 s), because the edges of that pad are slow.

Results
-------

Bounce is the largest deviation of the die's rail from its nominal level at any
south slot. The quiet columns give how far ``out_cam[0]`` (held low) and
``out_cam[1]`` (held high) move from their level. Delays run from ``c2p`` to the
package pin at 50%, with one output switching and with all switching.

.. list-table::
   :header-rows: 1

   * - Corner
     - Drive
     - IOVSS (V)
     - IOVDD (V)
     - Quiet low / high (V)
     - Delay alone / all (ns)
     - 10-90% alone / all (ns)
     - Settle (ns)
     - Hold (ns)
     - Result
   * - Slow
     - 30 mA
     - 0.23
     - 0.15
     - 0.15 / 0.12
     - 3.84 / 3.94
     - 2.50 / 2.48
     - 3.92
     - 2.82
     - Meets
   * - Slow
     - 16 mA
     - 0.23
     - 0.14
     - 0.08 / 0.09
     - 4.02 / 4.11
     - 4.05 / 4.01
     - 3.74
     - 2.87
     - Meets
   * - Slow
     - 4 mA
     -
     -
     -
     -
     -
     -
     -
     - Miss, ``out_clk`` does not cross 50% in its half period
   * - Fast
     - 30 mA
     - 1.06
     - 0.74
     - 0.57 / 0.44
     - 1.70 / 1.83
     - 1.19 / 3.51
     - 3.86
     - 2.87
     - Meets
   * - Fast
     - 16 mA
     - 1.07
     - 0.56
     - 0.39 / 0.28
     - 1.71 / 1.83
     - 1.75 / 1.76
     - 3.88
     - 2.91
     - Meets
   * - Fast
     - 4 mA
     - 0.70
     - 0.41
     - 0.17 / 0.21
     - 3.66 / 3.72
     - 9.24 / 7.07
     - 2.30
     - 3.46
     - Miss, settle and swing

The report ends::

    sso_report: lowest drive that meets the output window at every corner: sg13g2_IOPadOut16mA
    sso_report: lowest drive that meets the output window with a full swing at every corner: sg13g2_IOPadOut16mA
    sso_report: the design's sg13g2_IOPadOut30mA meets the output window with a full swing at every corner

The push-out of the data is 0.10 ns at the slow corner and 0.13 ns at the fast
corner with the 30 mA pad. ``out_clk`` moves too. Its falling edge, which
switches with the data, is 0.07 ns (slow) and 0.12 ns (fast) later than alone,
and its rising edge, which switches alone, is still 0.08 ns and 0.04 ns late
from the ringing of the rails. With all of this the 30 mA bank keeps 0.36 ns
over the settle limit (fast corner) and 0.32 ns over the hold limit (slow
corner).

The fast corner bounces far more than the slow one, and more than the review's
0.7 V. IOVSS rises 1.06 V and then rings down to -0.78 V, and IOVDD reaches
4.33 V on its 3.6 V supply. The IOVSS peak comes 0.6 ns after the input edge,
while the pins have hardly moved and the bond-wire current climbs through the
output stage with both of its transistors on. The kit's pad drives the gates of its
NMOS and PMOS from two level shifters of equal speed, so the stage conducts
from IOVDD to IOVSS while it switches, and the 16 mA pad gives about the same
IOVSS peak (1.07 V). The same ringing holds the low level of the 30 mA outputs
between -0.78 V and about 0.3 V for 2 ns after all of them fall, which is why
their 10 to 90% fall time in the bank reads 3.51 ns. The quiet outputs stay
below 0.6 V from their level.

``make sso-fails`` runs the bank at the fast corner with one IOVSS pad and
5 nH bond wires (``tests/cases/sso_one_iovss_5nH.toml``). IOVSS then bounces
2.22 V and the quiet output rises 1.86 V, and the report refuses it::

    sso_report: FAIL fast 30mA: settles 3.010 ns before out_clk, limit 3.500 ns; holds 2.488 ns after out_clk, limit 2.500 ns; quiet out_cam_0 held low crosses 50% at event d; ...

The target then cuts that case's bank log after 300 measurements, and the
report refuses it as "430 of 729 measurements missing from the log".

Simulator settings
------------------

The kit's ``dantenna`` diode, used for the pads' ESD and gate diodes, stops
ngspice with "timestep too small" near zero bias, which every output at a rail
and every gate diode sits at. At 125 C only gmin 1e-6 S with trapezoidal
integration got through every run, so both corners use these settings. The
IOVSS pad is placed as its reverse diode alone, because its other diode has
both ends on IOVSS. ngspice adds gmin into the diodes' diffusion charge, so
the settings change the pads a little. At the fast corner, where gmin 1e-8 S
also converges, they move the single-pad delays of the 16 mA and 30 mA pads by
at most 14 ps and their transitions by at most 64 ps. The 4 mA pad's rise time
grows from 6.1 ns to 9.2 ns, so its figures are pessimistic, but it misses
either way. At the fast corner ngspice warns that the IOVDD pads' clamp
resistors exceed their model's voltage range.

What was not modelled
---------------------

The bond-wire, trace and input-ramp figures are estimates, not package or board
data. Mutual inductance between bond wires, package plane and board decoupling
are left out, and the board supplies are ideal. The north side's IOVDD and
IOVSS pads, the rest of the ring and the input pads on the rails are left out,
which makes the bounce pessimistic. The core supply is ideal, so core noise and
the diodes between IOVSS and VSS in the core supply pads are not seen. The fast
corner runs at -55 C, colder than the -40 C of the pad Liberty. The window
figures rest on the timed window after clock-tree synthesis, not on the routed
window report, which has not been run.

Conclusion for row S3
---------------------

With the 30 mA pads and the two IOVDD and IOVSS pairs of the south side, the
output window holds at both corners with package inductance, so no pair has to
be added for timing. The lowest drive that meets the window with a full swing
at both corners is ``sg13g2_IOPadOut16mA``, with 0.24 ns of settle margin at the
slow corner against 0.42 ns for 30 mA, and smaller glitches on quiet outputs
(0.39 V against 0.57 V). The 4 mA pad misses at both corners. The I/O ground
bounce at the fast corner is 1.06 V, above the review's estimate, and it comes
mostly from the output stage's own current while it switches, so a lower drive
does not reduce it much. Neither the RTL nor the pad ring was changed by this
run.
