set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
file mkdir $out

# one corner a session
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design shp_top

# parasitics
# Every slice copy takes the one slice SPEF under its own instance path.
read_spef $::env(TOP_SPEF)
set slices [get_cells u_slice_*]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Port budgets count from the mean clock arrival at the top's own registers.
# Sign-off reads the slices as hardened blocks and leaves them out of that
# mean, while a flat session sees their flops too. So the slices' registers
# are left out while the SDC sets its delays.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {![string match u_slice_*/* [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set top_mean [mean_clock_arrival core_clk]
rename ::sta::all_registers ""
rename ::sta::all_registers_flat ::sta::all_registers
puts [format "flat: core_clk mean arrival %.1f at the top's registers, %.1f at all" $top_mean [mean_clock_arrival core_clk]]
set_propagated_clock [all_clocks]

set report $out/${mode}_${corner}.rpt
# the paths below are appended, so the report starts empty in every session
close [open $report w]
report_parasitic_annotation -report_unannotated > $out/${mode}_${corner}_annotation.rpt

# Drivers without parasitics, sorted by what they drive: a net that nothing
# reads (the clock tree's dummy loads, unread register file outputs, the
# scan outputs' old tie net), or a net with a load, an output port or a
# pin of a hierarchical instance on it, whose paths are then timed without
# their wires. Only the second kind fails the judge.
proc classify_unannotated {report out} {
  set unread 0
  set timed {}
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    set loads 0
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name && ([get_property $other direction] eq "input" || [get_property $other is_hierarchical])} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr unread
    } else {
      lappend timed $name
    }
  }
  close $handle
  set handle [open $out w]
  puts $handle "unread $unread"
  puts $handle "timed [llength $timed]"
  foreach name $timed {
    puts $handle "timed driver $name"
  }
  close $handle
}
classify_unannotated $out/${mode}_${corner}_annotation.rpt $out/${mode}_${corner}_unannotated.txt

# worst paths by group
set slice_inputs [get_pins -filter "direction == input" u_slice_*/*]
set slice_outputs [get_pins -filter "direction == output" u_slice_*/*]
set groups [list all {} into_slices [list -through $slice_inputs] out_of_slices [list -through $slice_outputs]]
set summary {}
foreach {name selection} $groups {
  foreach {check flag} {setup max hold min} {
    set paths [find_timing_paths {*}$selection -path_delay $flag -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend summary [format "%-14s %-5s %s" $name $check "none"]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend summary [format "%-14s %-5s %9.1f" $name $check $slack]
    report_checks {*}$selection -path_delay $flag -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $report
  }
}

# totals
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
lappend summary [format "%-14s %-5s %9.1f" tns setup $setup_tns]
lappend summary [format "%-14s %-5s %9.1f" tns hold $hold_tns]
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

set handle [open $out/${mode}_${corner}.summary w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
