# Cell name of the hand-off views

# The views carry the block's name, which can differ from the RTL's top
# module (rcal2 is built from the module rcal), while the router names every
# view after the module. Each view is written as the router writes it, and
# the lines that name the cell are renamed afterwards.
set view_cell $::env(VIEWS_CELL)
set design_name [[ord::get_db_block] getName]

# Renames the cell on the first count lines that match pattern, in which
# NAME stands for the module's name between two groups that are kept. The
# rest of the file is copied unread, since a SPEF file runs to 200 MB.
proc rename_cell {path pattern count} {
    global view_cell design_name
    if {$view_cell eq $design_name} {
        return
    }
    set expression [string map [list NAME $design_name] $pattern]
    set input [open $path]
    set output [open $path.renamed w]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    set renamed 0
    while {$renamed < $count && [gets $input line] >= 0} {
        incr renamed [regsub $expression $line "\\1$view_cell\\2" line]
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {$renamed < $count} {
        file delete $path.renamed
        error "[file tail $path] names $design_name on $renamed lines that match '$pattern', expected $count"
    }
    file rename -force $path.renamed $path
    puts "Cell $design_name renamed $view_cell on $count lines of [file tail $path]"
}
