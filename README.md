# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r25_top_final.png" width="320" alt="routed chip top">

Both levels have been taken through every stage: `bp_core` routed in detail,
filled, written to GDS with its routed timing views, and signed off; the top
routed to a filled GDS with pad ring and seal ring on those views and signed
off; and the project's own reports run on both levels' routed data. The chip is
**not signed off**: setup inside `bp_core` misses by 0.660 ns, and `bp_core`'s
LVS and the chip's DRC and LVS are not clean (see below).

The flow has since changed for `bp_core` (commits dc49c9d and 83b7805: a
buffer halfway along each lone channel pin far from its mouth, edge pins moved
off the supply straps, and the foot of the column halved at global placement),
and `bp_core` was rebuilt from synthesis on a new machine (runs r27 to r29).
That build stands in detailed routing (176 router violations after eleven
passes), so every figure below is still that of runs r24 and r25.

The RTL is frozen at commit f79eb58, its last change. An RTL change after it
needs a reason from a report, a review or a failing test, written in its
commit message.

## Targets and results

Figures for `bp_core` come from run r24 (its fourth route ECO, sign-off and
DRC on commit 68627df), for the top from run r25 (build on commit d53fb9b, sign-off on a3dee12 without DRC, bench, coverage and mutants) and run r23 (those three, on 9b55d44), flat figures
from `make reports` on run r25's top with run r24's `bp_core` (commit a3dee12),
the output bank from `make sso` (commit e138620), and bench figures from the
sign-off runs' benches with `LANE_FIFO_DEPTH` = 4.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top met in sign-off (+0.566 ns); `bp_core` -0.660 ns at slow on 169 endpoints (run r20: -0.461 ns, r22: -0.663 ns); flat -0.660 ns | r25, r24 |
| Hold | slow and fast corners | top met in sign-off (+0.110 ns at fast); `bp_core` -0.019 ns at fast on 12 SRAM data inputs of bank 5 (met in run r22); flat -0.006 ns at fast in func, inside `bp_core` (paths across its boundary hold at least 0.261 ns), met in shift | r25, r24 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 4.076 ns and 1.116 ns at slow, 0.678 ns spread at fast (insertion 2.030 ns at fast met) | `make clock-report`, r25 + r24 |
| Port register skew (sign-off `clocks`) | at most 0.5 ns | met at both levels in sign-off | r25, r24 |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | met: 1.141 ns widest (lane 2), insertion 1.649 to 1.950 ns at slow | `make lane-output-report`, r25 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | met at both corners: every pin settles at least 4.066 ns before and holds 3.882 ns after `out_clk` at slow. With the whole south bank switching through 2 nH bond wires the outputs move by at most 0.13 ns (estimate) | `make lane-output-report`, r25; `make sso` |
| Release latency | at most 10 cycles | 9 | chip bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | chip bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | chip bench `workload` |
| Starting utilization | 53% | 51.8% (the core is heightened to keep 100 um between `bp_core` and the keep-out) | `make ir-report` floorplan check, r25 |
| Core aspect | 1.0 to 1.2 | 1.028 | `make ir-report` floorplan check, r25 |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5 at either level (`make wire-layers`) | r25, r24 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | met: VDD 1.186% (0.409% + 0.776%), VSS 0.772% (0.097% + 0.675%) | `make ir-report`, r25 + r24 |
| Size | about 31,000 placed cells | 60,680 placed in `bp_core`, 14,254 at the top; planned size corrected | r24, r25 |
| Mutants | top 26 of 30 and 14 of 20; `bp_core` 85% | top 27 of 30 (90%) and 16 of 20 (80%), met; `bp_core` 26 of 30 and 19 of 20 with its own bench (`bp_core_tb`), which is its main bench and what a release counts, met | r23, r24 |
| Coverage | 90% of lines and branches | `bp_core` 96.1% and 94.7% with `bp_core_tb`; top passes | r24, r23 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the
Rumur models, the full RTL of both levels (frozen), the self-checking chip
bench (12 runs) and `bp_core`'s own bench (`tb/bp_core_tb.sv`, 8 runs, now its
main bench in sign-off), the constraint sets of both modes at both levels,
which pass the timer's own checks (`make constraints-check`) on the sign-off
netlists, both levels' flows from synthesis to a filled GDS (the top with pad
ring and seal ring), the scan shift simulation through all four chains (`make
scan-sim`), the four-state reset simulation in Icarus (`make fourstate`), the
lane and output-window report on the routed top (met at both corners), the
static IR drop summed per rail (met), and the project's reports of flat timing,
`core_clk` tree, IR drop and routed signal layers, each seen to refuse a faulty
input. In sign-off both levels pass equivalence, RTL, structure, crossings,
exceptions, placement, grid, parasitics, corners, constraints, clocks, bench,
coverage, mutants, gate-level simulation, power and IR drop; the top passes
its timing and electrical checks and `bp_core` its routing rules (runs r24 and
r25).

Open:

- Setup inside `bp_core`: -0.660 ns at slow on 169 endpoints (run r24). The
  worst paths end on a bank data register beside its SRAM, fed by a crossbar
  gate at the centre of the column across about 1,170 um (430 fF of routed
  wire on a `sg13g2_nand2_2`), and route ECO rounds did not converge on them.
  Buffering every wire over 600 um at placement overflowed global routing
  (7,033 tracks, run r27), so the flow now buffers each lone channel pin far
  from its mouth halfway along the channel (commit dc49c9d). At global route
  that took the worst slack from -2.19 to -0.74 ns with the scan controls
  free, and in functional mode the worst path (-0.861 ns) is now in the slot
  manager; run r29 (-0.627 ns at global route) is in detailed routing, not
  yet signed off.
  Hold misses by 0.019 ns at fast on 12 data inputs of bank 5's SRAM (run
  r24); slew is over the limit on 20 pins and capacitance on 5 outputs at slow.
