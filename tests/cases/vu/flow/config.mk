VU_SIZE ?= full
VU_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VU_RTL := $(abspath $(VU_FLOW)/../rtl)
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ifeq ($(filter full square small,$(VU_SIZE)),)
  $(error VU_SIZE must be full, square or small, not '$(VU_SIZE)')
endif

export DESIGN_NAME = vu
export DESIGN_NICKNAME = vu
export PLATFORM = ihp-sg13g2
export VU_SIZE

# sources
export VERILOG_FILES = $(VU_RTL)/vu_pkg.sv $(filter-out %/vu_pkg.sv,$(sort $(wildcard $(VU_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VU_FLOW)/vu.sdc
export VU_SDC = $(VU_FLOW)/vu.sdc
export VU_PERIODS = $(abspath $(VU_FLOW)/periods_$(VU_SIZE).tcl)

ifneq ($(VU_SIZE),small)
  export VERILOG_TOP_PARAMS = LANES 8 MEM_WIDTH 256 FIFO_DEPTH_LOG2 2
else
  export VERILOG_TOP_PARAMS = LANES 2 MEM_WIDTH 64 FIFO_DEPTH_LOG2 1
endif
# the netlist drop: VU_DROP_LANE names the lane whose multiply-add is signed and saturates (doc/vu.rst, Netlist drop)
ifneq ($(VU_DROP_LANE),)
  ifneq ($(VU_SIZE),square)
    $(error VU_DROP_LANE is given for the square floorplan only, not for '$(VU_SIZE)')
  endif
  export VERILOG_TOP_PARAMS += DROP_LANE $(VU_DROP_LANE)
endif

# register file macro, corners and parasitics
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LAYER_PARASITICS_FILE = $(VU_FLOW)/rc.tcl

# synthesis
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk '$$2 == "core_period" {print $$3 * 1000}' $(VU_PERIODS))

# floorplan
export REMOVE_ABC_BUFFERS = 1
# the square core loses more rows to the halos of its middle register files, so it starts from a lower figure
ifeq ($(VU_SIZE),full)
  export CORE_UTILIZATION = 61
  export CORE_ASPECT_RATIO = 0.33
else ifeq ($(VU_SIZE),square)
  ifeq ($(VU_DROP_LANE),)
    export CORE_UTILIZATION = 58
    export CORE_ASPECT_RATIO = 1
  else
    # the netlist drop keeps the die and core that the square floorplan takes from its utilization
    export DIE_AREA = 0 0 1326.49 1326.49
    export CORE_AREA = 17.76 18.9 1308.96 1307.88
  endif
else
  export CORE_UTILIZATION = 59
  export CORE_ASPECT_RATIO = 0.33
endif
export CORE_MARGIN = 17.5
export MAKE_TRACKS = $(VU_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(VU_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(VU_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(VU_FLOW)/macros.tcl
export TAPCELL_TCL = $(VU_FLOW)/rows.tcl
export PDN_TCL = $(VU_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.65

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VU_FLOW)/post_cts.tcl
# Repair aims above zero, since the detailed routes differ from the global ones it sees: at a hold margin of 0.05 ns the
# write data reached the register files 0.04 ns early, and their read data pins carried 72 fF against 64.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05
export CAP_MARGIN = 25
export SLEW_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(VU_FLOW)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the start leaves post-route antenna repair and density fill to the finishing tool
ifeq ($(FLOW_VARIANT),baseline)
  export SKIP_ANTENNA_REPAIR_POST_DRT = 0
  export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
  export USE_FILL = 1
else
  export SKIP_ANTENNA_REPAIR_POST_DRT = 1
  export USE_FILL = 0
endif
