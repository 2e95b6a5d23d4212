# Read-back check of the hand-off netlist, parasitics and constraints together

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "views: FAIL: $text"
}

read_lef $::env(VIEWS_TECH_LEF)
foreach path $::env(VIEWS_CELL_LEFS) {
    read_lef $path
}
foreach path $::env(VIEWS_CELL_LIBS) {
    read_liberty $path
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# Cell name in the parasitics and constraints
# OpenROAD reads a SPEF file of another design without a word and only warns
# about another current design, so a view of another block, or one left under
# the RTL's module name, would pass unseen.
set handle [open $::env(VIEWS_SPEF)]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
    fault "[file tail $::env(VIEWS_SPEF)] has no *DESIGN line in its header"
} elseif {$design ne $::env(VIEWS_TOP)} {
    fault "[file tail $::env(VIEWS_SPEF)] is for the design $design, not $::env(VIEWS_TOP)"
}
set handle [open $::env(VIEWS_SDC)]
set constraints [read $handle]
close $handle
foreach {- design} [regexp -all -inline -line {^\s*current_design\s+(\S+)} $constraints] {
    if {$design ne $::env(VIEWS_TOP)} {
        fault "[file tail $::env(VIEWS_SDC)] sets the current design $design, not $::env(VIEWS_TOP)"
    }
}

# Parasitics: every driven net annotated
read_spef $::env(VIEWS_SPEF)
set annotation [file join $::env(VIEWS_OUT) annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set report [read $handle]
close $handle
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers.\\n((?: +\\S+\\n)*)" $report -> count block]} {
        fault "no count of $kind drivers in $annotation"
        continue
    }

    # Drivers stand one to a line, each partially annotated one with its
    # loads indented below it
    set listed {}
    foreach {- pin} [regexp -all -inline -line {^ (\S+)$} $block] {
        lappend listed $pin
    }
    if {[llength $listed] != $count} {
        fault "$annotation lists [llength $listed] $kind drivers against a count of $count"
    }

    # An output that drives no net has nothing to annotate
    set dangling {}
    set missed {}
    foreach pin $listed {
        set found [get_pins -quiet $pin]
        if {[llength $found] == 1 && [$found net] eq "NULL"} {
            lappend dangling $pin
        } else {
            lappend missed $pin
        }
    }
    if {[llength $dangling]} {
        puts "views: note: [llength $dangling] outputs drive no net: [lrange $dangling 0 3] ..."
    }
    if {[llength $missed]} {
        fault "[llength $missed] $kind drivers with [file tail $::env(VIEWS_SPEF)], listed in $annotation"
    }
}

# Constraints: nothing in them that matches no object, and every endpoint constrained
utl::teeStringBegin
read_sdc $::env(VIEWS_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $messages]
if {[llength $unmatched]} {
    fault "[llength $unmatched] constraints that match nothing, first: [lindex $unmatched 0]"
}
set setup [file join $::env(VIEWS_OUT) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints > $setup
set handle [open $setup]
set report [read $handle]
close $handle
if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoints?} $report -> - count]} {
    fault "$count unconstrained endpoints with [file tail $::env(VIEWS_SDC)], listed in $setup"
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s with %s and %s, %d cells: setup WNS %.1f ps, hold WNS %.1f ps" \
    [file tail $::env(VIEWS_NETLIST)] [file tail $::env(VIEWS_SPEF)] [file tail $::env(VIEWS_SDC)] \
    [llength [get_cells *]] $setup_wns $hold_wns]
if {$faults > 0} {
    puts "views: FAIL: $faults faults"
    exit 1
}
puts "views: PASS: [file tail $::env(VIEWS_SPEF)] annotates every driver and [file tail $::env(VIEWS_SDC)] constrains every endpoint"