- `bp_core`'s routing: the router reports no violation after the fourth ECO
  round, which routed again the 15 nets that the third left in violation
  (among them `net5579`, across bank 7's SRAM on Metal4 since run r17).
  Sign-off finds one short, VSS to `pair_data[23]` at its pin on the south
  edge, which is also its one LVS short; its DRC (runs r22 and r24) finds two Metal2
  spacing violations at the pair-data pins there. Two nets are over the antenna ratio.
  The pins under the supply straps move off them before global routing since
  commit dc49c9d (25 pins in run r28), not yet signed off. The committed
  routing stage has not run through from `route_start.odb` in one piece; the
  databases signed off came from its steps run in turn, as their records say.
  Run r28's detailed routing stalled at 13,187 violations after its seven
  first passes (run r16: 1,582), most of them at the foot of the column beside
  bank 0's mouth, where the channel opens at the die's edge. With that corner
  halved at global placement (run r29) global routing overflows by 29 tracks
  against 196, and its functional setup is -0.627 ns. Its first seven router
  passes left 956 violations (run r16: 1,582) and the first later round 176;
  the rest of the rounds, the route ECO, final stage and sign-off of that
  build have not run.
- `core_clk` from the pad: 4.076 ns and 1.116 ns at slow against 3.5 and 0.6
  ns, 0.678 ns spread at fast (runs r25 and r24). The latest sinks are
  `bp_core`'s SRAM clock pins behind their clock buffers. `bp_core`'s own tree
  alone spreads its registers by 0.67 ns at slow (run r27 after the tree stage),
  the bank registers at the far ends of the channels being latest, so the tree
  inside `bp_core` has to change to meet the spread.
- The chip's DRC: started on run r23's GDS, its parallel decks took 7 to 12 GB
  each and the machine ran out of memory beside the other runs, so it was
  stopped; the count is not known. The chip's LVS: `bp_core` is not shown clean (its one short). The 20 faults
  where top cells abutted `bp_core` (runs r23 and r25) are gone since every row
  is cut 2 um clear of it (run r26, commit b43b3c7: LVS, slack and placement
  only; setup +0.566 ns and hold +0.110 ns above are run r25's, r26 gives
  +0.556 and +0.104 ns).
- The top's routing check counts the 97 ports, whose pins are their bond pads
  on TopMetal2, as nets above Metal5 (a `tool:` row in `signoff/pending`,
  tried again with signoff 1.6d on run r23); the project's own check of the
  routed wires (`make wire-layers`) stands in.
- The output drive is not chosen (review row S3). The window report on the
  routed chip holds with the 30 mA pads; the output bank simulation (`make
  sso`) found the window held with the 30 mA and the 16 mA pads and an I/O
  ground bounce of 1.06 V at the fast corner for either.

Every miss stands in `signoff/pending` with its figure. `runs/signoff.csv`
holds the figures of `bp_core`'s run r24 and the top's run r25 (its bench
figures from run r23).

## Required tools

- `signoff`, the installed sign-off command, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with pytest, for the reference model's tests.
- `rumur` and a C compiler, for `make model`.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
reference model's tests, the chip bench with its mutants and `bp_core`'s bench with its coverage and mutants through `signoff`, the
flow of both levels through placement with the floorplan and scan checks and
`signoff run --early`, the four-state simulation, and each of the project's
own checks on a faulty input that it must refuse. It ends with one line
counting the steps that passed and failed, in about 15 minutes on 15 cores.

| Command | What it does |
| --- | --- |
| `make bp_core-place`, `make berthoudpass-place` | flow of one level through placement |
| `make bp_core-grt` | `bp_core` through its clock tree, global route and antenna repair (`make bp_core-grt-report`: its slack and size) |
| `make bp_core-route-start`, `make bp_core-route` | `bp_core`'s first seven detailed-route passes, then the router's later passes in rounds of four, each a session of its own (`route_round.tcl`), antenna repair and fill cells |
| `make bp_core-route-eco` to `make bp_core-route-eco4` | a round of timing ECO on `bp_core`'s routed database: clock buffers for the SRAMs and far registers, repair on extracted parasitics scaled to each corner as sign-off scales them, the changes carried into the routed database, guides from a global route of the whole design, detailed routing, a round of later passes, antenna repair and fill (`BP_CORE_ROUTE_ECO` = 0 to 4 rounds before the final stage, 1 by default; rounds 1 to 3 also route again the nets that the stage before left in violation, the fourth does only that) |
| `make berthoudpass-gds` | the top to a filled GDS with seal ring (`BP_CORE_DIR` names `bp_core`'s views) |
| `make signoff` | both levels to GDS, both sign-off runs, and the project's own simulations and reports |
| `make reports` | constraint check, lanes and output window, flat timing, `core_clk` tree, IR drop, routed signal layers |
| `make fourstate`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make sso` | south output bank switching in ngspice with bond wires, at slow and fast, for each output drive |
| `make bench` | chip bench and mutants, then `bp_core`'s bench, coverage and mutants, through `signoff` |
| `make model` | Rumur models of the slot pool (outside CI) |
| `make help` | every target |

Build products go to `build/`. Make it a link to a folder outside the checkout
if you want runs to survive a fresh clone.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and derived sizes.
- `doc/interface.rst`: pins, row format, registers and resets.
- `doc/integration.rst`: the ports of `bp_core`.
- `doc/slot_manager.rst`: the slot manager and what its models decided.
- `doc/design_review.rst`: the review table.
- `runs/index.rst`: the table of runs and their records.
