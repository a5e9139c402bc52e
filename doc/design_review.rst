Design review
=============

The architecture of BerthoudPass-HLA was reviewed against the requirements
before design work started, by working concrete cases through it. Each row
below gives a fault that such a case showed, how the design was changed, the
test or run that covers the fix, and where that coverage stands. Rows R1 to R14
come from the review of the architecture, rows S1 to S3 from a second review of
the revised design, row S4 from the first synthesis, which set the unit
estimates of the plan against the synthesized units, and row S5 from the first
global route of ``bp_core``. Every fix is part of
*BerthoudPass-HLA specification* and *BerthoudPass-HLA interface*. The points
still open (the list structure in S4, and S5) are listed in *BerthoudPass-HLA
specification* (section Open decisions).

Bench runs are named as in *BerthoudPass-HLA specification* (section
Verification), and all 12 of them pass at ``LANE_FIFO_DEPTH`` 4. The reference
model tests and both Rumur models pass. A report marked "not yet run" is part
of the plan but has not been produced yet.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 22 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With a synchronizer on the SPI frame logic, the first two ``spi_sclk``
       edges of the first frame after every reset are lost, so a 32-bit access
       arrives as 30 bits.
     - serious
     - The frame logic has no synchronizer. It is held in reset while
       ``spi_cs_n`` is high or ``rst_n`` is low and released by ``spi_cs_n``
       falling or by the end of the core reset, whichever comes later. Recovery and removal are timed against ``spi_sclk``.
     - Bench runs ``spi`` and ``resets`` (first frame after ``rst_n``, access
       in the first core cycle after each reset ends)
     - Fixed, runs pass
   * - R2
     - Shifting 0101 through a chain toggles the reset synchronizers, the lane
       reset bits, the ``spi_cs_n`` gating and registered ``rst_n``,
       ``test_mode`` and ``scan_en`` ports of ``bp_core``, and the chain
       clears itself.
     - serious
     - With ``test_mode`` high every asynchronous reset comes from the
       ``rst_n`` pad, and the lane reset bits and ``spi_cs_n`` are masked.
       ``rst_n``, ``test_mode`` and ``scan_en`` enter ``bp_core``
       unregistered. Mode ``shift`` holds ``rst_n`` inactive by case analysis.
     - Scan shift simulation with a 1 through every synchronizer and lane
       reset bit (not yet run). Placed timing report in mode ``shift``
       (+15.6 ns setup at the slow corner)
     - Fixed, simulation not yet run
   * - R3
     - A lost end code lets a row run on to about 520 words and overwrite the
       slots above it in the same SRAM (slot 3 into 13 and 23), or wrap to the
       bottom of the SRAM for slots 30 to 39. A row five pixels short with a
       good CRC commits and releases a stale word 255.
     - serious
     - The lane accepts exactly 1,280 pixels and fails any other count. A start
       code inside an open row closes that row as bad. The write port never
       addresses past word 255 and drops a row whose last word is not word 255.
     - Bench run ``row_errors`` (short row, long row, lost end code, start code
       inside a row), with the scoreboard checking that neighbouring slots are
       untouched. Reference model tests
     - Fixed, runs pass
   * - R4
     - Clocking the SRAMs 0.4 ns early leaves 0.2 ns of the 0.6 ns ``core_clk``
       skew limit for every other flip-flop at both levels and both corners.
     - serious
     - No early SRAM clock. The read path keeps about 1.8 ns at the slow
       corner without it. About 1,500 delay cells, two on each of the 770
       switching SRAM inputs, cover the hold.
     - Flat ``core_clk`` insertion and skew report at slow and fast (not yet
       run). Hold at the SRAM inputs at the slow corner (not yet run)
     - Fixed, reports not yet run
   * - R5
     - A die of 3.14 mm left out the 70 um bond pads outside the pad cells. It
       gives 31 pad slots a side where 33 are needed, and 59.5% utilization.
     - serious
     - The margin counts 180 um pads, the 70 um bond pad, a 70 um seal-ring
       margin and a 35 um gap. The flow sizes the core from the placed
       ``bp_core``, which gives a die of 3399 um x 3402 um with 34 slots a
       side.
     - Floorplan check of the top's placed database (34 slots a side, 53.0%
       at the start)
     - Fixed, check passes
   * - R6
     - With ``bp_core`` 2.08 mm tall, only 7.7 um remain below the keep-out.
       The ``core_clk`` trunk to lanes 2 and 3 then detours about 7 mm and
       reaches about 3.7 ns of insertion against 3.5 ns.
     - serious
     - SRAM channels of 60 um, so ``bp_core`` is 2044.98 um tall with its north
       band and ends at least 100 um below the keep-out. The nets that cross
       that channel are counted.
     - Floorplan check (``bp_core`` 163.22 um below the keep-out). Congestion
       map of the channel after placement (not yet run). Flat ``core_clk``
       insertion to lanes 2 and 3 (not yet run)
     - Fixed, clearance checked, insertion not yet run
   * - R7
     - When short row ``r-1`` and long row ``r+6`` are both lost, pairing runs
       one row behind, and six good tuples are lost for two bad rows.
     - minor
     - A committing row first frees older rows at the head of the partner list
       as orphans, then pairs on an equal row number. Ages are compared as
       in S1.
     - Bench run ``pairing`` (two losses close together, scoreboard counts
       every later tuple). Rumur models. Reference model tests
     - Fixed, runs pass
   * - R8
     - ``spi_cs_n`` may rise 40 ns after the last edge and reset the frame
       logic before the core has taken a write.
     - minor
     - The last bit copies command, address and data into a holding register
       that ``spi_cs_n`` does not reset, and a toggle flag passes the access to
       the core.
     - Bench run ``spi`` (write with ``spi_cs_n`` rising at the earliest
       allowed time)
     - Fixed, run passes
   * - R9
     - At FIFO depths other than 4 and 8, a binary-reflected Gray pointer
       changes several bits at the wrap.
     - minor
     - Only even depths from 4 to 12, each with a cyclic Gray code that
       changes one bit at the wrap.
     - RTL assertion on one-bit pointer changes, active in every bench run at
       ``LANE_FIFO_DEPTH`` 4
     - Fixed, runs pass
   * - R10
     - The output window is met at 50% thresholds while a 10 pF pin takes
       about 2.5 ns to ramp.
     - minor
     - The interface states the 50% threshold, and the window report lists the
       10 to 90% transition of each pin.
     - Output window report at slow and fast (not yet run)
     - Fixed, report not yet run
   * - R11
     - The unit estimates added up to 24,100 cells, so even 12 FIFO entries
       could not reach 31,000 at the planned repair ratio.
     - minor
     - Estimates re-derived for each level with clock trees, repair and SRAM
       hold cells (12,500 and 18,500). If the count is still off at the nearest
       depth, the planned size is corrected and no logic is added.
     - Cell counts after synthesis and after placement of both levels, which
       exceeded the re-derived estimates (row S4)
     - Superseded by S4
   * - R12
     - ``tuple_cycles`` taken as a mean spacing fails a correct design, because
       synchronized cameras leave gaps between bursts of four tuples.
     - minor
     - ``tuple_cycles`` is measured only between tuples queued back to back,
       and ``idle_cycles`` counts output cycles without a pair while a tuple is
       queued.
     - Bench run ``workload`` (``tuple_cycles`` 1280, ``idle_cycles`` 0)
     - Fixed, run passes
   * - R13
     - Cycle 0 of the release latency was ambiguous by up to three cycles, and
       a tuple with both slots in one SRAM used all 10 cycles.
     - minor
     - Cycle 0 is the edge that writes the last word, and the commit is
       registered by then. The prefetch buffer is bypassed when empty. The
       read return register was removed to give the slot manager's second
       pairing stage its cycle, so the latency is 8 cycles, and 9 with both
       slots in one SRAM.
     - Bench run ``latency`` with both slots in one SRAM
       (``release_latency`` 9). ``LATENCY_MAX`` checked against the
       measurement at the pins
     - Fixed, run passes
   * - R14
     - A short row always paired or was freed at once, so the short-row lists
       and half of the pairing logic were never used.
     - minor
     - Either exposure may come first, and both halves of the pairing logic
       act.
     - Bench run ``short_first``. Rumur models with both orders. Reference
       model tests
     - Fixed, runs pass
   * - S1
     - Two bad rows at the end of a frame lock a camera out until reset. Row
       ages compared modulo 2,048 do not follow a shorter frame across its
       wrap, and the camera's waiting rows can fill its quota of 10 before the
       seven-row orphan limit frees any of them, after which every new row is
       refused.
     - serious
     - Row ages follow ``FRAME_ROWS`` (interface specification, section
       Pairing). When the waiting rows of a camera fill its quota, all of them
       are freed as orphans.
     - Bench run ``frame_wrap``. Reference model tests
     - Fixed, runs pass
   * - S2
     - A lane reset leaves the camera's old rows waiting, and they pair with
       rows of a later frame that carry the same row numbers.
     - serious
     - A lane reset frees every waiting row of its camera before the lane's
       first new row can commit.
     - Bench run ``lane_reset_stale``. Reference model tests. Rumur models
     - Fixed, runs pass
   * - S3
     - Up to 28 outputs of 30 mA switch into 10 pF on one edge, with two IOVSS
       pads on the south side. The I/O ground may bounce by about 0.7 V
       (estimate, with 2 nH for each bond wire).
     - serious
     - The output bank was simulated in ngspice with 2 nH bond wires. With the
       30 mA pads the window holds at both corners (push-out at most 0.13 ns),
       so no IOVDD and IOVSS pair is added. The I/O ground bounces 0.23 V at
       slow and 1.06 V at fast, mostly from the output stage's own current
       while it switches, so a lower drive does not reduce it. The 16 mA pad
       also meets the window, with 0.24 ns of settle margin at slow against
       0.42 ns, and quiet outputs glitch less (0.39 V against 0.57 V). The
       rule is to take the lowest drive that meets the window on the routed
       chip with a full swing. Timed with 16 mA pads, the routed chip of run
       r30 settles every output at least 4.034 ns before ``out_clk`` and
       holds it 3.863 ns after at slow (4.443 and 4.268 ns at fast); the
       4 mA pads miss their swing in the simulation. Every output pad is
       now ``sg13g2_IOPadOut16mA``, and the chip built with them (run r31)
       settles every output at least 4.004 ns before ``out_clk`` and holds it
       3.872 ns after at slow.
     - ``make sso`` (run record *Output bank switching with package
       inductance*). ``make output-drive-report`` on the routed chip of run
       r30 (run record *r31 bp_core's third route ECO round, 16 mA output pads,
       and metal fill over bp_core*)
     - Fixed, 16 mA pads
   * - S4
     - The first synthesis set the plan's unit estimates against the
       synthesized units. ``bp_core`` took 43,574 cells against 14,600. The
       slot manager, with eight stream buffers of eight entries and 32 age
       comparators, took about 16,500 cells against 5,000, the write ports
       about 870 each against 400 and the release engine 2,612 against 1,500.
       Even at the smallest FIFO depth both levels place about 65,000 cells
       against the planned 31,000.
     - serious
     - ``LANE_FIFO_DEPTH`` is set to 4, the allowed depth nearest 31,000
       placed cells. The planned size is corrected to about 65,000 placed
       cells, with no logic added or removed to reach a size, and the core is
       sized from the placed ``bp_core``. The slot manager's stream buffers
       are the main cause, and a list structure with fewer cells is open.
     - Cell counts after synthesis and after placement of both levels
       (``bp_core`` 43,880 and 52,815). Floorplan check (53.0% at the start).
       All 12 bench runs at ``LANE_FIFO_DEPTH`` 4
     - Size corrected, list structure open
   * - S5
     - Global routing of the placed ``bp_core`` in its planned outline, with
       a 415 um center column, left 117,546 tracks of overflow. Over an SRAM
       Metal1 to Metal3 are blocked and its supply pins cover most of Metal4,
       so nets with cells in two channels of one strip cross the SRAM on no
       capacity, and the crossbar's read words run up and down the column.
     - serious
     - The center column was widened by 99.84 um to 515.20 um, which the
       top's east strip still allows (overflow 73,279 tracks). Each bank's
       registers are now fixed in their channel during placement (32,282),
       cells are kept off the SRAMs and every net that leaves a channel is
       buffered at its mouth (31,229). The read return is chained row by
       row (5,978). About 145 wires of each bank leave its channel at the
       mouth, more than a 60 um channel holds, so each channel is 80 um tall,
       each lane's pins are split over three openings and the north band has
       rows only in the column (54, and 38 in run r16). Detailed routing
       converges slowly in the crossbar at the column's center; after four
       route ECO rounds the router reports no violation (run r24), and
       sign-off finds one short at a pair-data pin on the south edge.
     - Global route and congestion map of ``bp_core`` (runs r02, r03, r05,
       r10, r12, r14 and r16). Detailed route (runs r16 to r24), sign-off's
       routing check (run r24)
     - Fixed at global route; detailed route open on one pin short
