# BerthoudPass-HLA

BerthoudPass-HLA is a four-camera HDR line aligner in IHP SG13G2. Each camera
lane receives staggered long and short exposure rows on its own 50 MHz pixel
clock, checks them, and stores them in a pool of 40 line slots held in ten
1024x64 SRAMs. Each long and short row pair of a camera leaves the chip as one
stream of 24-bit pixel pairs at 100 MHz. The chip has a pad ring and two levels:
the chip top `berthoudpass` and the hardened partition `bp_core`, which holds the
SRAMs and all logic that touches them.

<img src="runs/img/r18_top_final.png" width="320" alt="routed chip top">

Both levels have been taken through every stage once: `bp_core` routed in
detail, filled, written to GDS with its routed timing views, and signed off;
the top routed to a filled GDS with pad ring and seal ring on those views and
signed off; and the project's own reports run on both levels' routed data.
`bp_core`'s routing still has violations in it, so the chip is **not signed
off**: its DRC and LVS fail, and setup inside `bp_core` misses.

## Targets and results

Figures for the top come from run r18 (its build on commit 5f89559, its
sign-off on that commit), for `bp_core` from run r19 (sign-off on commit
cdee0c3; run r17 before its route ECO on commit 5ea5d76), flat figures from
`make reports` on run r18's top with run r19's `bp_core` (commit cdee0c3),
the output bank from `make sso` (commit e138620), and bench figures from
`make bench` on commit 5f89559, with `LANE_FIFO_DEPTH` = 4. The top was built
on run r17's views of `bp_core`, not on run r19's.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top met in sign-off (the `scan_in[3]` miss of run r15 is gone); `bp_core` -2.352 ns at slow after the route ECO (-1.623 ns before it), flat -2.352 ns | r18, r19, r17 |
| Hold | slow and fast corners | `bp_core` met at every corner after the route ECO (before it -0.517 ns at slow at the SRAM inputs); top -0.035 ns at fast on one path into `bp_core` in sign-off, flat -0.021 ns | r18, r19 |
| `core_clk` insertion, skew | at most 3.5 ns, 0.6 ns, flat | missed: 3.540 ns and 1.093 ns at slow, 1.686 ns and 0.602 ns at fast (was 5.87 and 3.36 ns at slow before run r12) | `make clock-report`, r18 + r19 |
| Port register skew (sign-off `clocks`) | at most 0.5 ns | top met in sign-off | r18 |
| Lane data-to-clock spread, insertion | at most 2.0 ns, 3.5 ns | met: 1.126 ns widest (lane 2), insertion 1.635 to 1.917 ns at slow | `make lane-output-report`, r18 |
| Output window | 3.5 ns setup, 2.5 ns hold at the pins, both corners | met: every pin settles 3.996 ns before and holds 3.918 ns after `out_clk` at slow at least (4.438 and 4.245 ns at fast). With the whole south bank switching through 2 nH bond wires the outputs move by at most 0.13 ns (estimate) | `make lane-output-report`, r18; `make sso` |
| Release latency | at most 10 cycles | 9 | bench `latency` |
| Tuple spacing `tuple_cycles` | at most 1,280 | 1,280 | bench `workload` |
| Idle cycles `idle_cycles` | 0 | 0 | bench `workload` |
| Starting utilization | 53% | 51.8% (the core is heightened to keep 100 um between `bp_core` and the keep-out) | `make ir-report` floorplan check, r18 |
| Core aspect | 1.0 to 1.2 | 1.028 | `make ir-report` floorplan check, r18 |
| Signal layers | Metal1 to Metal5 | no routed signal wire above Metal5 at either level (`make wire-layers`) | r18, r17 |
| Static IR drop | 2.5% per rail (1.5% `bp_core`, 1.0% top) | each level passes its own sign-off limit; the sum per rail waits for the top's sign-off report | sign-off `ir`, r19 and r18 |
| Size | about 31,000 placed cells | 59,757 placed in `bp_core`, 13,560 at the top; planned size corrected | r19, r18 |
| Mutants | top 26 of 30 and 14 of 20; `bp_core` 85% | top 27 of 30 (90%) and 16 of 20 (80%), met; `bp_core` 17 of 30 (56.7%) | `make bench`, r19 |
| Coverage | 90% of lines and branches | 98.0% and 97.4% (sign-off of `bp_core`) | r19 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the
Rumur models, the full RTL of both levels, the self-checking bench (12 runs),
the constraint sets of both modes at both levels, which pass the timer's own
checks (`make constraints-check`) on the sign-off netlists, both levels' flows
from synthesis to a filled GDS (the top with pad ring and seal ring), the scan
shift simulation through all four chains (`make scan-sim`), the four-state
reset simulation in Icarus (`make fourstate`), the lane and output-window
report on the routed top (met at both corners), and the project's reports of
flat timing, `core_clk` tree, IR drop and routed signal layers, each seen to
refuse a faulty input. In sign-off, both levels pass equivalence, structure
(the top; `bp_core` in run r19), crossings, placement, grid, parasitics,
corners, constraints, gate-level simulation, power and IR drop.

