yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner libraries, lvt first
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $liberty {
  read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, so flops stay on DFFHQN and the scan swap can replace every one
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# the slice's register files are known by their views, so its RTL elaborates
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty -lib $lib_dir/$macro.lib
}

# design, slice kept as a black box
read_slang {*}$::env(TOP_RTL) {*}$::env(SLICE_PORTS_RTL) \
  --top $::env(TOP_MODULE) --blackboxed-module shp_slice
hierarchy -check -top $::env(TOP_MODULE)

synth -flatten -top $::env(TOP_MODULE) -run :fine
opt -full
techmap
opt -fast

# flops are named after the register they hold, which the crossing checks and timing reports read
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01
yosys rename -wire -suffix _reg {t:$_DFF_*}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check
tee -o $::env(REPORT_DIR)/synth_stat.txt stat {*}$liberty_args

# the slice netlist view has no parameters: the slice is a hardened block,
# instantiated with its defaults, and the black box keeps what elaboration saw
setparam -unset DIVIDERS -unset IMMEDIATE_BITS -unset d t:shp_slice
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_NETLIST)
