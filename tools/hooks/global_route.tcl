# Memory clock leaves kept to the layers that the settings name, by the
# router's own net setting, ahead of global routing
if {[llength $memory_clock_leaf_layers] > 0} {
    set leaves 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [string match ${memory_clock_rule}* [$rule getName]]} {
            set_net_routing -layers [join $memory_clock_leaf_layers -] [get_nets [$net getName]]
            incr leaves
        }
    }
    if {$leaves == 0} {
        error "no memory clock leaf to keep to $memory_clock_leaf_layers"
    }
    puts "Memory clock leaves kept to [join $memory_clock_leaf_layers -] in routing: $leaves"
}
