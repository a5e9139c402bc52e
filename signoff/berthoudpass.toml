# Chip top
include = "signoff/berthoudpass.limits.toml"
design = "design.json"

# Allow each tool six times its usual time. The chip's latch-up and fill rules run flat on one
# thread, and took 2.6 hours on the chip of run r34 and over 3 hours on that of run r36.
patience = 6

# bp_core's folder, as the top's flow took it (make BP_CORE_DIR=...)
[vars]
bp_core_dir = "build/bp_core"

[files]
synth = "build/berthoudpass/synth.v"
odb = "build/berthoudpass/final.odb"
def = "build/berthoudpass/final.def"
gds = "build/berthoudpass/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/berthoudpass_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/berthoudpass_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# pad cells, which the chip bench simulates at both levels
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# bp_core's views as the top's flow read them: obstructions clipped to the
# outline, and core_clk loaded as a clock buffer while a view has no tree
[[macro]]
name = "bp_core"
lef = "build/berthoudpass/views/bp_core_flow.lef"
gds = "$bp_core_dir/final.gds"
lib = { slow = "build/berthoudpass/views/bp_core_flow_slow.lib", fast = "build/berthoudpass/views/bp_core_flow_fast.lib", typical = "build/berthoudpass/views/bp_core_flow_typ.lib" }

# scan flip-flops of the top are swapped in after the floorplan, and each chain
# goes on into bp_core's chain of the same number
[[inserted]]
hold = { scan_en = 0, "u_core/scan_in*" = 0 }
stage = "layout"
reason = "scan_replace swaps the top's flip-flops for scan flip-flops after the floorplan, and the stitched chains drive bp_core's scan_in pins, which the RTL ties low; with scan_en low bp_core's scan flip-flops ignore scan_in, as bp_core's own equivalence shows with its [[inserted]] entry"

# clock-domain crossings, drafted from the crossings check's own list
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.read_gray", "u_lane*.write_gray", "u_spi.read_toggle", "u_spi.write_toggle"]
reason = "Gray-coded FIFO pointers and the SPI toggle handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].entry_q"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_spi.hold_address", "u_spi.write_address", "u_spi.write_data"]
reason = "SPI command held from its toggle until the core takes it, clocked by a gate that the toggle's synchronizer opens"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_spi.cfg_lane_reset"]
modes = ["func"]
reason = "the pad reset and the lane reset bits assert the reset synchronizers of each domain and nothing else"

[[crossing]]
scheme = "static"
from = ["u_spi.cfg_frame_rows"]
reason = "FRAME_ROWS changes only while no camera sends a row or the lanes are held by LANE_RESET (interface specification, Registers)"

[[crossing]]
scheme = "other"
from = ["u_spi.read_hold"]
to = ["u_spi.shift_out", "u_spi.spi_miso"]
reason = "read data is loaded a few core cycles after bit 7 of a frame and shifted out from bit 16, eight spi_sclk periods later, so it is stable when taken"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_clk_rst.u_core_reset.u_stage_2"]
to = ["u_spi.bit_count", "u_spi.shift_in", "u_spi.shift_out", "u_spi.spi_miso"]
reason = "the SPI frame logic has no synchronizer: spi_cs_n and the core reset hold it in reset between frames, and it leaves reset on spi_cs_n falling or at the end of the core reset, whichever comes later. spi_cs_n falls 40 ns ahead of the first spi_sclk edge of a frame, and the core reset ends at the second core_clk edge after rst_n rises, while the interface accepts a frame whose first spi_sclk edge comes at least four core_clk cycles after rst_n rises; so both come before the first edge of an accepted frame"

[[crossing]]
scheme = "other"
from = ["u_clk_rst.u_core_reset.u_stage_2"]
to = ["u_spi.hold_write", "u_spi.hold_address", "u_spi.read_toggle", "u_spi.write_address", "u_spi.write_data", "u_spi.write_toggle"]
reason = "the SPI side's command holding registers and request toggles are clocked by spi_sclk and reset by the core reset alone, so that a write survives spi_cs_n rising after its 32nd edge. They leave reset at the end of the core reset, the second core_clk edge after rst_n rises, while spi_sclk runs only inside a frame and the interface accepts a frame whose first spi_sclk edge comes at least four core_clk cycles after rst_n rises"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
to = ["u_core.scan_in"]
reason = "each scan chain passes from lane k's pixel flip-flops into bp_core's chain k through a lock-up latch; outside scan shift scan_en holds bp_core's scan flip-flops on their functional input, so the value is never taken, and in shift mode both sides run on core_clk"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain crosses clock trees through a lock-up latch that holds its data for half a cycle"

# output pads drive the board's 10 pF, beyond their Liberty load limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "each output pad drives 10 pF on the board, inside its delay tables and above its Liberty limit"

# asynchronous and static inputs, bounded by set_max_delay or held by case analysis
[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# scan ports, timed against core_clk at the pins
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]
load_ff = 10000

# board loads of the outputs that the locked limits give no load
[[timing.port]]
name = "spi_miso"
load_ff = 10000

[[timing.port]]
name = "out_clk"
load_ff = 10000

# inputs held steady and outputs ignored during scan shift
[[timing.port]]
name = "cam_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "out_*"
modes = ["shift"]
load_ff = 10000
