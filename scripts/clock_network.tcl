# Layout at one corner, and the pins of its clock networks

set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts block_settings.tcl]

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner_tags {slow _SS_ fast _FF_ typical _TT_}

proc require_readable {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "cannot read $what '$path'"
    }
}

# One corner a session, without derates on the libraries. With no SPEF the
# wires are estimated as the tree was built.
proc read_layout {corner def sdc spef} {
    global corner_tags platform_dir tech_lef cell_vts memory_master liberty_slow
    if {![dict exists $corner_tags $corner]} {
        error "unknown corner $corner; give slow, fast or typical"
    }
    require_readable $def "the layout"
    require_readable $sdc "the constraints"
    if {$spef ne ""} {
        require_readable $spef "the parasitics"
    }

    read_lef [file join $platform_dir lef $tech_lef]
    foreach vt $cell_vts {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $platform_dir lef $memory_master.lef]
    foreach lib $liberty_slow {
        read_liberty [file join $platform_dir lib NLDM [string map [list _SS_ [dict get $corner_tags $corner]] $lib]]
    }
    read_def $def
    set ::clock_tree_built 1
    read_sdc $sdc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source [file join $platform_dir setRC.tcl]
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}

# Every pin that a clock passes from its port, through buffers, inverters,
# gates and other logic, to the clock pins of registers and memories. Each
# item is the pin's name, the master of its cell and its role. A register or
# memory pin that is not a clock pin ends the walk as data.
proc network_pins {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is missing or unconnected"
    }
    set pins [list [list $port port port]]
    set frontier [list [$bterm getNet]]
    set seen {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set cell [lindex [get_lib_cells -quiet */$master] 0]
                if {[llength $cell] == 0} {
                    error "no timing view of $master ([$inst getName]) on the clock network"
                }
                if {[get_property $cell is_memory] || [[$inst getMaster] isBlock]} {
                    set role memory
                } elseif {[get_property $cell is_clock_gate]} {
                    set role gate
                } elseif {[get_property $cell is_sequential]} {
                    set role register
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set role buffer
                } else {
                    set role logic
                }
                if {$role in {memory register}} {
                    set port [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
                    if {$port ne "" && [get_property $port is_clock]} {
                        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $master "$role clock"]
                    } else {
                        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $master "$role data"]
                    }
                    continue
                }
                lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $master "$role input"]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins [list "[$inst getName]/[[$output getMTerm] getName]" $master "$role output"]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $pins
}

# Rising and falling slew of a network item
proc item_slews {item} {
    lassign $item name master role
    if {$role eq "port"} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    return [list [get_property $object slew_max_rise] [get_property $object slew_max_fall]]
}

# Clock-path slew limits as the timer took them from the constraints, by
# clock and edge. The timer writes its constraints back to path to be read.
proc clock_slew_limits {path} {
    write_sdc $path
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set limits {}
    foreach line $lines {
        if {![string match "set_max_transition *-clock_path *" $line]} {
            continue
        }
        if {![regexp {^set_max_transition\s+(.*)\s([-+0-9.eE]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]\s*$} $line -> options value clocks]} {
            error "cannot read the slew limit in '$line' of $path"
        }
        set edges {rise fall}
        if {"-rise" in $options && "-fall" ni $options} {
            set edges rise
        } elseif {"-fall" in $options && "-rise" ni $options} {
            set edges fall
        }
        foreach clock $clocks {
            foreach edge $edges {
                dict set limits $clock $edge $value
            }
        }
    }
    return $limits
}
