# the reduced block with the netlist drop in lane 1, on the die and core that the reduced floorplan takes from its
# utilization without the drop
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_TOP_PARAMS += DROP_LANE 1
export CORE_UTILIZATION =
export DIE_AREA = 0 0 1085.1 381.535
export CORE_AREA = 17.76 18.9 1067.52 362.88
