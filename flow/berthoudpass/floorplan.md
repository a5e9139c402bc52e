# Chip top floorplan

The chip top is a square core inside a pad ring of 80 um slots. `bp_core` stands in the core's southwest part, the camera lanes fill the strips west and east of it, and the 400 x 400 um keep-out takes the core's northeast corner. The figures below come from `make berthoudpass-place`, whose floorplan step writes `build/berthoudpass/floorplan.rpt`, in the run that resized the top (`LANE_FIFO_DEPTH` 8, `bp_core` 1984.32 um wide). Later runs derive the outline the same way; the current figures are in the BerthoudPass-HLA specification, section Floorplan.

## Sizing

The core is sized for a starting utilization of 53%. The content is the top's own standard cells plus the standard cells and the ten SRAMs of `bp_core`, over the core area less the keep-out. Pads, bond pads and fill are not counted. `size.tcl` reads `bp_core`'s cells and SRAMs from its placed database (`build/bp_core/place.odb`, set by `CORE_PARTITION_DB`), so the outline follows `bp_core` whenever that database changes. The top's cells are taken from the netlist, with the area that the scan flip-flops will add.

| Quantity | Derivation | Value |
|---|---|---|
| Top cells | netlist, 3,653 flip-flops | 263,222 um2 |
| Scan growth | 3,653 x (sg13g2_sdfrbpq_1 less sg13g2_dfrbpq_1) | 53,024 um2 |
| `bp_core` cells | 52,815 placed cells | 791,240 um2 |
| SRAMs | 10 x 784.48 x 336.46 um | 2,639,461 um2 |
| Content | sum of the above | 3,746,947 um2 |
| Core area | content / 0.53 + 400 x 400 um | 7,229,711 um2 |
| Core width | square root, down to a 0.48 um site | 2688.48 um |
| Core height | area over width, up to a 3.78 um row | 2691.36 um |
| Aspect | height over width | 1.001 |
| Core origin | 180 um pad + 70 um bond pad + 70 um seal-ring margin + 35 um gap, up to the site and row grid | 355.20, 355.32 um |
| Die | core plus both margins | 3399 x 3402 um |

The height is checked against `bp_core`'s needs: 83.16 + 2044.98 + 100 + 400 = 2628.14 um, which the square core exceeds by 63 um. Since run r14 `bp_core` is 2144.98 um tall, and the check then heightens the core to 2729.16 um.

## Pad ring

The pad row starts 140 um in from the die edge, and the 70 um bond pads sit outside the pad cells. Slots of 80 um run between the 180 um corner cells, so a side holds (3399 - 2 x 320) / 80 = 34 slots. Every pad starts on a slot, and I/O fillers close the free slots and the 39 um (north and south) or 42 um (east and west) left at the far end of each row. IOVDD and IOVSS run through the pads, fillers and corners by abutment.

| Side | Signal pads | Supply pads | Slots used | Slots free |
|---|---|---|---|---|
| North | 16 | 6 | 22 | 12 |
| East | 26 | 6 | 32 | 2 |
| South | 29 | 4 | 33 | 1 |
| West | 26 | 6 | 32 | 2 |

Some of the kit's supply pads break its rules where they abut another pad. A DRC of every supply pad beside every pad and filler type (`make berthoudpass-pad-pairs`) finds seven such pairs, given here as left pad then right pad in the pads' own orientation. Every row runs along the pads' own x axis, so `pad_ring.tcl` leaves a free slot between any two pads that would form one of these pairs, and an I/O filler closes it. Fillers beside any pad pass.

| Left pad | Right pad | Rules broken |
|---|---|---|
| IOVdd | Vdd, IOVdd | Cnt.b, TV2.b |
| IOVdd | Vss, IOVss, In | Cnt.b |
| Vdd | IOVdd | TV2.b |
| Vdd | Vdd | Cnt.b, TV2.b |

In the die of run r07 (3367 x 3368 um, 34 slots a side) this costs one slot on each side. On the east side the camera pads take slots 0 to 25 and end at 2400 um, below the keep-out, and the six supply pads take slots 27 to 33 with slot 31 free between IOVdd and the upper Vdd. The south row is full, with slot 32 free between the second IOVdd and IOVss. On the west side slot 2 separates the lower supply pair from the camera pads and slot 18 follows IOVdd. On the north side slot 14 follows IOVdd, so `core_clk` moves to slot 19 (1840 um), still the first free slot at or past the die's center.

## bp_core and the keep-out

`bp_core` is placed at the first site and row at or past 325 um from the core's west edge and 80 um above its south edge. The keep-out box follows from the core's northeast corner. It is a hard placement blockage with obstructions on Metal1 to Metal5.

| Distance | Value |
|---|---|
| `bp_core` from the core's west edge | 325.44 um |
| `bp_core` above the core's south edge | 83.16 um |
| `bp_core` below the keep-out | 163.22 um |
| East strip, `bp_core` to the core's east edge | 378.72 um |
| Keep-out box | 2643.68 2646.68 3043.68 3046.68 um |

## Checks

`make berthoudpass-check` holds the placed database to `targets.json` with `scripts/check_floorplan.py`. The check reads `bp_core`'s placed database for the partition's content, derives the keep-out box from the core, judges each port's side by the side of its pad, and accepts a port's TopMetal2 pin only where it lies on the bond pad of its own pad. `make berthoudpass-check-fails` must see the check refuse `tests/cases/berthoudpass_wrong_targets.json`, which puts the keep-out at the wrong corner, swaps the camera sides, and asks for five north supply pads and 200 um of clearance.

## Run record

The top was first sized when `bp_core` held fewer cells, with its content typed into the flow as 3,140,000 um2. Its cells and SRAMs now take 3,430,701 um2, and the check also counted the 119 bond pads as standard cells. The pads were placed with 5 um gaps beside each supply pad, so 90 of them missed the slot grid, and the keep-out box in the targets no longer matched the core. The core is now sized from `bp_core`'s database, the pads sit on the slots, and the check judges the pad ring and the keep-out from the layout itself.

| Figure | Before | After |
|---|---|---|
| Core | 2590.08 x 2627.10 um | 2688.48 x 2691.36 um |
| Die | 3301 x 3338 um | 3399 x 3402 um |
| Slots a side | 33 | 34 |
| Utilization, placed, as checked | 0.612 | 0.533 |
| `bp_core` below the keep-out | 102.7 um | 163.2 um |
| Floorplan check | 13 failed | 0 failed |
| Placed setup WNS, func, slow | +0.332 ns | +0.020 ns |
| Placed setup WNS, shift, slow | +15.574 ns | +15.638 ns |

The out_clk inverter changed from sg13g2_inv_1 to sg13g2_inv_4 in the same runs. The out_clk source latency is now 4.230 ns, so out_clk reaches its pin earlier and the output window loses setup margin. The worst path is `out_data[0]`:

    0.020     out_clk 0      u_out/out_data[0]$_DFFE_PN0P_/Q                    out_data[0]

Timing is placed, at the slow corner, with ideal clocks. The clock tree, routing and the pad ring's DRC were not run.
