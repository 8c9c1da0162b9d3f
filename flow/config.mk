export DESIGN_NAME = ofdmrx_chip
export DESIGN_NICKNAME = ofdmrx_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# sources
include $(FLOW_DIR)/sources.mk
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDES)
export SDC_FILE = $(FLOW_DIR)/sdc/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros and corners
export ADDITIONAL_LEFS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# parasitics estimated from the correlation of a routed pass with its extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export CLOCK_GATE_MIN_REGISTERS = 4
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
export CORE_SIDE = 2084
export MACRO_HALO = 40

# The core edge lies 60 um inside the pads, room for the supply ring. Bond pad,
# seal ring offset and pad depth are the platform's.
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export IO_LENGTH = 180
CORE_EDGE := $(shell echo "$(IO_BONDPAD_SIZE) + $(IO_SEALRING_OFFSET) + $(IO_LENGTH) + 60" | bc)
DIE_SIDE := $(shell echo "$(CORE_SIDE) + 2 * $(CORE_EDGE)" | bc)
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)

# core corners on the site grid (0.48 by 3.78 um), equal sides within one site
export CORE_AREA := $(shell python3 -c "import math; x=math.ceil($(CORE_EDGE)/0.48)*0.48; y=math.ceil($(CORE_EDGE)/3.78)*3.78; h=round($(CORE_SIDE)/3.78)*3.78; w=round(h/0.48)*0.48; print(f'{x:.2f} {y:.2f} {x+w:.2f} {y+h:.2f}')")
export FOOTPRINT_TCL = $(FLOW_DIR)/padring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# timing repair
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export FLOW_SDC = $(FLOW_DIR)/sdc/func.sdc

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# finishing
export USE_FILL = 1
export SEAL_GDS = $(OBJECTS_DIR)/sealring.gds
