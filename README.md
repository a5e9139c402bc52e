# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r31_bp_core_final.png" width="320" alt="routed bp_core, run r31">

Both levels have been taken through every stage: `bp_core` routed in detail,
filled, written to GDS with its routed timing views, and signed off; the top
routed to a filled GDS with pad ring and seal ring on those views and signed
off. The chip is **not signed off**: setup inside `bp_core` misses by 0.502
ns (run r31), a few of its pins miss their slew and capacitance limits, and
the top's LVS and level checks wait on `bp_core`'s sign-off. In run r31
`bp_core`'s DRC, routing, LVS, antennas and clocks are clean in sign-off, its
hold is met, and the top passes every check of its own but the `tool:` row of
routing and its DRC, which has not run whole (see the open items).

The RTL is frozen at commit f79eb58. After it, one change was made, with its
reason: every output pad became `sg13g2_IOPadOut16mA` (commit cc9d458, review
row S3, from the output-drive report of run r30).

## Targets and results

Figures for both levels come from run r31 (`bp_core` after its third route
ECO round on commit e9c75d1's flow, rounds 1 and 2 being run r30's; the top
with 16 mA output pads on that round's views, on commit 53cfbdb's flow;
sign-off without DRC, and each level's DRC run on its own with `--only drc`), and the project's reports (`make flat-timing
clock-report lane-output-report output-drive-report ir-report wire-layers`)
ran on run r31's sign-off data. The output bank figures come from `make sso`
(commit e138620), and bench figures from the sign-off runs' benches with
`LANE_FIFO_DEPTH` = 4.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top met in sign-off (+0.504 ns); `bp_core` -0.502 ns at slow on 14 endpoints (run r30 -1.085 ns); flat -0.502 ns, inside `bp_core` (`make flat-timing`) | r31 |
| Hold | slow and fast corners | met at both levels in sign-off: top +0.073 ns at fast, `bp_core` +0.114 ns at fast; flat +0.073 ns at fast in both modes | r31 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 4.045 ns and 1.150 ns at slow, 0.648 ns spread at fast (insertion 1.972 ns at fast met) | `make clock-report`, r31 |
| Port register skew (sign-off `clocks`) | at most 0.5 ns | met at both levels in sign-off | r31 |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | met: 1.097 ns widest (lane 2), insertion 1.646 to 1.882 ns at slow | `make lane-output-report`, r31 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | met at both corners with the 16 mA pads: every pin settles at least 4.004 ns before and holds 3.872 ns after `out_clk` at slow, transitions up to 2.81 ns. With the whole south bank switching through 2 nH bond wires the outputs move by at most 0.13 ns (estimate) | `make lane-output-report`, r31; `make sso` |
| Release latency | at most 10 cycles | 9 | chip bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | chip bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | chip bench `workload` |
| Starting utilization | 53% | 51.8% (the core is heightened to keep 100 um between `bp_core` and the keep-out) | `make ir-report` floorplan check, r31 |
| Core aspect | 1.0 to 1.2 | 1.028 | `make ir-report` floorplan check, r31 |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5 at either level (`make wire-layers`) | r31 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | met: VDD 0.870% (0.099% + 0.772%), VSS 0.787% (0.116% + 0.671%) | `make ir-report`, r31 |
| Size | about 31,000 placed cells | 61,721 placed in `bp_core`, 14,254 at the top; planned size corrected | r31 |
| Mutants | top 26 of 30 and 14 of 20; `bp_core` 85% | top 90% and 80% of control, met; `bp_core` 86.7% and 95% of control with its own bench (`bp_core_tb`), which is its main bench and what a release counts, met | r31 |
| Coverage | 90% of lines and branches | `bp_core` 96.1% and 94.7% with `bp_core_tb`; top 98.5% and 98.1% | r31 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the
Rumur models, the full RTL of both levels (frozen), the self-checking chip
bench (12 runs) and `bp_core`'s own bench (`tb/bp_core_tb.sv`, 8 runs, its
main bench in sign-off), the constraint sets of both modes at both levels,
which pass the timer's own checks (`make constraints-check`) on the sign-off
netlists, both levels' flows from synthesis to a filled GDS (the top with pad
ring, seal ring and metal fill over `bp_core`), the scan shift simulation
through all four chains (`make scan-sim`), the four-state reset simulation in
Icarus (`make fourstate`), the lane and output-window report on the routed
top (met at both corners), the static IR drop summed per rail (met), the
output drive (review row S3: 16 mA pads, the lowest drive that meets the
window with a full swing), and the project's reports of flat timing,
`core_clk` tree, IR drop, routed signal layers and antennas across the
partition's edge, each seen to refuse a faulty input (the last of them fails
on run r31, see below). In sign-off (run r31)
both levels pass equivalence, RTL, structure, crossings, exceptions,
placement, grid, parasitics, corners, constraints, bench, coverage, mutants,
gate-level simulation, power and IR drop; the top passes its timing, clock,
electrical and antenna checks, and `bp_core` its routing (0 shorts, 0 rule
violations, 0 opens), LVS, antenna and clock checks.

