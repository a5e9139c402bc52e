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
off**: its DRC and LVS fail, and setup inside `bp_core` misses by 0.461 ns
after a second route ECO that now times each corner as sign-off does.

The RTL is frozen at commit f79eb58, its last change. An RTL change after it
needs a reason from a report, a review or a failing test, written in its
commit message.

## Targets and results

Figures for the top come from run r18 (its build and sign-off on commit
5f89559) and run r21 (on run r19's views of `bp_core`, build on commit
50c0d45, sign-off without DRC, LVS and the bench), for `bp_core` from run r20
(sign-off on commit f5284e8; run r19 on commit cdee0c3), flat figures from
`make reports` on run r18's top with run r19's `bp_core` (commit cdee0c3),
the output bank from `make sso` (commit e138620), and bench figures from
`make bench` on commit 5f89559, with `LANE_FIFO_DEPTH` = 4. The top has not
been built on run r20's views, and the flat reports have not run on them.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock, setup | 100 MHz at 1.08 V, 125 C | top met in sign-off (+0.531 ns); `bp_core` -0.461 ns at slow on 155 endpoints after the second route ECO (-2.352 ns after the first, -1.623 ns before it); flat -2.352 ns on run r19 | r21, r20, r19 |
| Hold | slow and fast corners | `bp_core` -0.057 ns at fast on 43 SRAM data inputs after the second route ECO (met after the first); top -0.040 ns at fast on one path into `bp_core` in sign-off, flat -0.021 ns on run r19 | r21, r20 |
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
| Size | about 31,000 placed cells | 60,085 placed in `bp_core`, 14,252 at the top; planned size corrected | r20, r21 |
| Mutants | top 26 of 30 and 14 of 20; `bp_core` 85% | top 27 of 30 (90%) and 16 of 20 (80%), met; `bp_core` 26 of 30 and 19 of 20 with the chip bench and `bp_core_tb` together, met; the chip bench alone, which is what a release counts, 19 of 30 | `make bench`, r20 |
| Coverage | 90% of lines and branches | 98.0% and 97.4% (sign-off of `bp_core`) | r20 |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the
Rumur models, the full RTL of both levels (frozen), the self-checking chip
bench (12 runs) and `bp_core`'s own bench (`tb/bp_core_tb.sv`, 7 runs),
the constraint sets of both modes at both levels, which pass the timer's own
checks (`make constraints-check`) on the sign-off netlists, both levels' flows
from synthesis to a filled GDS (the top with pad ring and seal ring), the scan
shift simulation through all four chains (`make scan-sim`), the four-state
reset simulation in Icarus (`make fourstate`), the lane and output-window
report on the routed top (met at both corners), and the project's reports of
flat timing, `core_clk` tree, IR drop and routed signal layers, each seen to
refuse a faulty input. In sign-off, both levels pass equivalence, structure,
crossings, exceptions, placement, grid, parasitics, corners, constraints,
clocks and IR drop; `bp_core` also passes its mutant bars (with both benches),
coverage, gate-level simulation and power (run r20).

Open:

- `bp_core`'s routing. The route ECO now routes the whole design globally
  with no wires in place and gives the changed nets those guides, since
  routed among the wires that stay they crossed the SRAMs on Metal4 and
  shorted to their supplies (run r20). Its database has 89 router violations
  and 86 rule violations by sign-off's count, most in the crossbar at the
  centre of the column, and 13 LVS shorts. Its antenna repair was stopped for
  time, so 30 nets break the antenna rule. The committed routing stage has
  not run through from `route_start.odb` in one piece; the databases signed
  off (runs r17, r19 and r20) came from its steps run in turn, as their
  records say.
- Setup inside `bp_core`: -0.461 ns at slow on 155 endpoints, from the write
  ports' read pointers through the crossbar to the bank data registers (run
  r20; -2.352 ns in run r19). The flow now scales wire capacitance per corner
  as sign-off's extraction does (12% up at slow), which alone explained the
  gap between the ECO's figures and sign-off's; `bp_core`'s tree and global
  route stages take it too but have not run since. Hold misses by up to
  0.057 ns at fast on SRAM data inputs, slew on 12 pins and capacitance on 5
  outputs at slow.
- `core_clk` from the pad: 3.540 ns and 1.093 ns at slow against 3.5 and
  0.6 ns (runs r18 and r19). The top's trunk reaches `bp_core`'s pin 1.33 ns
  after the pad; `bp_core`'s own tree spans 1.40 to 1.98 ns after its pin,
  and lane 3's synchronizers are reached first, at 2.25 ns.
- The top: hold -0.040 ns at fast on `u_lane0/lane_valid` into `bp_core`
  (run r21). The scan-output buffers of run r21 cleared `scan_out[0]`'s pad
  slew, and crossings and exceptions pass. The top has not been built on run
  r20's views: its tree stage, with a hold margin of 0.3 ns at the time,
  stopped on RSZ-0060 with 4,912 endpoints under the margin, and the cause is
  not known. The top's routing check counts the 97 ports, whose pins are
  their bond pads on TopMetal2, as nets above Metal5 (a `tool:` row in
  `signoff/pending`); the project's own check of the routed wires
  (`make wire-layers`) stands in.
- At a release only the chip bench counts for `bp_core`'s mutants, and it
  catches 19 of 30; `bp_core_tb` brings the figure to 26 of 30 as an extra
  bench. Making `bp_core_tb` the partition's main bench, with the chip bench
  as the extra one, has not been tried.
- The chip's DRC and LVS: `bp_core`'s routing violations fail both. The chip
  GDS of runs r18 and r21 holds the `bp_core` of runs r17 and r19, and the
  chip's own DRC has not run to its end. `bp_core` alone has 11 DRC
  violations (Metal2 space) and 13 LVS shorts in run r20.
- The output drive is not chosen (review row S3). The window report on the
  routed chip holds with the 30 mA pads with at least 0.496 ns of margin at
  slow; the output bank simulation (`make sso`) found the window held with
  the 30 mA and the 16 mA pads and an I/O ground bounce of 1.06 V at the fast
  corner for either.
- `runs/signoff.csv` holds `bp_core`'s figures of run r20; the top has no
  whole sign-off run to record.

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
| `make bp_core-route-eco` to `make bp_core-route-eco4` | a round of timing ECO on `bp_core`'s routed database: clock buffers for the SRAMs and far registers, repair on extracted parasitics scaled to each corner as sign-off scales them, the changes carried into the routed database, guides from a global route of the whole design, detailed routing, a round of later passes, antenna repair and fill (`BP_CORE_ROUTE_ECO` = 0 to 4 rounds before the final stage, 4 by default; the fourth only routes again the nets that the third left in violation) |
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
