source $::env(PLATFORM_DIR)/pdn.tcl

# register file supplies
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# the stock grid does not reach the register files, whose supply pins run upright on Metal4: Metal5 straps cross them
# at a 30 um pitch, so that VDD meets both the periphery pins (VDD!) and the array pins (VDDARRAY!) in either orientation
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
