# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r34_bp_core_final.png" width="320" alt="routed bp_core, run r34">

Both levels have been taken through every stage: `bp_core` routed in detail,
written to GDS with its routed timing views, and signed off on its layout
without fill; the top routed to
a filled GDS with pad ring and seal ring on those views and signed off. The
chip is **not signed off**, and neither is `bp_core` as the chip is made:
run r34's sign-off of `bp_core` (SIGNOFF PASS, every check with DRC) judged
its layout without metal fill, while the chip's GDS of that run drew the
kit's metal fill over it, and no timing of `bp_core` read that fill. The flow
now gives `bp_core` its own metal fill and times both levels' reports with
their fill (commit 6006cb2 and later, run r36); no run of that flow has yet
reached sign-off. On run r36's routing stage, finished with its fill as a
trial before any route ECO round, the fill took `bp_core`'s worst setup
slack at slow from -2.001 to -2.068 ns and hold from -0.827 to -0.885 ns, so
run r34's margin of +0.028 ns cannot be taken as held with fill. The top
(run r34) passes every check but the `tool:` row of routing, its level check
included, and its DRC passes on the GDS with the chip's fill of that run.
Flat timing across the levels passes without fill; the `core_clk` tree misses
its insertion and skew (see the open items).

The RTL is frozen at commit f79eb58. After it, one change was made, with its
reason: every output pad became `sg13g2_IOPadOut16mA` (commit cc9d458, review
row S3, from the output-drive report of run r30).

## Targets and results

