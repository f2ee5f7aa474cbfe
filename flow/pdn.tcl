source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# supply connections
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# sram grid: Metal5 across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_strap_layer]

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage pdn
