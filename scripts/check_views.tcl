# Read-back check of the hand-off abstract, timing models and netlist

set top $::env(VIEWS_TOP)
set signal_layers $::env(VIEWS_SIGNAL_LAYERS)
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set faults {}
set edge_counts {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "views: FAIL: $text"
}

proc compare_ports {name reference other} {
    set missing {}
    set turned {}
    dict for {port direction} $reference {
        if {![dict exists $other $port]} {
            lappend missing $port
        } elseif {[dict get $other $port] ne $direction} {
            lappend turned "$port ($direction, here [dict get $other $port])"
        }
    }
    set extra {}
    foreach port [dict keys $other] {
        if {![dict exists $reference $port]} {
            lappend extra $port
        }
    }
    if {[llength $missing]} {
        fault "$name lacks [llength $missing] pins of the abstract: [lrange [lsort $missing] 0 9]"
    }
    if {[llength $extra]} {
        fault "$name has [llength $extra] pins that the abstract lacks: [lrange [lsort $extra] 0 9]"
    }
    if {[llength $turned]} {
        fault "$name gives [llength $turned] pins another direction: [lrange [lsort $turned] 0 9]"
    }
}

# Abstract
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    error "views: the abstract $::env(VIEWS_LEF) has no macro $top"
}
if {![$master isBlock]} {
    fault "the abstract's $top is of class [$master getType], not BLOCK"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

set abstract_ports {}
set supplies {}
set supply_types {}
set edges {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lappend layers [$layer getName]
            if {[$box xMin] <= 0} { lappend sides west }
            if {[$box xMax] >= $width} { lappend sides east }
            if {[$box yMin] <= 0} { lappend sides south }
            if {[$box yMax] >= $height} { lappend sides north }
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] == 0} {
        fault "pin $name has no shapes in the abstract"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $layers
        dict set supply_types $name [$mterm getSigType]
        if {$supply_layer ni $layers} {
            fault "supply pin $name has no shape on $supply_layer"
        }
        foreach layer $layers {
            if {$layer ne $supply_layer} {
                fault "supply pin $name has shapes on $layer as well as on $supply_layer"
            }
        }
        continue
    }
    dict set abstract_ports $name [string tolower [$mterm getIoType]]
    foreach layer $layers {
        if {$layer ni $signal_layers} {
            fault "signal pin $name has shapes on $layer, outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
        }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        fault "signal pin $name touches [llength $sides] edges of the outline ([join $sides {, }]) instead of one"
        continue
    }
    if {$sides eq "west"} {
        fault "signal pin $name is on the west edge"
    }
    dict lappend edges $sides $name
}
if {[dict size $supplies] == 0} {
    fault "the abstract has no supply pins"
}
puts [format "views: abstract %s, %.3f x %.3f um, %d signal pins, supplies %s" $top \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [dict size $abstract_ports] \
    [join [lmap {net layers} $supplies { string cat $net " on " [join $layers +] }] {, }]]
foreach side {north east south west} {
    set count [expr {[dict exists $edges $side] ? [llength [dict get $edges $side]] : 0}]
    lappend edge_counts "$side $count"
}
puts "views: signal pins by edge: [join $edge_counts {, }]"