Figures come from run r34 (flow of commit f1771ab), except where a row
names run r35 or r36. Every timing figure of runs r34 and r35 was taken
without metal fill in the parasitics (see the open items). Run r35 is the
flow of commits 63a8551 and 56131fc with `BP_CORE_CLOCK_TREE=trunk
BP_CORE_ROUTE_ECO=6`; run r36 is the flow of commits 6006cb2 to 0a5c638, not
yet past its route ECO rounds. Run r34: `bp_core` after its
fifth route ECO round, rounds 1 to 3 being run r31's and round 4 run r32's,
with its full sign-off, DRC included; the top built again on its views and
signed off without DRC, then its DRC alone on its GDS with the fill of
commit b4b142d; and the project's reports (`make flat-timing
clock-report lane-output-report output-drive-report ir-report wire-layers`)
on their sign-off data. The output bank figures come from `make sso`
(commit e138620), and bench figures from the sign-off runs' benches with
`LANE_FIFO_DEPTH` = 4.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | without fill, met at each level in sign-off: top +0.607 ns, `bp_core` +0.028 ns at slow; flat +0.028 ns, inside `bp_core` (`make flat-timing`). With fill not yet judged on a final database; on run r36's routing stage before any route ECO round the fill cost 0.067 ns of worst setup slack at slow (-2.001 to -2.068 ns) and 72.7 ns of total negative slack | r34; r36 |
| Hold | slow and fast corners | without fill, met at both levels in sign-off: top +0.118 ns at fast, `bp_core` +0.116 ns at fast; flat +0.106 ns at fast in both modes | r34 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 4.084 ns and 1.176 ns at slow, 0.647 ns spread at fast (insertion 1.977 ns at fast met). With the clocking of run r35 (not the default, its `bp_core` not signed off): spread met, 0.362 ns at slow and 0.255 ns at fast; insertion 3.594 ns at slow, missed, and 1.661 ns at fast. All without fill; on run r36's trial the fill added 0.142 ns of insertion at slow (3.764 to 3.906 ns) | `make clock-report`, r34, r35 and r36 |
| Port register skew (sign-off `clocks`) | at most 0.5 ns | met at both levels in sign-off | r34 |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | met: 1.131 ns widest (lane 2), insertion 1.650 to 1.932 ns at slow | `make lane-output-report`, r34 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | met at both corners with the 16 mA pads: every pin settles at least 4.107 ns before and holds 3.849 ns after `out_clk` at slow, transitions up to 2.81 ns. With the whole south bank switching through 2 nH bond wires the outputs move by at most 0.13 ns (estimate) | `make lane-output-report`, r34; `make sso` |
| Release latency | at most 10 cycles | 9 | chip bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | chip bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | chip bench `workload` |
| Starting utilization | 53% | 51.8% (the core is heightened to keep 100 um between `bp_core` and the keep-out) | `make ir-report` floorplan check, r34 |
| Core aspect | 1.0 to 1.2 | 1.028 | `make ir-report` floorplan check, r34 |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5 at either level (`make wire-layers`) | r34 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | met: VDD 0.871% (0.099% + 0.772%), VSS 0.787% (0.116% + 0.671%) | `make ir-report`, r34 |
| Size | about 31,000 placed cells | 61,794 placed in `bp_core`, 14,301 at the top (fill, pads and macros aside); planned size corrected | r34 |
| Mutants | top 26 of 30 and 14 of 20; `bp_core` 85% | top 90% and 80% of control, met; `bp_core` 86.7% and 95% of control with its own bench (`bp_core_tb`), which is its main bench and what a release counts, met | r31; `bp_core` passes again in r34 |
| Coverage | 90% of lines and branches | `bp_core` 96.1% and 94.7% with `bp_core_tb`; top 98.5% and 98.1% | r31; both pass again in r34 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the
Rumur models, the full RTL of both levels (frozen), the self-checking chip
bench (12 runs) and `bp_core`'s own bench (`tb/bp_core_tb.sv`, 8 runs, its
main bench in sign-off), the constraint sets of both modes at both levels,
which pass the timer's own checks (`make constraints-check`) on the sign-off
netlists, both levels' flows from synthesis to a filled GDS (`bp_core` with
its own metal fill, the top with pad ring, seal ring and metal fill), the scan shift simulation
through all four chains (`make scan-sim`), the four-state reset simulation in
Icarus (`make fourstate`), the lane and output-window report on the routed
top (met at both corners), the static IR drop summed per rail (met), the
output drive (review row S3: 16 mA pads, the lowest drive that meets the
window with a full swing), and the project's reports of flat timing,
`core_clk` tree, IR drop, routed signal layers and antennas across the
partition's edge, each seen to refuse a faulty input (flat timing and the
`core_clk` report fails on run r33, and the antenna report on run r31; see
below). The stricter antenna deck finds no marker on run r34's chip (`make
antenna-strict`, 76 minutes), since round 5 put diodes on the two `bp_core`
nets that it marked on run r31. `bp_core`'s layout without fill is signed off (run r34, every check with DRC: SIGNOFF
PASS): setup (+0.028 ns at slow) and hold, slew and capacitance, DRC, LVS,
routing (0 shorts, 0 rule violations, 0 opens), antennas, clocks, IR drop,
power, equivalence, RTL, structure, crossings, exceptions, constraints,
bench, coverage, mutants and gate-level simulation. The top (run r34, every
check but DRC) passes everything but the `tool:` row of routing, with its
LVS and its level check, which finds `bp_core`'s run passed. The chip's
DRC, run alone on that GDS (2.7 hours), passes: density, wells, front end,
back end and the extra rules (the bond pads' recommended exit length is not
counted by sign-off). Flat timing
across both levels passes in both modes at both corners (run r34, parasitics
without fill). The chip
draws 144.75 mW at typical, 63.16 mW of it in `bp_core` (run r34's
sign-off).

Open:

- `core_clk` from the pad: 4.084 ns and 1.176 ns at slow against 3.5 and 0.6
  ns, 0.647 ns spread at fast (run r34, `make clock-report`).
  Most of `bp_core`'s registers arrive at 2.85 to 3.25 ns, but its SRAM
  clock pins and far bank registers come up to 4.03 ns, and the top's
  registers, balanced to `bp_core`'s view, mostly after 3.7 ns. Inside
  `bp_core` the SRAM pins hang on a separate macro tree whose long wires
  cost 0.6 to 1.1 ns, and the buffers that the route ECO gave far registers
  stand at the register, behind about 0.8 ns of wire.
- The clocking of run r35 (`make BP_CORE_CLOCK_TREE=trunk
  BP_CORE_ROUTE_ECO=6`, not the default) builds `bp_core`'s tree as a trunk
  down the centre column with a tap in each channel and four in each band
  of the column, the SRAM clock pins on the registers' leaves, and at the
  top balances each region's ungated registers to those behind its clock
  gates. Inside `bp_core` it reaches every sink 2.00 to 2.35 ns after the
  pin (routed, slow). Flat from the pad (`make clock-report` on both
  sign-off runs of run r35) the spread is met, 0.362 ns at slow and 0.255
  ns at fast, and insertion is 1.661 ns at fast but 3.594 ns at slow,
  0.094 ns over. Its `bp_core` is not signed off: after six route ECO
  rounds its full sign-off passes every check but setup, which misses by
  0.085 ns at slow on six endpoints captured in `u_release`, at the foot of
  the column, whose taps come about 0.4 ns before the bands that launch the
  crossbar's read-return chain. Its top passes every check but the level
  check (which reads that run) and the `tool:` row; the chip's DRC was not
  run on it. Until its `bp_core` is signed off, the flow's default stays the
  stock tree of run r34, whose `bp_core` without fill is signed off.
- The top's routing check counts the 97 ports, whose pins are their bond pads
  on TopMetal2, as nets above Metal5 (a `tool:` row in `signoff/pending`,
  tried again with signoff 1.6d on run r34); the project's own check of the
  routed wires (`make wire-layers`) stands in.
- The output-window report judges 50% crossings only: timed with 4 mA pads
  it passes with transitions of 10.6 ns, longer than the period. The swing is
  judged by the output bank simulation (`make sso`), not by the report.
- One run of `make ci` on commit 748648e failed its bench step: sign-off's
  mutant bench could not start a test script ("Text file busy" from
  `prlimit`). The run again on the same commit passed all 7 steps. The race
  is inside the sign-off command, so a CI run can fail this way now and then.
- Timing with metal fill. Run r34's timing of both levels, in sign-off and
  in the reports, read parasitics without fill, while the chip's GDS carried
  the kit's metal fill over `bp_core` and the chip's own and the kit's fill
  over the top. The flow now (commit 6006cb2):
  - gives `bp_core` its own metal fill on Metal1 to TopMetal1 after its last
    route ECO round (`flow/bp_core/fill.tcl`), which the chip's fill keeps
    off;
  - extracts each level with its fill as grounded neighbours
    (`flow/common/fill_parasitics.tcl`), since the extraction of the flow and
    of sign-off leaves fill out; `bp_core`'s routed views, and the flat
    timing, clock and lane reports, read those parasitics;
  - times the final `bp_core` on them in both modes at slow and fast with
    its slew, capacitance and fanout limits (`make bp_core-fill-timing`), in
    place of sign-off's timing, which cannot read fill;
  - has a seventh route ECO round that repairs setup on wires extracted with
    that fill (`BP_CORE_ROUTE_ECO=7`, not the default).

  Run r36 builds this flow from a clean checkout. Its main chain (flow of
  commit 2f87e49) passed route ECO rounds 1 to 3 with no routing violation
  left, and stopped in round 4, whose detailed route did not converge: 95
  violations after pass 3, 58 after pass 4, which took 85 minutes on one
  thread. The 95 (read again in a session of its own that stopped after pass
  3) lie in the crossbar column, 38 of them on two links of the
  read-return chain that the round's extracted repair buffered beside their
  drivers; each runs 350 to 465 um down the column on a Metal4 guide one
  routing cell wide and shorts the supply's Metal4 at every second row. Round
  7 buffers the same chain. Its routing stage, finished
  with the new final stage as a trial (`BP_CORE_ROUTE_ECO=0`), with the top
  built on its views to a filled GDS, ran every new step: on it
  `fill_timing.tcl` without fill reads exactly what sign-off reads (-2.001
  ns), and with fill -2.068 ns; flat, the fill moves `core_clk`'s insertion
  at slow from 3.764 to 3.906 ns and `shift` setup from 15.156 to 14.679 ns,
  and the lanes and output window still pass. `make
  bp_core-fill-timing-fails` refused tripled capacitance. Sign-off's DRC of
  the trial's `bp_core` GDS with its fill passes (`--only drc`, every deck to
  its end, every metal fill rule among them; density is not checked on a
  block). Round 7's repair session alone, on the same trial, took setup
  with fill from -2.063 to +0.010 ns in its own reading before routing, and
  left hold at -0.882 ns at slow, since it repairs no hold. Not run yet: route
  ECO rounds 4 and 5 to their end, round 7 whole, `bp_core`'s full sign-off
  with its fill, the top on those views, and the chip's DRC with `bp_core`'s
  own fill as a whole: on the trial's chip GDS only the density deck ended
  (no marker; Activ 36.46%, every metal 36% to 47%), since sign-off's DRC
  beside the route ECO rounds ran out of memory and was stopped. The
  Activ and GatPoly fill lies below Metal1, where the extraction rules have no
  layer, and stays out of every parasitics file.

Every miss stands in `signoff/pending` with its figure. `runs/signoff.csv`
holds the figures that the sign-off of `bp_core` and the top (run r34)
recorded.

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
| `make bp_core-route-eco` to `make bp_core-route-eco5` | a round of timing ECO on `bp_core`'s routed database: clock buffers for the SRAMs and far registers, repair on extracted parasitics scaled to each corner as sign-off scales them, the changes carried into the routed database, guides from a global route of the whole design, detailed routing, a round of later passes, antenna repair and fill (`BP_CORE_ROUTE_ECO` names the last round before the final stage, 0 to 7, 5 by default; rounds 6 and 7 follow round 5; rounds 1 to 4 also route again the nets that the stage before left in violation; round 4 repairs on the extracted wires alone; round 5 only buffers the SRAM outputs over their capacitance limit and puts antenna diodes on two named nets) |
| `make BP_CORE_CLOCK_TREE=trunk BP_CORE_ROUTE_ECO=6 ...` | the clocking of run r35: `bp_core`'s tree as a trunk down the centre column with 30 taps (`clock_trunk.tcl`), the top's register branches balanced to its clock gates, and a sixth route ECO round that repairs setup on the extracted wires alone |
| `make BP_CORE_ROUTE_ECO=7 ...` | a seventh route ECO round after round 5 that repairs setup on wires extracted with the metal fill that the final stage draws |
| `make bp_core-final` | `bp_core`'s metal fill, final database, GDS, and parasitics with fill (`final.spef`; the flow's own extraction without fill is `final_no_fill.spef`) |
| `make bp_core-fill-timing` | the final `bp_core` timed on its parasitics with fill, both modes at slow and fast, with its slew, capacitance and fanout limits (`bp_core-fill-timing-fails`: tripled capacitance, which it must refuse) |
| `make berthoudpass-gds` | the top to a filled GDS with seal ring (`BP_CORE_DIR` names `bp_core`'s views), and the top's parasitics with the chip's fill (`final_fill.spef`) |
| `make signoff` | both levels to GDS, both sign-off runs, and the project's own simulations and reports |
| `make reports` | on the parasitics with fill (`REPORTS_PARASITICS=signoff`: sign-off's, without fill): constraint check, lanes and output window, flat timing, `core_clk` tree, IR drop, routed signal layers, antennas across `bp_core`'s edge (`make antenna-strict`: the chip's GDS against the kit's antenna deck with a diode counted only at the layers that join it) |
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
