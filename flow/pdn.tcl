source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $::env(PNR_DIR)/floorplan.odb

# CORE GRID
# Rails join the TopMetal1 straps directly, so Metal5 stays free for the
# signals that cross the SRAMs. The TopMetal1 straps are the block's pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4: Metal5 straps cross each macro
# and take them up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $table_master $capture_master] -voltage_domains CORE \
    -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset -spacing $macro_strap_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(PNR_DIR)/pdn.vias.rpt

check_macros
check_supplies floorplan
source flow/power_feeds.tcl
save_stage pdn