# Timing models, one file a corner
foreach path $::env(VIEWS_LIBS) {
    set known [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty $path
    set library {}
    foreach candidate [get_libs -quiet *] {
        if {[get_name $candidate] ni $known} {
            set library [get_name $candidate]
        }
    }
    if {$library eq "" || [llength [get_lib_cells -quiet $library/$top]] != 1} {
        fault "timing model $path has no cell $top"
        continue
    }
    set model_ports {}
    foreach pin [get_lib_pins $library/$top/*] {
        if {![$pin is_bus]} {
            dict set model_ports [get_name $pin] [get_property $pin direction]
        }
    }
    compare_ports "timing model [file tail $path]" $abstract_ports $model_ports
    puts "views: timing model [file tail $path], library $library, [dict size $model_ports] pins"
}

# Netlist, linked against the cells' own views
# The power-aware netlist also has the supply ports, and the taps and fillers
# that the plain one leaves out.
set power_aware [expr {[info exists ::env(VIEWS_POWER_AWARE)] && $::env(VIEWS_POWER_AWARE)}]
set handle [open $::env(VIEWS_NETLIST)]
set modules [lmap {- name} [regexp -all -inline -line {^\s*module\s+([^\s(]+)} [read $handle]] { set name }]
close $handle
if {$modules ne [list $top]} {
    fault "netlist [file tail $::env(VIEWS_NETLIST)] defines the modules [join $modules {, }], expected $top alone"
}
if {$top ni $modules} {
    puts "views: FAIL: [llength $faults] faults"
    exit 1
}
foreach path $::env(VIEWS_CELL_LEFS) {
    read_lef $path
}

# The memory's Liberty view declares no supply pins, and a netlist linked
# against it loses the memories' supply connections. The power-aware netlist
# is therefore linked against the cells' LEF views alone, as LVS reads it.
if {!$power_aware} {
    foreach path $::env(VIEWS_CELL_LIBS) {
        read_liberty $path
    }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
set block [ord::get_db_block]
set netlist_ports {}
set netlist_supplies {}
foreach bterm [$block getBTerms] {
    if {$power_aware && [dict exists $supplies [$bterm getName]]} {
        lappend netlist_supplies [$bterm getName]
        continue
    }
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
}
compare_ports "netlist [file tail $::env(VIEWS_NETLIST)]" $abstract_ports $netlist_ports

# Supplies of the power-aware netlist: every supply pin of every cell on the
# port of its own kind
if {$power_aware} {
    set missing {}
    foreach name [dict keys $supplies] {
        if {$name ni $netlist_supplies} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fault "netlist [file tail $::env(VIEWS_NETLIST)] lacks the supply ports [join $missing {, }]"
    }
    set stray {}
    set connected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $supply_types [$net getName]]
                    || [dict get $supply_types [$net getName]] ne $type} {
                lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                incr connected
            }
        }
    }
    if {[llength $stray]} {
        fault "[llength $stray] supply pins of cells are not on a supply port of their kind: [lrange $stray 0 4]"
    }
    puts "views: netlist [file tail $::env(VIEWS_NETLIST)], $connected supply pins of cells on [join $netlist_supplies {, }]"
}

# The layout's own counts, from the session that wrote the views
set counts {}
set handle [open $::env(VIEWS_COUNTS)]
foreach line [split [string trim [read $handle]] "\n"] {
    dict set counts [lindex $line 0] [lrange $line 1 end]
}
close $handle
foreach key {instances physical_only ports die_um} {
    if {![dict exists $counts $key]} {
        error "views: the layout's counts in $::env(VIEWS_COUNTS) lack $key"
    }
}
set cells [llength [$block getInsts]]
if {$power_aware} {
    set expected [dict get $counts instances]
    set counted "with taps and fillers"
} else {
    set expected [expr {[dict get $counts instances] - [dict get $counts physical_only]}]
    set counted "without taps and fillers"
}
if {$cells != $expected} {
    fault "netlist has $cells instances, the layout $expected $counted"
}
if {[dict get $counts ports] != [dict size $abstract_ports] + [dict size $supplies]} {
    fault "the layout has [dict get $counts ports] ports, the abstract [dict size $abstract_ports] signal and [dict size $supplies] supply pins"
}
lassign [dict get $counts die_um] die_width die_height
if {abs($die_width - double($width) / $dbu) > 0.001 || abs($die_height - double($height) / $dbu) > 0.001} {
    fault "abstract is [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, the layout's die $die_width x $die_height um"
}
puts "views: netlist [file tail $::env(VIEWS_NETLIST)], $cells instances, [dict size $netlist_ports] signal ports"

if {[llength $faults]} {
    puts "views: FAIL: [llength $faults] faults"
    exit 1
}
puts "views: PASS: abstract, [llength $::env(VIEWS_LIBS)] timing models and the netlist agree on [dict size $abstract_ports] signal pins"
