# reads a UPF file on a linked netlist with OpenROAD's read_upf, and checks
# every name it gives against the netlist

foreach lef $::env(UPF_LEFS) {
  read_lef $lef
}
read_verilog $::env(UPF_NETLIST)
link_design $::env(UPF_DESIGN)
set block [ord::get_db_block]

set errors 0
proc complain {message} {
  global errors
  incr errors
  puts "UPF-CHECK ERROR: $message"
}

proc key_value {arguments key} {
  set index [lsearch -exact $arguments $key]
  if {$index < 0} {
    return ""
  }
  return [lindex $arguments [expr {$index + 1}]]
}

proc without_keys {arguments keys} {
  set kept {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $keys} {
      incr index
    } else {
      lappend kept $word
    }
  }
  return $kept
}

# the database keeps the brackets of an escaped Verilog name behind backslashes
proc find_inst {name} {
  return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

proc find_pin {name} {
  global block
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || $slash < 0} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# supply commands that OpenROAD does not implement: recorded and checked here
set supply_ports {}
set supply_nets {}
array set port_states {}
array set pst_supplies {}
set unimplemented {}

proc upf_version {version} {
  lappend ::unimplemented upf_version
  if {$version ne "2.1"} {
    complain "UPF version $version, 2.1 expected"
  }
}

proc create_supply_port {name args} {
  lappend ::unimplemented create_supply_port
  lappend ::supply_ports $name
}

proc create_supply_net {name args} {
  lappend ::unimplemented create_supply_net
  lappend ::supply_nets $name
}

proc connect_supply_net {net args} {
  lappend ::unimplemented connect_supply_net
  if {$net ni $::supply_nets} {
    complain "connect_supply_net: no supply net $net"
  }
  foreach port [key_value $args -ports] {
    if {$port in $::supply_ports} {
      continue
    }
    set pin [find_pin $port]
    if {$pin eq "NULL"} {
      complain "connect_supply_net: no pin $port"
    } elseif {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      complain "connect_supply_net: $port is not a supply pin"
    }
  }
}

proc set_domain_supply_net {domain args} {
  lappend ::unimplemented set_domain_supply_net
  if {[$::block findPowerDomain $domain] eq "NULL"} {
    complain "set_domain_supply_net: no domain $domain"
  }
  foreach key {-primary_power_net -primary_ground_net} {
    if {[key_value $args $key] ni $::supply_nets} {
      complain "set_domain_supply_net: no supply net [key_value $args $key]"
    }
  }
}

proc add_port_state {port args} {
  lappend ::unimplemented add_port_state
  if {$port ni $::supply_ports} {
    complain "add_port_state: no supply port $port"
  }
  for {set index 0} {$index < [llength $args]} {incr index 2} {
    lappend ::port_states($port) [lindex [lindex $args [expr {$index + 1}]] 0]
  }
}

proc create_pst {name args} {
  lappend ::unimplemented create_pst
  set ::pst_supplies($name) [key_value $args -supplies]
  foreach supply $::pst_supplies($name) {
    if {![info exists ::port_states($supply)]} {
      complain "create_pst: $supply has no port states"
    }
  }
}

proc add_pst_state {name args} {
  lappend ::unimplemented add_pst_state
  set pst [key_value $args -pst]
  set states [key_value $args -state]
  if {![info exists ::pst_supplies($pst)]} {
    complain "add_pst_state: no table $pst"
    return
  }
  if {[llength $states] != [llength $::pst_supplies($pst)]} {
    complain "add_pst_state $name: [llength $states] states for [llength $::pst_supplies($pst)] supplies"
    return
  }
  foreach supply $::pst_supplies($pst) state $states {
    if {$state ni $::port_states($supply)} {
      complain "add_pst_state $name: $supply has no state $state"
    }
  }
}

# OpenROAD's own commands, after the names they take are checked
rename create_power_domain openroad_create_power_domain
proc create_power_domain {name args} {
  foreach element [key_value $args -elements] {
    if {$element ne "." && [$::block findInst $element] eq "NULL"} {
      complain "create_power_domain $name: no instance $element"
    }
  }
  openroad_create_power_domain $name {*}$args
}

# OpenROAD's set_isolation takes neither -elements nor -instance. Both are
# checked here against the netlist and left out of the call.
set isolated_pins {}
set isolation_cells {}
rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
  set domain [key_value $args -domain]
  set applies_to [key_value $args -applies_to]
  set signal [$::block findNet [key_value $args -isolation_signal]]
  if {[$::block findPowerDomain $domain] eq "NULL"} {
    complain "set_isolation $name: no domain $domain"
  }
  if {$signal eq "NULL"} {
    complain "set_isolation $name: no net [key_value $args -isolation_signal]"
  }
  if {[key_value $args -clamp_value] ne "0" || [key_value $args -isolation_sense] ne "low"} {
    complain "set_isolation $name: an AND2 clamp holds 0 while its enable is low"
  }
  set elements [key_value $args -elements]
  set named {}
  foreach pair [key_value $args -instance] {
    lassign $pair cell_name port
    lappend named $port
    lappend ::isolation_cells [string map {[ \\[ ] \\]} $cell_name]
    set cell [find_inst $cell_name]
    set pin [find_pin $port]
    if {$cell eq "NULL" || $pin eq "NULL"} {
      complain "set_isolation $name: no cell $cell_name or no pin $port"
      continue
    }
    if {[[$cell getMaster] getName] ne "AND2x2_ASAP7_75t_R"} {
      complain "set_isolation $name: $cell_name is a [[$cell getMaster] getName]"
      continue
    }
    if {[[$cell findITerm B] getNet] ne $signal} {
      complain "set_isolation $name: $cell_name is not enabled by [key_value $args -isolation_signal]"
    }
    set side [expr {$applies_to eq "inputs" ? "Y" : "A"}]
    set cell_net [[$cell findITerm $side] getNet]
    if {$cell_net eq "NULL" || $cell_net ne [$pin getNet]} {
      complain "set_isolation $name: $cell_name/$side is not on the net of $port"
    }
    if {$port ni $elements} {
      complain "set_isolation $name: $port has a cell but is not an element"
    }
  }
  foreach port $elements {
    if {$port ni $named} {
      complain "set_isolation $name: element $port has no cell"
    }
  }
  lappend ::isolated_pins {*}$elements
  puts "set_isolation $name: [llength $elements] pins, [llength $named] cells"
  openroad_set_isolation $name {*}[without_keys $args {-elements -instance}]
}