Open:

- Setup inside `bp_core`: -0.502 ns at slow on 14 endpoints after three route
  ECO rounds (run r31; run r30's second round -1.085 ns). The worst paths run
  down the crossbar's read-return chain, whose links between rows, about 440
  um apart, are driven by `sg13g2_nand3_1` and `sg13g2_inv_1` gates; each ECO
  round mends the links it finds and the next ones surface. The links need
  drivers sized for their length before routing, a flow change from
  placement. Estimating the ECO's changed nets at twice their length was tried
  in run r31 and made the repair worse (record r31).
- `bp_core` electrical: slew over the limit on 9 pins and capacitance on 3
  outputs at slow, one of them an SRAM data output (73.98 fF against its
  pin's 64) (run r31).
- DRC: `bp_core`'s own DRC passes (run r31; the SRAMs are the kit's black
  boxes). The chip's has still not run whole: its extra rules need about 30
  GB and were stopped (run r31) or killed for memory (run r30). Its density
  deck finds the global Activ, Metal1 and Metal2 densities under 35% (33.5%,
  32.0%, 31.2%) and ten 800 um windows under 25% (Metal1 along the north,
  Metal2 along the east strip, Activ at the keep-out's corner); the metal
  fill over `bp_core` (run r31) cleared the 27 windows of Metal3 to Metal5
  that run r30's GDS had, and Metal1's went from 9 to 6, Metal2's from 8 to 3.
  Its front end and wells find no marker; its back end marks only the ten
  SRAMs' Metal1 pins as off the 5 nm grid (1,024 in each, the kit's layout)
  and the bond pads' recommended exit length, which sign-off does not count.
- Antennas across `bp_core`'s edge (`make antenna-strict`, run r31): the
  stricter antenna deck marks two places, each two gates over the ratio from
  Metal4 up: inside bank 4's SRAM, and in the 3.8 um gap between the top's
  last row and `bp_core`'s south edge, where the top holds no cell. Neither
  was traced.
- The chip's LVS: 22 of 23 items pass (run r31); `bp_core` is not shown clean
  while its own sign-off is not a pass, though its own LVS is.
- `core_clk` from the pad: 4.045 ns and 1.150 ns at slow against 3.5 and 0.6
  ns, 0.648 ns spread at fast (run r31, `make clock-report`). `bp_core`'s own
  tree alone spreads its registers by 0.67 ns at slow (run r27 after the tree
  stage), the bank registers at the far ends of the channels being latest, so
  the tree inside `bp_core` has to change to meet the spread.
- The top's routing check counts the 97 ports, whose pins are their bond pads
  on TopMetal2, as nets above Metal5 (a `tool:` row in `signoff/pending`,
  tried again with signoff 1.6d on run r31); the project's own check of the
  routed wires (`make wire-layers`) stands in.
- The output-window report judges 50% crossings only: timed with 4 mA pads
  it passes with transitions of 10.6 ns, longer than the period. The swing is
  judged by the output bank simulation (`make sso`), not by the report.

Every miss stands in `signoff/pending` with its figure. `runs/signoff.csv`
holds the figures of run r31's sign-off of both levels.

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
| `make bp_core-route-eco` to `make bp_core-route-eco4` | a round of timing ECO on `bp_core`'s routed database: clock buffers for the SRAMs and far registers, repair on extracted parasitics scaled to each corner as sign-off scales them, the changes carried into the routed database, guides from a global route of the whole design, detailed routing, a round of later passes, antenna repair and fill (`BP_CORE_ROUTE_ECO` = 0 to 4 rounds before the final stage, 3 by default; rounds 1 to 3 also route again the nets that the stage before left in violation, the fourth does only that) |
| `make berthoudpass-gds` | the top to a filled GDS with seal ring (`BP_CORE_DIR` names `bp_core`'s views) |
| `make signoff` | both levels to GDS, both sign-off runs, and the project's own simulations and reports |
| `make reports` | constraint check, lanes and output window, flat timing, `core_clk` tree, IR drop, routed signal layers, antennas across `bp_core`'s edge (`make antenna-strict`: the chip's GDS against the kit's antenna deck with a diode counted only at the layers that join it) |
| `make output-drive-report` | the output window with the output pads timed as another drive (`OUTPUT_PAD_TRIAL`, the former 30 mA pads by default) |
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