Open:

- `bp_core`'s routing. In the crossbar at the centre of the column the cells
  carry 17 to 20 signal pins per 100 um2 against 12 to 15 around them, and the
  router's violations crowd there (runs r16, r17). A plain detailed route on a
  routed database starts its schedule of passes again; `make bp_core-route`
  now steps the router through its later passes in rounds of four, each a
  session of its own (`flow/bp_core/route_round.tcl`), which took the
  round-1 database from 424 violations to 188 in four passes, but the stage
  has not run through from `route_start.odb` in one piece. The databases
  signed off (runs r17 and r19) were made by hand from those steps: run r19,
  after the route ECO, has 239 router violations, most now where signal wires
  cross the SRAMs' Metal4 supply pins, and 7 shorts in LVS.
- Setup inside `bp_core`: -2.352 ns at slow after the route ECO, which
  repaired to +0.051 ns on placement estimates of the nets it changed and
  lost it once they were routed (run r19); -1.623 ns before it (run r17).
  Slew and capacitance over their limits on about 500 pins at slow, and the
  SRAM clock pins at 1.31 ns of slew at typical against 0.476.
- `core_clk` from the pad: 3.540 ns and 1.093 ns at slow against 3.5 and
  0.6 ns. The top's trunk now reaches `bp_core`'s pin 1.33 ns after the pad;
  `bp_core`'s own tree spans 1.40 to 1.98 ns after its pin, and lane 3's
  synchronizers are reached first, at 2.25 ns.
- The top: hold -0.035 ns at fast on `u_lane0/lane_valid` into `bp_core`, and
  `scan_out[0]`'s pad input at 2.642 ns of slew at slow against 2.5, since
  chain 0 now ends in `bp_core` and its pin drives the pad unbuffered (run
  r18). The chain order of run r18 also needed two fixes that its sign-off
  found, both committed and not yet run again: the exception pair that only
  the old order used, and the new lock-up crossing into `bp_core`. The top's
  routing check counts the 97 ports, whose pins are their bond pads on
  TopMetal2, as nets above Metal5 (a `tool:` row in `signoff/pending`); the
  project's own check of the routed wires (`make wire-layers`) stands in.
- `bp_core`'s mutants: 17 of 30 caught against 85%; the bench needs tests
  that reach the survivors.
- The chip's DRC and LVS: `bp_core`'s routing violations fail both (in `bp_core` alone: 145 DRC violations and 71 LVS shorts in run r17, 4 and 7 in run r19). The chip GDS of run r18 holds run r17's `bp_core`, and its own DRC had not ended when these figures were written.
- The output drive is not chosen (review row S3). The window report on the
  routed chip holds with the 30 mA pads with at least 0.496 ns of margin at
  slow; the output bank simulation (`make sso`) found the window held with
  the 30 mA and the 16 mA pads and an I/O ground bounce of 1.06 V at the fast
  corner for either.
- No sign-off run is recorded in `runs/signoff.csv` yet.
- The RTL is not frozen: the setup misses inside `bp_core`'s slot manager and
  crossbar may still call for RTL changes.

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