read_upf -file $::env(UPF_FILE)

# every clamp named once, and every signal pin of the switched domain but its clock isolated once
foreach list {isolated_pins isolation_cells} {
  set duplicates [expr {[llength [set $list]] - [llength [lsort -unique [set $list]]]}]
  if {$duplicates > 0} {
    complain "$duplicates names appear twice in $list"
  }
}
set clamps 0
foreach inst [$block getInsts] {
  if {[string match u_clamp_* [$inst getName]]} {
    incr clamps
    if {[$inst getName] ni $isolation_cells} {
      complain "clamp cell [$inst getName] is not named as isolation"
    }
  }
}
set switched_pins 0
foreach domain [$block getPowerDomains] {
  foreach element [$domain getElements] {
    set inst [$block findInst $element]
    if {$element eq "." || $inst eq "NULL"} {
      continue
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "core_clk"} {
        continue
      }
      incr switched_pins
      if {"$element/[$mterm getName]" ni $isolated_pins} {
        complain "$element/[$mterm getName] is not isolated"
      }
    }
  }
}

file mkdir [file dirname $::env(UPF_OUT)]
write_upf $::env(UPF_OUT)
puts "domains: [llength [$block getPowerDomains]], isolation strategies: [llength [$block getIsolations]], clamp cells: $clamps, switched signal pins: $switched_pins"
puts "recorded without OpenROAD support: [lsort -unique $unimplemented]"
if {$errors > 0} {
  puts "UPF CHECK FAIL: $errors errors in $::env(UPF_FILE)"
  exit 1
}
puts "UPF CHECK PASS: $::env(UPF_FILE)"
