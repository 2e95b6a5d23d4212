# Static IR drop behind the clock tree, with every memory at its planned power

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 9_cts
apply_constraints

# Buffers that the tree stage adds get their supplies only at the end of
# the flow, and would draw no current here
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Cell and memory power
# There is no workload activity before the final netlist, so every net
# that no clock drives is taken at the same rate.
set_power_activity -global -activity $ir_activity
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $memory_power
        incr memories
    }
}
if {$memories != [llength $memory_row]} {
    error "found $memories memories, the memory row has [llength $memory_row]"
}

# The memory Liberty names 0.7 V, which the solver would otherwise take for
# the whole net, so the slow corner's supply is given here
set_pdnsim_net_voltage -net VDD -voltage $supply_slow
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The M9 straps are the block's supply pins, so the grid is fed over all of them
set reports [file join $flow_dir reports]
file mkdir $reports
set report [open [file join $reports ir_estimate.rpt] w]
puts $report [format "supply %.3f V, memories %d at %.1f mW, activity %.2f" \
    $supply_slow $memories [expr {1000 * $memory_power}] $ir_activity]
foreach net {VDD VSS} {
    set voltages [file join $reports ir_$net.csv]
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages

    # Worst pin of each class of instance
    set nominal [expr {$net eq "VDD" ? $supply_slow : 0.0}]
    set worst {}
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name - - x y voltage
        if {![string is double -strict $voltage]} {
            error "unreadable line in $voltages: $line"
        }
        set master [[[ord::get_db_block] findInst $name] getMaster]
        if {[$master isBlock]} {
            set class memories
        } elseif {[string match ICG* [$master getName]]} {
            set class clock_gates
        } elseif {[string match clkbuf* $name]} {
            set class clock_buffers
        } else {
            set class cells
        }
        set drop [expr {abs($voltage - $nominal)}]
        if {![dict exists $worst $class] || $drop > [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $drop $name $x $y]
        }
    }
    close $handle
    if {[dict size $worst] == 0} {
        error "$voltages holds no pin"
    }
    dict for {class item} $worst {
        lassign $item drop name x y
        puts $report [format "%s %-13s worst %5.2f mV %5.2f%% at %s (%s, %s)" $net $class \
            [expr {1000 * $drop}] [expr {100 * $drop / $supply_slow}] $name $x $y]
    }
}
close $report
puts [exec cat [file join $reports ir_estimate.rpt]]
