# Net names shared by the netlist and the parasitics

# A buffer that repair puts behind a port can leave the port's name on the
# net inside it, while the port itself moves to a new net. The netlist
# writer then renames the inner net and the parasitics keep its name, so
# the two views would disagree. Every session that writes either view gives
# such a net the same new name first.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set inner [[ord::get_db_block] findNet $name]
    if {$inner eq "NULL" || $inner eq [$bterm getNet]} {
        continue
    }
    set new_name [string map {[ _ ] {}} $name]_inner
    if {[[ord::get_db_block] findNet $new_name] ne "NULL"} {
        error "net $new_name already exists, so the inner net of port $name cannot take that name"
    }
    $inner rename $new_name
    puts "Net $name behind its port renamed $new_name"
}
