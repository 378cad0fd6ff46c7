# Ventnor-AGU synthesis, flat, LVT at the SS corner

yosys -import
source flow/setup.tcl

set lvt_libs [cell_libs SS L]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Cells and the macro as black boxes
foreach lib [concat $lvt_libs [cell_libs SS R]] {
    read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# RTL
read_slang --top $design --blackboxed-module $macro_master {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
# Carry chains become Han-Carlson prefix trees, and ABC maps the rest for
# delay. The platform's FAx1/HAxp5 adder map is slower here, so it is left
# out, and the default ripple chain misses the clock by far.
synth -flatten -top $design -noabc -extra-map +/choices/han-carlson.v
opt -purge

# Register names
# Flops are named after the nets they drive before mapping, so that the
# netlist and the RTL can be matched register by register.
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
dfflibmap -liberty [lindex $lvt_libs end] {*}$dont_use_args
opt

# Logic, mapped for delay at the core clock
set clock_period_ps 1111
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraint "set_load 2.0"
close $constraint
set liberty_args {}
foreach lib $lvt_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Checks and reports
check -assert -mapped
tee -o $build_dir/1_synth.stat stat {*}$liberty_args -liberty [lindex [cell_libs SS R] end] -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
