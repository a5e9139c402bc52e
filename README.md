# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r09_top_final.png" width="320" alt="routed chip top">

The chip top is routed to GDS with a pad ring, seal ring and fill, on placed
views of `bp_core`. `bp_core` is placed with its clock tree, but its global route
still overflows, so it is not routed, and the chip is **not signed off**.

## Targets and results

Figures for the top come from run r11 (commit noted in `runs/index.rst`, the
same figures as run r09), for `bp_core` from run r10 (commit 3c93471 with
4ed454f), and bench figures from `make bench` on commit 4ed454f, with
`LANE_FIFO_DEPTH` = 4. Top figures at the `bp_core` boundary rest on its placed
views, which have no clock tree inside, and are estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top +0.459 ns extracted; `bp_core` +0.001 ns after its clock tree, estimated wires | r11, r10 |
| Hold | slow and fast corners | top func +0.083 / +0.030 ns; top shift -2.143 ns (15 endpoints); `bp_core` +0.050 ns estimated | r11, r10 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 5.87 ns and 3.36 ns at slow on the clock-tree databases, `bp_core` clocked after the top | `make reports` on the clock-tree stage |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | 0.787 ns widest (lane 3), insertion 1.56 to 2.09 ns, top flow's report | r09 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | output setup met by 0.459 ns (slow); the window report is not yet run on a routed database | r11 |
| Release latency | at most 10 cycles | 9 | bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | bench `workload` |
| Starting utilization | 53% | 53.0% | top floorplan report |
| Core aspect | 1.0 to 1.2 | 1.000 | top floorplan report |
| Signal layers | Metal1 to Metal5 | top routed on Metal2 to Metal5; `bp_core` not routed | r11 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | not measured | |
| Size | about 31,000 placed cells | 59,462 in `bp_core` after its tree, 13,195 at the top; planned size corrected | r10, r09 |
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
flat timing, `core_clk` tree and IR drop, each seen to refuse a faulty input.

Open:

- `bp_core` does not route. Global routing leaves 31,229 tracks of overflow
  (run r10), at the channels' mouths and where the crossbar's words run up and
  down the center column. Detailed routing, extraction, the routed views, the
  partition's GDS and its whole sign-off wait for it. The next steps are in
  run r10: mouth buffers spread along the column edge, a read return chained
  row by row, and a smaller slot manager.
- A slot manager with linked lists, as the requirements describe, is kept on the
  branch `slot-lists` and not merged: it saves about 6,200 cells, but its placed
  setup misses by 3.0 ns and its mutants fall to 24 of 30.
- `core_clk` insertion and spread from the pad miss their limits (5.87 ns and
  3.36 ns at slow on the clock-tree databases), because `bp_core`'s own tree
  has 12 to 13 buffers and is not balanced against the top.
- The top misses hold in `shift` mode by 2.143 ns on 15 endpoints; the flow
  repairs hold in `func` alone.
- The top's sign-off cannot run DRC, LVS or the level check without
  `bp_core`'s GDS. Its routing check counts the 97 ports, whose pins are their
  bond pads on TopMetal2, as nets above Metal5 (a `tool:` row in
  `signoff/pending`).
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
| `make bp_core-grt` | `bp_core` through its clock tree and global route |
| `make berthoudpass-gds` | the top to a filled GDS with seal ring (`BP_CORE_DIR` names `bp_core`'s views) |
| `make signoff` | both levels to GDS, both sign-off runs, and the project's own simulations and reports |
| `make reports` | constraint check, lanes and output window, flat timing, `core_clk` tree, IR drop |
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
