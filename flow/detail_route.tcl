# Detailed routing

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 11_global_route
backend_constraints

# The router keeps to the layers of the global routes; M1 is reached only
# inside the cells' pins
detailed_route -output_drc [file join $reports 12_route_drc.rpt] \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
set violations [drt::detailed_route_num_drvs]

# Extraction drops the router's patches from the database, so the
# checkpoint is written first
check_spares [file join $flow_dir spares_placed.txt] 1
save_checkpoint 12_detail_route
write_def [file join $flow_dir 12_detail_route.def]

# Timing on the extracted wires
set spef [file join $flow_dir 12_detail_route.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_stage 12_detail_route

set handle [open [file join $reports 12_route_violations.txt] w]
puts $handle $violations
close $handle
puts "Detailed routing left $violations violations"
