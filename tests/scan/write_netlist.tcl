# Stitched netlist from a database

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
puts "scan: reading $database"
read_db $database

# Leave out taps, fillers and decaps, which have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "scan: wrote $netlist"
