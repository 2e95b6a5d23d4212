# Abstract and netlists of the final layout, for integration

source [file join [file dirname [info script]] block_settings.tcl]

set views_dir $::env(VIEWS_DIR)
read_db [file join $::env(FLOW_DIR) final.odb]
set block [ord::get_db_block]
source [file join [file dirname [info script]] views_names.tcl]
source [file join [file dirname [info script]] views_cell.tcl]

# Supply pins
# The grid generator also makes pins of the M1 and M2 rails' and the M8
# straps' ends at the east and west edges. The abstract offers only the M9
# straps, where the SoC connects; the ends stay in the layout, under the
# abstract's obstructions.
set supply_pin_layer M9
set pruned 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                odb::dbBox_destroy $box
                incr pruned
            }
        }
    }
}
puts "Supply pin shapes left out of the abstract: $pruned"

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the
# SoC reaches the block only at its pins.
set abstract [file join $views_dir $view_cell.lef]
write_abstract_lef -bloat_occupied_layers $abstract
rename_cell $abstract {^(\s*(?:MACRO|FOREIGN|END) )NAME(\s|$)} 3

# Netlists
# Taps and fillers have no signal pin. The plain netlist leaves them out for
# simulation and timing; the power-aware one keeps every cell for LVS.
set physical_only {}
set physical_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        if {[$master getName] ni $physical_only} {
            lappend physical_only [$master getName]
        }
        incr physical_count
    }
}
set netlist [file join $views_dir $view_cell.v]
write_verilog -remove_cells $physical_only $netlist
rename_cell $netlist {^(module )NAME(\s|\(|$)} 1
set netlist [file join $views_dir ${view_cell}_pg.v]
write_verilog -include_pwr_gnd $netlist
rename_cell $netlist {^(module )NAME(\s|\(|$)} 1

# Counts that the read-back check compares the netlists with
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set counts [file join $views_dir reports abstract.txt]
set handle [open $counts w]
puts $handle "instances [llength [$block getInsts]]"
puts $handle "physical_only $physical_count"
puts $handle "physical_masters [lsort $physical_only]"
puts $handle "ports [llength [$block getBTerms]]"
puts $handle [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $handle
puts [exec cat $counts]
