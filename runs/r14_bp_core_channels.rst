r14 bp_core with 80 um channels
================================

Run r12 left 5,978 tracks of global-route overflow at the mouths of the SRAM
channels. A count of the global-route guides that cross the column's edge in
each channel found 200 to 230 nets on Metal3 and Metal5, against about 220
tracks that the two layers give a 60 um channel after derating. About 145 of
them are the bank's own wires (write data, read data, address and controls),
which every channel carries, and the rest are lane and mouth-buffer nets. Lane
pins alone therefore could not explain the overflow. Each trial below was judged
at global route, from ``make bp_core-grt`` on eight threads (seven for the two
trials that ran beside another).

Changes kept
------------

- Each channel below an SRAM is 80 um tall instead of 60 um, so the partition
  is 2084.16 um x 2144.98 um. The top sizes its core from the placed partition
  and keeps 100 um between it and the keep-out, and so grows to a die of
  3365 um x 3440 um.
- Each lane's 68 pins are split over three of its side's six openings (five
  channel mouths and the north band), a third in each.
- The rows of the north band stop at the column's edges. Cells above an SRAM
  strip reach the column only over the SRAMs, on Metal5.
- Global routing derates Metal2 by 0.25 instead of 0.4.
- The partition's global-route stage repairs slew, load, setup and hold on
  global-route parasitics, moves cells off the SRAMs, splits new channel nets,
  legalizes and routes again from the start, since the incremental pass stops on
  any overflow. Setup is repaired with ``scan_en`` and ``test_mode`` held low,
  as sign-off's functional mode holds them. The flow's constraints leave both
  free for hold repair, and the worst setup path otherwise ran from ``scan_en``
  through the mouth buffers of four channels (-1.895 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Kept
   * - r12, for reference
     - 5,978
     - 
   * - Metal3 derated 0.15 and Metal4 and Metal5 0.05, the column derated as before by region
     - 8,430
     - no
   * - Lane pins on the north edge over the column
     - 59,990
     - no
   * - Lane pins on the north edge, north band rows kept to the column
     - stopped at the clock tree (DPL-0036, two lane cells without a row)
     - no
   * - Lane pins spread over three openings each, north band rows kept to the column
     - 9,206
     - yes
   * - 80 um channels as well
     - 3,507
     - yes
   * - Metal2 derated 0.25, repair at global route and a second global route
     - 53 at the first route, 54 at the second
     - yes

The region adjustment printed Metal3 and Metal5 resources of 30 million tracks,
so FastRoute's region adjustments are not used. With the lane pins over the
column the write ports and the configuration registers filled the north band
over both strips, and their nets crossed the top SRAMs. With their rows cut,
the top of the column could not hold them. Spreading the lane pins cleared the
middle channels' mouths (W ch3 from 176 to 54 tracks of overflow), but the
wires of each bank still climbed over the SRAM edge beside the mouth, which the
80 um channels ended. The remaining overflow at 80 um was upright, in the
column at the height of the middle SRAM row, and the lower Metal2 derating took
it.

The final global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          321254        178692           55.62%             0 /  2 / 23
    Metal3          387576        236872           61.12%             1 /  0 / 14
    Metal4          359554        152240           42.34%             0 /  1 /  8
    Metal5          477452        138343           28.98%             2 /  0 /  9
    Total          1545836        706147           45.68%             3 /  3 / 54

From ``make bp_core-grt-report`` (both corners loaded): with the scan controls
held low, setup -0.410 ns (TNS -13.437 ns) on bank write data
(``u_xbar/g_bank[6].bank_din[61]``) and hold -0.431 ns on bank 0's SRAM
inputs. The repair at the first route had left +0.014 ns and +0.051 ns, so the
second route moved the wires enough to undo part of it. 58,091 standard cells,
904,333 um2.

.. image:: img/r14_bp_core_grt.png
   :width: 60%

.. image:: img/r14_bp_core_congestion.png
   :width: 60%

Detailed routing
----------------

``make bp_core-route`` (20 iterations at most, then up to two rounds of
antenna repair) ran from this global route on eight threads. The violation
count after each iteration::

    56669 38201 35982 5019 1564 881 665 399 358 324 163 113 87 55 46 40 33 33 24 19 18

The first iterations took 12 to 17 minutes each and the later ones 2 to 10.
After the fifth, the DRC report put almost all of the 881 violations (Metal2
shorts and spacing) at x 900 to 1,100 um and y 900 to 1,200 um, the crossbar's
cells in the middle of the column, where the 80 um run's global route had
also overflowed upright. The 20 iterations ended with 18 violations. The
antenna check then found 455 violations and the repair inserted 715 diodes,
and the router's next pass started from 25,864 violations, since the diodes
moved cells across the whole partition. That pass had not ended when this
record was written, so extraction, the timing ECO and the final stage have
not run on it.

Not run: the 80 um channels with the lane pins where run r12 put them, so the
share of the spread pins in the result is not known.
