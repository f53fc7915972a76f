# Scan flop insertion

source flow/common/open.tcl
set out [stage_dir scan]
read_physical
read_verilog $build/synth/synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its scan twin
set twins [dict create]
foreach {flop twin} $tech(scan_flops) {
    dict set twins $flop $twin
}

# Find the stage behind each synchronizer's first stage, through inverters and
# buffers. Flattening names that flop after the signal it drives, so the name
# patterns alone would put it on a chain.
set second_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *u_sync_*first_stage* $name]} {
        continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set load [$term getInst]
            set load_master [[$load getMaster] getName]
            if {[string match INV* $load_master] || [string match BUF* $load_master]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[string match DFF* $load_master] && [[$term getMTerm] getName] eq "D"} {
                lappend second_stages [$load getName]
            }
        }
    }
}

# Swap flops for scan flops in place; SI stays open until stitching
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped [dict create]
set kept {}
set unscannable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[a-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
        continue
    }
    if {![dict exists $twins $base]} {
        if {[string match DFF* $base]} {
            lappend unscannable "[$inst getName] $master"
        }
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$name in $second_stages} {
        set excluded 1
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [dict get $twins $base]$suffix
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable_net
    dict incr swapped "$master $twin"
}

# Report
set handle [open $out/scan.rpt w]
puts $handle "Flops swapped for scan flops"
dict for {pair count} $swapped {
    puts $handle [format "  %-26s %-26s %6d" {*}$pair $count]
}
puts $handle "Flops kept off the chains: [llength $kept]"
foreach name $kept {
    puts $handle "  $name"
}
puts $handle "Flops without a scan twin: [llength $unscannable]"
foreach entry $unscannable {
    puts $handle "  $entry"
}
close $handle
puts "scan: swapped [tcl::mathop::+ 0 {*}[dict values $swapped]] flops, kept [llength $kept], [llength $unscannable] without a twin"

# Write the scan netlist and database
write_verilog $build/synth/scan.v
write_stage scan
