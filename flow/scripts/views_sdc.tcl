# Constraints view of one mode

source [file join [file dirname [info script]] views_load.tcl]

# Load every corner, so that the port budgets count from the register nearest the mean at all three
# The SRAMs have one view, which each corner reads again.
set mode $::env(VIEWS_MODE)
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_liberty $corner] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
read_db $views_db
set spef $views_dir/crm.spef
if {![file exists $spef]} {
  puts "views_sdc: FAIL no parasitics at $spef"
  exit 1
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
check_annotation views_sdc
read_mode_constraints $mode

# Report the mean clock arrivals and the chosen reference pins
foreach clock {clk ring_clk} {
  set means [lmap corner $corners {format "%s %.1f ps" $corner [mean_clock_arrival $clock $corner]}]
  puts "views_sdc: $clock mean arrival [join $means {, }]"
}
set referenced {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend referenced $clock
  puts "views_sdc: $mode budgets on $clock count from $pin"
}
if {[lsort -unique $referenced] ne {clk ring_clk}} {
  puts "views_sdc: FAIL the port budgets of $mode count from an ideal edge instead of a register of each clock"
  exit 1
}

# Write the constraints and state their units
# write_sdc leaves out set_units, and the chip's timing would otherwise read the times as ns.
set written $views_dir/crm_$mode.sdc.written
write_sdc -no_timestamp $written
set input [open $written]
set output [open $views_dir/crm_$mode.sdc w]
set units 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[string match "current_design *" $line]} {
    puts $output "set_units -time ps -capacitance fF"
    incr units
  }
}
close $input
close $output
file delete $written
if {$units != 1} {
  puts "views_sdc: FAIL no current_design line in the written constraints"
  exit 1
}
puts "views_sdc: PASS wrote $views_dir/crm_$mode.sdc"
