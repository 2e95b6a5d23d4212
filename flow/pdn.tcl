# Power grid: rails, M5 straps over cells and memories, M8 and M9 mesh

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 1_floorplan
apply_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M5 to M8 stack passes V6, whose cuts need a wider pitch than the
# generator's default to meet the deck's spacing. Its rows of cuts are capped
# as well: over the full 1.6 um of an M8 strap the M6 pads broke the deck's
# 640 nm limit on M6 height (M6.W.2), and V7 took one row more than V6, so
# that its end cuts had no M7 around them (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6_m7 -max_rows $stack_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Memories: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name memories -macro -cells $memory_master -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_checkpoint 2_pdn
