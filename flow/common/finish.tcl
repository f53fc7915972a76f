# Fill and hand-off files

source flow/common/open.tcl
source flow/common/backend.tcl
set out [stage_dir final]
read_corners
read_stage eco
set_layers
set ::clock_tree_built 1

# Fill every free site with plain fillers of every threshold flavour, so that each gap gets
# the implant of its neighbours. Decap cells carry M1 and could break spacing to the routed wires.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_stage final
write_def $out/final.def

# Write the netlist without taps and fillers, keeping the tie cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out/final.v

# Stream the layout with the kit's cells, whose layouts lie beside their LEFs. The window banks
# have no layout and stay empty. KLayout finds the LEFs relative to the DEF's folder.
set layouts {}
foreach lef $tech(cell_lefs) {
    regsub {/lef/(.*)_1x_(\w+)\.lef$} $lef {/gds/\1_\2.gds} layout
    lappend layouts $layout
}
if {[info exists macro_layouts]} {
    lappend layouts {*}$macro_layouts
}
set lefs [concat $tech(tech_lef) $tech(cell_lefs) $tech(macro_lefs)]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $tech(platform)/KLayout/asap7.lyt \
    --output $out/final.lyt --lef-files {*}$lefs --reference-dir $out >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
exec klayout -zz -rd design_name=$top -rd in_def=$out/final.def -rd in_files=[join $layouts] \
    -rd tech_file=$out/final.lyt -rd layer_map= -rd seal_file= -rd out_file=$out/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote $out/final.gds"

# Extract, then read the constraints, whose port budgets follow the extracted clock arrival,
# and time
extract_corners $out/final.spef
read_constraints $sdc_flow
report_stage final
report_paths final
