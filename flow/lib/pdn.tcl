# supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: met1 rails, met4 vertical and met5 horizontal straps; the met5 straps are the block's supply pins
lassign $vertical_strap vertical_layer vertical_width vertical_pitch
lassign $horizontal_strap horizontal_layer horizontal_width horizontal_pitch
define_pdn_grid -name core -pins $horizontal_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width -pitch $vertical_pitch \
    -offset [expr {$vertical_pitch / 4.0}]
add_pdn_stripe -grid core -layer $horizontal_layer -width $horizontal_width -pitch $horizontal_pitch \
    -offset [expr {$horizontal_pitch / 4.0}]
add_pdn_connect -grid core -layers [list met1 $vertical_layer]
add_pdn_connect -grid core -layers [list $vertical_layer $horizontal_layer]

# macro grid: the met5 straps run on over each SRAM and drop to its met4 vccd1 and vssd1 pins
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers [list $vertical_layer $horizontal_layer]

pdngen
