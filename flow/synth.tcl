yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# libraries
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -ignore_miss_func $lib
}

# rtl
# Macros come from their Liberty and hardened blocks stay boxes, so their
# behavioural models and RTL are read for the ports only.
set slang_args [list --top $design -j 4]
foreach module [concat $::env(MACRO_NAMES) $::env(SYNTH_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
foreach param $::env(SYNTH_PARAMS) {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach module $::env(MACRO_NAMES) {
  setattr -set keep 1 t:$module
}

# generic synthesis
# Carry chains are mapped as Han-Carlson prefix trees, which are shallower
# than the default Brent-Kung trees at a small cost in area.
synth -top $design -flatten -booth -noabc -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $design -flatten -booth -noabc -run fine:
opt_clean -purge

# flops
# Every flop must become a DFFHQN that the scan step can swap for SDFH.
# Asynchronous resets and latches have no such twin and stop the run here.
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire -suffix _reg {t:$_DFF_P_}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use_args
opt

# mapping for delay at the slow corner
set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD) -constr $constr {*}$liberty_args {*}$dont_use_args

# clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge
check -assert

foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
