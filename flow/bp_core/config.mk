# Core partition flow settings

export DESIGN_NAME = bp_core
export DESIGN_NICKNAME = bp_core
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

FLOW_BP_CORE := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_COMMON := $(abspath $(FLOW_BP_CORE)/../common)
FLOW_BP_CORE := $(abspath $(FLOW_BP_CORE))
REPOSITORY := $(abspath $(FLOW_BP_CORE)/../..)
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2

# Sources
export VERILOG_FILES = $(BP_CORE_RTL)
export SDC_FILE = $(REPOSITORY)/constraints/bp_core_func.sdc
export BP_CORE_SDC = $(SDC_FILE)

# The flow leaves test_mode and scan_en free, so that shift paths get hold repair too.
export SCAN_CONTROLS_FREE = 1

# SRAM views, with the Liberty from the project's corrected copies
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(REPOSITORY)/build/views/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(REPOSITORY)/build/views/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(REPOSITORY)/build/views/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.05

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Two SRAM strips of 784.48 um leave a 515.20 um center column, and five rows of SRAMs with their 80 um channels
# take 2082.3 um. Each bank's wires (about 145) leave its channel at the mouth on Metal3 and Metal5, and with
# 60 um channels they overflowed there (run r12). The 62.7 um north band above them has rows only in the column.
# Every vertical wire runs in the column or a channel, since the SRAMs block Metal2 to Metal4. At 415.36 um the
# column overflowed at global route. A wider partition leaves the top's lanes 2 and 3 too narrow a strip east of
# it, and at 615.52 um the top's placer diverged there (GPL-0305).
export DIE_AREA = 0 0 2084.16 2144.98
export CORE_AREA = 0 0 2084.16 2144.98
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_BP_CORE)/hooks/post_floorplan.tcl
export POST_PDN_TCL = $(FLOW_BP_CORE)/hooks/post_pdn.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_BP_CORE)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_BP_CORE)/rows.tcl
export PDN_TCL = $(FLOW_BP_CORE)/grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Keep the smallest buffer out, because repair_design builds its fanout trees from it and a chain of them
# costs about 1 ns a stage at the slow corner. Repair then met timing where it missed by 5 ns before.
export DONT_USE_CELLS = sg13g2_buf_1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(FLOW_BP_CORE)/pins.tcl
# Fix each bank's registers and ties under their SRAM pins, and keep other logic out of the channels
# until global placement is done
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_BP_CORE)/channels.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_BP_CORE)/hooks/post_global_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_BP_CORE)/hooks/post_global_place_skip_io.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_BP_CORE)/hooks/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_BP_CORE)/hooks/post_detail_place.tcl

# Clock tree, routing and finish
include $(FLOW_BP_CORE)/route.mk
