# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r15_top_final.png" width="320" alt="routed chip top">

The chip top is routed to GDS with a pad ring, seal ring and fill, on placed
views of `bp_core`. `bp_core` is placed with its clock tree and globally
routed with 38 tracks of overflow and its antennas repaired, and its
detailed routing has not ended, so the chip is **not signed off**.

## Targets and results

Figures for the top come from run r15 (commit bdaa9f5) and its sign-off run on
that build, for `bp_core` from run r16 (commit 0b7ee20), the output bank from
`make sso` (commit e138620), and bench figures from
`make bench` on commit f79eb58, with `LANE_FIFO_DEPTH` = 4. Top figures at the
`bp_core` boundary rest on its placed views, which have no clock tree inside,
and are estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top: sign-off func -0.044 ns on one path-delay bound (`scan_in[3]` to lane 3's scan data pin), every register-to-register path met (flow report +0.044 ns extracted); `bp_core` -0.336 ns at global route, scan controls held low | r15, r16 |
| Hold | slow and fast corners | top func and shift met in sign-off (flow report +0.064 ns at fast); `bp_core` -0.035 ns at global route | r15, r16 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 5.87 ns and 3.36 ns at slow on clock-tree databases built before run r12, `bp_core` clocked after the top; not measured flat since. `bp_core`'s own tree now reaches its registers 1.84 to 2.52 ns after its pin (estimated wires), and the top's 2.45 to 3.63 ns after the pad | `make reports` on the clock-tree stage, r16, r15 |
| Port register skew (sign-off `clocks`) | at most 0.5 ns | top met in sign-off | r15 |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | 0.787 ns widest (lane 3), insertion 1.56 to 2.09 ns, top flow's report | r09 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | output setup met in sign-off; the window report is not yet run on a routed database. With the whole south bank switching through 2 nH bond wires the outputs move by at most 0.13 ns and the window holds (estimate) | r15, `make sso` |
| Release latency | at most 10 cycles | 9 | bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | bench `workload` |
| Starting utilization | 53% | 51.5% (the core is heightened to keep 100 um between `bp_core` and the keep-out) | top floorplan report, r15 |
| Core aspect | 1.0 to 1.2 | 1.028 | top floorplan report, r15 |
| Signal layers | Metal1 to Metal5 | top: no routed wire above Metal5 (`scripts/check_wire_layers.py`); `bp_core` not routed | r15 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | not measured | |
| Size | about 31,000 placed cells | 58,464 in `bp_core` at global route, 13,630 at the top; planned size corrected | r16, r15 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | `make bench` |
| Coverage | 90% of lines and branches | 98.5% and 98.0% | `make coverage` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the
Rumur models, the full RTL of both levels, the self-checking bench (12 runs),
the constraint sets of both modes at both levels, which pass the timer's own
checks (`make constraints-check`) on the clock-tree netlists, the chip top's
flow from synthesis to a filled GDS with seal ring, the scan shift simulation
through all four chains (`make scan-sim`), the four-state reset simulation in
Icarus (`make fourstate`), and the project's reports of lanes, output window,
flat timing, `core_clk` tree, IR drop and routed signal layers, each seen to
refuse a faulty input.

Open:

- `bp_core` is not yet routed. With 80 um SRAM channels, lane pins spread over
  three openings each, repair at global route and a clock tree buffered every
  400 um, global routing leaves 38 tracks of overflow (run r16), and antennas
  are repaired on the global routes (533 violations to none, with jumpers and
  282 diodes). Detailed routing fell from 70,479 violations to 298 in 13
  iterations and was then stopped, since the rest would not have ended within
  the working session; the remaining violations are on Metal2 in the crossbar
  at the center of the column, where every lane and both read streams meet
  every bank. The first seven iterations are now a stage of their own
  (`make bp_core-route-start`, 1,582 violations after 86 minutes), and the
  rest continues from its wires (`make bp_core-route`), which has not run. With
  global-route parasitics setup
  misses by 0.336 ns and hold by 0.035 ns. A timing ECO on the routed database
  (`flow/bp_core/route_eco.tcl`, ahead of the final stage) is written but has
  not run. Extraction, the routed views, the partition's GDS and its whole
  sign-off wait for the route.
- A slot manager with linked lists, as the requirements describe, was tried
  on a branch that is not in this repository: it saved about 6,200 cells, but
  its placed setup missed by 3.0 ns and its mutants fell to 24 of 30.
- `core_clk` insertion and spread from the pad miss their limits (5.87 ns and
  3.36 ns at slow on the clock-tree databases before run r12). The input pad
  alone takes 0.79 ns at slow, the top's tree reached its registers 2.45 to
  3.63 ns after the pad in run r15, and `bp_core`'s own tree, now 7 to 8
  buffers deep, reaches its registers 1.84 to 2.52 ns after its pin (run r16,
  estimated wires, down from 2.21 to 2.76 ns with 12 to 13 buffers). The
  flat figures have not been measured on routed databases.
- The top (run r15, on placed views of `bp_core`): one functional path-delay
  bound misses by 0.044 ns (`scan_in[3]` to the scan data pin of lane 3's
  capture register, unused while `scan_en` is low), since
  the shift-mode hold pass after global routing puts delay cells on that scan
  input. The shift-hold, port-skew and fanout misses of run r13 are gone.
- The top's sign-off cannot run DRC, LVS, power, IR or the level check without
  `bp_core`'s GDS. Its routing check counts the 97 ports, whose pins are their
  bond pads on TopMetal2, as nets above Metal5 (a `tool:` row in
  `signoff/pending`); the project's own check of the routed wires
  (`make wire-layers`, which also needs `bp_core`'s routed database) stands in
  for that item.
- Static IR drop, the flat timing across both levels and the output window
  report on routed data have not been measured.
- The output drive is not chosen (review row S3). The output bank simulation
  (`make sso`) found the window held with the 30 mA pads and with the 16 mA
  pads by a smaller margin, and an I/O ground bounce of 1.06 V at the fast
  corner for either. The drive is taken from the window report on the routed
  chip.
- The RTL is not frozen.

Every miss stands in `signoff/pending` with its figure.

## Required tools

- `signoff`, the installed sign-off command, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with pytest, for the reference model's tests.
- `rumur` and a C compiler, for `make model`.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
reference model's tests, the chip bench with its mutants through `signoff`, the
flow of both levels through placement with the floorplan and scan checks and
`signoff run --early`, the four-state simulation, and each of the project's
own checks on a faulty input that it must refuse. It ends with one line
counting the steps that passed and failed, in about 15 minutes on 15 cores.

| Command | What it does |
| --- | --- |
| `make bp_core-place`, `make berthoudpass-place` | flow of one level through placement |
| `make bp_core-grt` | `bp_core` through its clock tree, global route and antenna repair (`make bp_core-grt-report`: its slack and size) |
| `make bp_core-route-start`, `make bp_core-route` | `bp_core`'s first seven detailed-route passes, then the router's later passes in rounds of four, each a session of its own (`route_round.tcl`), antenna repair and fill cells |
| `make bp_core-route-eco` | timing ECO on `bp_core`'s routed database: repair on extracted parasitics, the changes carried into the routed database, and routed (`BP_CORE_ROUTE_ECO=0` makes the final stage skip it) |
| `make berthoudpass-gds` | the top to a filled GDS with seal ring (`BP_CORE_DIR` names `bp_core`'s views) |
| `make signoff` | both levels to GDS, both sign-off runs, and the project's own simulations and reports |
| `make reports` | constraint check, lanes and output window, flat timing, `core_clk` tree, IR drop, routed signal layers |
| `make fourstate`, `make scan-sim` | four-state reset simulation, scan shift simulation |
| `make sso` | south output bank switching in ngspice with bond wires, at slow and fast, for each output drive |
| `make bench` | chip bench and mutants through `signoff` |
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
