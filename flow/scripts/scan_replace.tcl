# Scan flop replacement

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl

read_db $::env(PNR_DIR)/3_pins.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin by hand, because scan_replace crashes on this platform
set replaced {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> drive flavor]} {
    if {[regexp $flop_name_pattern [$master getName]]} {
      lappend missing "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster [format $scan_twin_format $drive $flavor]]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr replaced "[$master getName] -> [$twin getName]"
}

# Stop on any flop left without a scan twin
if {[llength $missing]} {
  foreach flop [lrange $missing 0 19] {
    puts "scan: ERROR no scan twin for $flop"
  }
  puts "scan: ERROR [llength $missing] flops have no scan twin"
  exit 1
}
set total 0
dict for {swap count} $replaced {
  puts [format "scan: %6d %s" $count $swap]
  incr total $count
}
puts "scan: $total flops replaced, SE on [$scan_enable getName], SI open until stitching"

global_connect
write_db $::env(PNR_DIR)/3_scan.odb
puts "scan: wrote $::env(PNR_DIR)/3_scan.odb"
