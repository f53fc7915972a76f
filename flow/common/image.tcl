# Layout picture

source flow/common/open.tcl
read_stage place
set block [ord::get_db_block]
set out $build/place

# List each cell's outline by kind
set handle [open $out/picture.txt w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        TAPCELL* { continue }
        fakeregfile* { set kind macro }
        SDF* - DFF* { set kind flop }
        BUF* - INV* { set kind buffer }
        ICG* { set kind gate }
        default { set kind logic }
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $handle

# Draw it
exec klayout -zz -rd boxes=$out/picture.txt -rd image=$out/$design.png -r flow/common/image.py >@ stdout
