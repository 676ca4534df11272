set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/4_pdn.odb

# Each DFFHQNxN becomes the SDFHxN of its Vt. The platform's scan_replace
# crashes on ASAP7, so the swap is done here in the database. Scan enable
# goes to every flop, and each scan input is tied to its own QN until the
# chains are stitched by location after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$enable eq "NULL"} {
  error "no net for scan enable port $::env(SCAN_ENABLE_PORT)"
}

set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
      incr plain
      puts "no scan twin: [$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # dbInst swapMaster refuses masters with other pins, so the flop is
  # replaced by a new instance of the same name on the same nets.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped swapped, $plain without a scan twin"
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db $build/5_scan.odb
