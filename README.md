# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r30_bp_core_final.png" width="320" alt="routed bp_core, run r30">

Both levels have been taken through every stage: `bp_core` routed in detail,
filled, written to GDS with its routed timing views, and signed off; the top
routed to a filled GDS with pad ring and seal ring on those views and signed
off. The chip is **not signed off**: setup inside `bp_core` misses by 1.085
ns (run r30), and the top's LVS and level checks wait on `bp_core`'s sign-off.
In run r30 (flow of commit bd4dc94) `bp_core`'s routing and LVS are clean in
sign-off for the first time, and its hold is met; DRC was not run at either
level.

The RTL is frozen at commit f79eb58, its last change. An RTL change after it
needs a reason from a report, a review or a failing test, written in its
commit message.

## Targets and results

Figures for both levels come from run r30 (`bp_core` after its second route
ECO round, the top on that round's views; sign-off without DRC on commit
bd4dc94's flow), except where the source column names run r24 or r25: `make
flat-timing` and `make clock-report` ran on run r30's sign-off data; the rest
of `make reports` (lanes and output window, IR drop per rail, signal layers)
has not, so those rows keep the figures of run r25's top with run r24's
`bp_core` (commit a3dee12). The output bank
figures come from `make sso` (commit e138620), and bench figures from the
sign-off runs' benches with `LANE_FIFO_DEPTH` = 4.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top met in sign-off (+0.544 ns); `bp_core` -1.085 ns at slow on 19 endpoints (its first ECO round -1.651 ns; run r24 -0.660 ns); flat -1.085 ns, inside `bp_core` (`make flat-timing`) | r30 |
| Hold | slow and fast corners | met at both levels in sign-off: top +0.066 ns at fast, `bp_core` +0.116 ns at fast; flat +0.066 ns at fast in both modes | r30 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 4.048 ns and 1.152 ns at slow, 0.647 ns spread at fast (insertion 1.971 ns at fast met) | `make clock-report`, r30 |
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
| Size | about 31,000 placed cells | 61,657 placed in `bp_core`, 14,252 at the top; planned size corrected | r30 |
| Mutants | top 26 of 30 and 14 of 20; `bp_core` 85% | top 90% and 80% of control, met; `bp_core` 86.7% and 95% of control with its own bench (`bp_core_tb`), which is its main bench and what a release counts, met | r30 |
| Coverage | 90% of lines and branches | `bp_core` 96.1% and 94.7% with `bp_core_tb`; top 98.5% and 98.1% | r30 |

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
input. In sign-off (run r30) both levels pass equivalence, RTL, structure,
crossings, exceptions, placement, grid, parasitics, corners, constraints,
bench, coverage, mutants, gate-level simulation, power and IR drop; the top
passes its timing, clock and electrical checks, and `bp_core` its routing
(0 shorts, 0 rule violations, 0 opens) and LVS.

Open:

- Setup inside `bp_core`: -1.085 ns at slow on 19 endpoints after two route
  ECO rounds (run r30; the first round left -1.651 ns, run r24 -0.660 ns).
  The worst paths run down the crossbar's read-return chain, whose links
  between rows, about 440 um apart, are driven by `sg13g2_inv_1` and
  `sg13g2_nand3_1` gates (259 and 218 fF); each ECO round mends the bits it
  finds and the nets it changes route longer than the repair estimated, and in
  the first round two of those links grew from about 450 to 1,610 um, each
  with an antenna diode that the round's antenna step added. The links need drivers sized for their length before routing, a
  flow change from placement. A third ECO round was started and stopped
  in its detailed route (59 violations after six passes), for time.
- `bp_core` electrical: slew over the limit on 21 pins and capacitance on 4
  outputs at slow; clock slew 157.6 ps at typical against 150 at one
  register; one net over the antenna ratio (run r30). The top has one net
  over the antenna ratio (run r30; none in runs r25 and r26).
- DRC: not run on run r30 at either level. `bp_core`'s DRC of runs r22 and r24
  found two Metal2 spacing violations at the south-edge pins, where run r30's
  routing is now clean. The chip's DRC has never run to its end (on run r23's
  GDS its parallel decks took 7 to 12 GB each and the machine ran out of
  memory beside the other runs).
- The chip's LVS: 22 of 23 items pass (run r30); `bp_core` is not shown clean
  while its own sign-off is not a pass, though its own LVS is.
- `core_clk` from the pad: 4.048 ns and 1.152 ns at slow against 3.5 and 0.6
  ns, 0.647 ns spread at fast (run r30, `make clock-report`). `bp_core`'s own tree alone spreads its registers by 0.67
  ns at slow (run r27 after the tree stage), the bank registers at the far
  ends of the channels being latest, so the tree inside `bp_core` has to
  change to meet the spread.
- The top's routing check counts the 97 ports, whose pins are their bond pads
  on TopMetal2, as nets above Metal5 (a `tool:` row in `signoff/pending`,
  tried again with signoff 1.6d on run r30); the project's own check of the
  routed wires (`make wire-layers`) stands in.
- The output drive is not chosen (review row S3). The window report on the
  routed chip holds with the 30 mA pads (run r25); the output bank simulation
  (`make sso`) found the window held with the 30 mA and the 16 mA pads and an
  I/O ground bounce of 1.06 V at the fast corner for either. `make
  output-drive-report` (the routed window with 16 mA pads) has not run yet.
- Of `make reports`, only flat timing and the `core_clk` report ran on run
  r30; the lane and output-window, IR-drop and signal-layer reports did not.

Every miss stands in `signoff/pending` with its figure. `runs/signoff.csv`
holds the figures of run r30's sign-off of both levels (`bp_core` after its
second route ECO round).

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
| `make bp_core-route-eco` to `make bp_core-route-eco4` | a round of timing ECO on `bp_core`'s routed database: clock buffers for the SRAMs and far registers, repair on extracted parasitics scaled to each corner as sign-off scales them, the changes carried into the routed database, guides from a global route of the whole design, detailed routing, a round of later passes, antenna repair and fill (`BP_CORE_ROUTE_ECO` = 0 to 4 rounds before the final stage, 2 by default; rounds 1 to 3 also route again the nets that the stage before left in violation, the fourth does only that) |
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
