export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export MACRO_VIEWS ?= $(PROJECT_DIR)/build/flow/macros

export DESIGN_NAME = cbu
export DESIGN_NICKNAME = cbu
export PLATFORM = sky130hd

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/flow/sdc/cbu.sdc

# libraries
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM)_slow.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM)_slow.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(SRAM)_fast.lib

# the platform sets LIB_FILES to the typical corner; synthesis maps at the slow one
override export LIB_FILES = $(SLOW_LIB_FILES)

# wire estimates correlated to the kit's extraction at the slow corner
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

export PWR_NETS_VOLTAGES = VPWR 1.60
export GND_NETS_VOLTAGES = VGND 0.0

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# the area script maps the block in about half the cells of the delay script for
# the same area (trial synthesis record in runs/)
export ABC_AREA = 0
# The platform's adder map ripples every sum through full adder cells, 0.94 ns
# a bit at the slow corner. Without it the adders are mapped as carry lookahead
# for about the same cell count, and the moving-average sum and difference paths
# fall from 9.3 and 10.5 ns to 6.5 and 5.7 ns.
export ADDER_MAP_FILE =

# floorplan
# 0.615 mm2 of cells after scan and 2.276 mm2 of SRAM fill 46% of a 6.28 mm2 core;
# the die is 1.6:1 and the core sits about 10 um inside it on the site and row grid
export DIE_AREA = 0 0 1998.4 3197.44
export CORE_AREA = 10.12 10.88 1988.12 3185.12
# Synthesis leaves high-fanout nets unbuffered (33 ns at the slow corner), so the
# floorplan's timing repair only churns; its buffers are dropped and placement
# rebuffers the nets instead.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# macro channels
export MACRO_CHANNEL = 60
# The gap between the columns carries the east fields' write data and read
# data south. At 60 um it overflowed, so it is 150 um, and the west band is
# 400 um wide.
export MACRO_COLUMN_GAP = 150
export READ_CHANNEL = 100
export MACRO_HALO = 5
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8

# scan
export SCAN_MAX_LENGTH = 550
export SCAN_EXCLUDE = u_seq_occ/* u_adc_occ/*
export SCAN_DOMAINS = seq u_seq_occ/* adc u_adc_occ/* apb u_apb_clock_mux/*

# placement
export PLACE_DENSITY = 0.5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/capture_flops.tcl
# the loader at the north end of the vout band: bottom, top and width in um
export LOADER_REGION = 1700 1950 330
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clock_pins.tcl
# Routability-driven placement spreads the condition tree, whose broadcast
# inputs and configuration writes overflowed global routing at a uniform density.
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement spent over 30 minutes in its second repair_design pass
# at 60,000 cells without finishing. Placement is driven by wire length, and
# setup is repaired once the clock tree is built.
export GPL_TIMING_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/fanout_trees.tcl
export FANOUT_TREE_THRESHOLD = 64
export FANOUT_TREE_LIMIT = 20
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/conb_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# clock tree (plan, Clock tree)
# Leaves of at most 20 flops within 150 um, register clock gates driving at
# most 8 flops within 80 um directly, regions of at most 10 leaves or 16
# gates within 300 um, and clkinv_16 stages of at most 0.32 pF with clock
# wire at 0.225 fF/um. Far terminals lie north of the array's south edge
# less the margin, read channel leaves within the reach of their rib, and a
# line takes at most 8 terminals and a root inverter at most 6 lines.
export CLOCK_LEAF_SIZE = 20
export CLOCK_LEAF_SPAN = 150
export CLOCK_GATE_SIZE = 8
export CLOCK_GATE_SPAN = 80
export CLOCK_REGION_SIZE = 10
export CLOCK_GATED_REGION_SIZE = 16
export CLOCK_REGION_SPAN = 300
export CLOCK_FAR_MARGIN = 60
export CLOCK_SPINE_OFFSET = 12
export CLOCK_LINE_TERMINALS = 8
export CLOCK_ROOT_LINES = 6
export CLOCK_RIB_REACH = 100
export CLOCK_STAGE_LOAD = 0.32
export CLOCK_WIRE_CAPACITANCE = 0.000225
export CLOCK_BALANCE_TOLERANCE = 0.15
export CBU_SDC_FILE := $(SDC_FILE)
# report_checks -from scan_en does not end while scan_en gates the OCC clocks
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
