# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r13_top_final.png" width="320" alt="routed chip top">

The chip top is routed to GDS with a pad ring, seal ring and fill, on placed
views of `bp_core`. `bp_core` is placed with its clock tree and globally
routed, but its global route still overflows (5,978 tracks), so it is not
detail-routed, and the chip is **not signed off**.

## Targets and results

Figures for the top come from run r13 (commit 616ac1c) and its sign-off run on
that build, for `bp_core` from run r12 (commit 2756fb5), and bench figures from
`make bench` on commit f79eb58, with `LANE_FIFO_DEPTH` = 4. Top figures at the
`bp_core` boundary rest on its placed views, which have no clock tree inside,
and are estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top +0.446 ns extracted; `bp_core` -0.216 ns after its clock tree and -1.705 ns at global route, estimated wires | r13, r12 |
| Hold | slow and fast corners | top func met in sign-off (the flow's own report: -0.068 ns at fast on 7 `scan_en` endpoints); top shift -0.824 ns at slow on 2 endpoints; `bp_core` +0.050 ns after its tree, -0.518 ns at global route | r13, r12 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 5.87 ns and 3.36 ns at slow on clock-tree databases built before run r12, `bp_core` clocked after the top; not measured since | `make reports` on the clock-tree stage |
| Port register skew (sign-off `clocks`) | at most 0.5 ns | top func 0.909 ns at slow: the output registers' tap arrives late | r13 |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | 0.787 ns widest (lane 3), insertion 1.56 to 2.09 ns, top flow's report | r09 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | output setup met by 0.446 ns (slow); the window report is not yet run on a routed database | r13 |
| Release latency | at most 10 cycles | 9 | bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | bench `workload` |
| Starting utilization | 53% | 53.0% | top floorplan report |
| Core aspect | 1.0 to 1.2 | 1.000 | top floorplan report |
| Signal layers | Metal1 to Metal5 | top: no routed wire above Metal5 (`make wire-layers`); `bp_core` not routed | r13 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | not measured | |
| Size | about 31,000 placed cells | 58,074 in `bp_core` at global route, 13,470 at the top; planned size corrected | r12, r13 |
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

- `bp_core` does not route. Global routing leaves 5,978 tracks of overflow
  (run r12, down from 31,229 in run r10 after the read return was chained
  down the column), at the mouths of the middle channels, where the lane pins
  stand, and where the slot manager spills into the north band above the
  SRAMs. Detailed routing, extraction, the routed views, the partition's GDS
  and its whole sign-off wait for it. Its setup misses by 1.7 ns with
  global-route parasitics, on the slot manager's release queue. The next steps
  are in run r12.
- A slot manager with linked lists, as the requirements describe, was tried
  on a branch that is not in this repository: it saved about 6,200 cells, but
  its placed setup missed by 3.0 ns and its mutants fell to 24 of 30.
- `core_clk` insertion and spread from the pad miss their limits (5.87 ns and
  3.36 ns at slow on the clock-tree databases), because `bp_core`'s own tree
  has 12 to 13 buffers and is not balanced against the top.
- The top (run r13): shift-mode hold misses by 0.824 ns on two scan inputs,
  after the flow's new shift-mode hold pass, because repair at global routing
  puts fast wire buffers on them; the output registers' clock tap arrives
  0.9 ns after the other port registers (sign-off `clocks`, port skew); and one
  hold buffer in the output stage drives 22 pins (sign-off `electrical`).
- The top's sign-off cannot run DRC, LVS, power, IR or the level check without
  `bp_core`'s GDS. Its routing check counts the 97 ports, whose pins are their
  bond pads on TopMetal2, as nets above Metal5 (a `tool:` row in
  `signoff/pending`); the project's own check of the routed wires
  (`make wire-layers`) stands in for that item.
- Static IR drop, the flat timing across both levels and the output window
  report on routed data have not been measured. The output bank's simultaneous
  switching (review row S3) has not been simulated.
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
| `make bp_core-grt` | `bp_core` through its clock tree and global route (`make bp_core-grt-report`: its slack and size) |
| `make berthoudpass-gds` | the top to a filled GDS with seal ring (`BP_CORE_DIR` names `bp_core`'s views) |
| `make signoff` | both levels to GDS, both sign-off runs, and the project's own simulations and reports |
| `make reports` | constraint check, lanes and output window, flat timing, `core_clk` tree, IR drop, routed signal layers |
| `make fourstate`, `make scan-sim` | four-state reset simulation, scan shift simulation |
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
