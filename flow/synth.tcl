# Synthesis
yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set period $::env(CLOCK_PERIOD_PS)

# Read kit cells as black boxes for the instantiated clock gates
foreach lib $::env(LIBS_SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read macros and hardened levels as black boxes
if {[info exists ::env(MACRO_LIBS_SS)]} {
  foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty -lib $lib
  }
}

# Read the RTL
read_slang -D SYNTHESIS --top $design {*}$::env(VERILOG_FILES)
hierarchy -check -top $design
setattr -unset init

# Flatten, marking each register's own wire so that it keeps its name over the ports that it feeds
yosys proc
flatten
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} {w:*} {%i}

# Run the coarse passes
synth -top $design -flatten -run :fine

# Map operators with fast carry chains, and leave gate mapping to one liberty pass
set lcu $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $lcu -run fine:check
opt -purge

# Name every register cell after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flip-flops to the flops that have scan twins
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# Map logic at the slow corner against the clock period
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(MIN_BUFFER) 0]"
puts $file "set_load 3.9"
close $file
set liberty {}
foreach lib $::env(LIBS_SS) {
  lappend liberty -liberty $lib
}
abc -D $period -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge

# Tie constants and buffer feed-throughs
splitnets
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)
opt_clean -purge

# Report and write the netlist
tee -o $build/reports/synth_stat.txt stat {*}$liberty
tee -o $build/reports/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
