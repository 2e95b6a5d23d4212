# Routing of the ECO's nets alone, with every other net held

source [file join [file dirname [info script]] .. flow common.tcl]
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_NETS)]
set routed [split [string trim [read $handle]] "\n"]
close $handle
foreach name $routed {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name of $::env(ECO_NETS) is not in the design"
    }
}

# Held nets
# The router moves the wires of neighbours to make way, also under
# dont_touch. Special wiring it takes as fixed, so every other net becomes a
# special net whose shapes are its wire's segments and vias as drawn.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO routing: $held nets held as $boxes fixed shapes, [llength $routed] nets to route"

set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
global_route -verbose
detailed_route -output_drc [file join $::env(FLOW_DIR) reports eco_route_drc.rpt] \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
set violations [drt::detailed_route_num_drvs]
set handle [open [file join $::env(FLOW_DIR) reports eco_route_violations.txt] w]
puts $handle $violations
close $handle
write_def $::env(ECO_ROUTED_NETS_DEF)
if {$violations != 0} {
    error "the router left $violations violations on the ECO's nets"
}
puts "ECO routing: no violation left"
