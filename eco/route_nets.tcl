# Routing of some of the ECO's nets, with every other net held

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

# New wiring stays below M5, the straps' layer, which carries signal wires
# too, so that the ECO leaves the upper layers alone: global routes get no
# capacity above M4. Nets with wires above it keep them in a pass of their
# own, since the router routes anew every net with wire above its top layer.
set top_layer $::env(ECO_TOP_LAYER)
set tech [[ord::get_db] getTech]
set clock_bottom $clock_layer_min
if {[[$tech findLayer $top_layer] getRoutingLevel] <= [[$tech findLayer $clock_bottom] getRoutingLevel]} {
    set clock_bottom $routing_layer_min
}
set_routing_layers -signal $routing_layer_min-$top_layer -clock $clock_bottom-$top_layer
set low_level [[$tech findLayer $::env(ECO_LOW_TOP)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $low_level
            && [$layer getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} {
        set_global_routing_layer_adjustment [$layer getName] 1.0
    }
}
global_route -verbose
set report [file join $::env(FLOW_DIR) reports [file rootname [file tail $::env(ECO_ROUTED_NETS_DEF)]]]
detailed_route -output_drc $report.drc.rpt \
    -bottom_routing_layer $routing_layer_min -top_routing_layer $top_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set handle [open $report.violations.txt w]
puts $handle $violations
close $handle
write_def $::env(ECO_ROUTED_NETS_DEF)
if {$violations != 0} {
    error "the router left $violations violations on the ECO's nets"
}
puts "ECO routing: no violation left"
