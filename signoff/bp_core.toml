# Core partition
include = "signoff/bp_core.limits.toml"
design = "designs/bp_core.json"

[files]
synth = "build/bp_core/synth.v"
odb = "build/bp_core/final.odb"
gds = "build/bp_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bp_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bp_core_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan flip-flops are swapped in after synthesis, and the chains are stitched later
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan_replace swaps the flip-flops after the floorplan; the RTL ties scan_out low"

# port budgets: registered ports take half the period outside, the reset and scan controls 2 ns
[[timing.port]]
name = "*"
input_ns = [0.1, 2.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "lane*"
input_ns = [0.1, 5.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 5.0]

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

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

