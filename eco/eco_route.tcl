# Route of the released nets with every other wire held

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/settings_route.tcl
source $flow_scripts/load.tcl
source $script_dir/eco_wires.tcl

set route_dir $::env(ECO_ROUTE_DIR)

# Read the layout from DEF
# Nets made special in a database read by read_db crash the router, so this session reads
# the layout from DEF.
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set released {}
set file [open $route_dir/released.txt]
while {[gets $file name] >= 0} {
  dict set released $name 1
}
close $file

# Clear the wires of the nets to route
# A later round reads the layout that the round before wrote, in which they are still routed.
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco_route: ERROR no net $name in the layout"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Turn a routed net into a special net with the same shapes
proc hold_net {net} {
  set wire [$net getWire]
  lassign [wire_shapes $wire] boxes vias
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  foreach via $vias {
    lassign $via master x y
    odb::dbSBox_create $swire $master $x $y NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return [expr {[llength $boxes] + [llength $vias]}]
}

# Hold every routed net that is not released
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $released [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
if {[llength $unrouted]} {
  puts "eco_route: ERROR [llength $unrouted] nets are neither routed nor released: [lrange $unrouted 0 9]"
  exit 1
}
puts "eco_route: [dict size $released] nets to route, $held nets held with $held_shapes shapes"

# Route the released nets on their guides
# The layers are bounded, because with the held wires in the way the router took two nets up
# to M8 in run 26.
read_guides $route_dir/released.guide
set start [clock seconds]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
detailed_route -output_drc $route_dir/drc.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
puts "eco_route: routed in [expr {[clock seconds] - $start}] s"
set report [open $route_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco_route: $markers routing violations"
write_def $route_dir/routed.def
