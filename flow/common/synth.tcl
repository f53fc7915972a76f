# Synthesis

yosys -import
set design $::env(FLOW_DESIGN)
set out build/$design/synth
source build/tech/tech.tcl
source flow/$design/setup.tcl
file mkdir $out

# Read cells and macros as black boxes
puts "synth: reading Liberty"
foreach lib [concat $tech(synth_libs) $tech(macro_libs)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
puts "synth: elaborating $top"
read_slang -D SYNTHESIS --threads $threads --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Coarse synthesis, flat
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc
opt_clean -purge

# Name registers after the signals they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops, never to a flop without a scan twin
set dont_use {}
foreach pattern $tech(dont_use,synth) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $tech(synth_dff_lib) {*}$dont_use
opt

# Map logic for delay at the clock period
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $tech(buffer) 0]"
puts $handle "set_load $tech(abc_load)"
close $handle
set liberty_args {}
foreach lib $tech(synth_libs) {
    lappend liberty_args -liberty $lib
}
setundef -zero
puts "synth: mapping logic at $clock_period ps"
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tech(tie_hi) -locell {*}$tech(tie_lo)
insbuf -buf {*}$tech(buffer)
opt_clean -purge

# Check and report
tee -o $out/synth_check.rpt check -assert -mapped
set stat_args {}
foreach lib [concat $tech(synth_libs) $tech(macro_libs)] {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
puts "synth: wrote $out/synth.v"
