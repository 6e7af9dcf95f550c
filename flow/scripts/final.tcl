# Fill, final database and timing from extraction

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/settings_route.tcl
source $script_dir/load.tcl
source $script_dir/corners.tcl

read_db $::env(PNR_DIR)/6_repair.odb
set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement $filler_masters
global_connect
check_placement -verbose

# Rename nets that carry a port's name without being on that port
# Placement buffers the scan outputs by moving each port onto a new net, and the old net kept
# the port's name. The netlist writer then joins the two, and sign-off found 8 loops and 8 nets
# with fighting drivers on scan_out in run 14.
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename "[string map {[ _ ] ""} [$port getName]]_internal"
    incr renamed
  }
}
puts "final: $renamed nets named like a port they are not on renamed"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
write_verilog $::env(PNR_DIR)/6_final.v
puts "final: wrote $::env(PNR_DIR)/6_final.odb, .def and .v"

# Extract, and read the parasitics into each corner
# The constraints are read after the parasitics, so that the port budgets count from the
# mean arrival of the extracted tree.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_DIR)/6_final.spef
read_spef -corner slow $::env(PNR_DIR)/6_final.spef
read_spef -corner fast $::env(PNR_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# Report timing at both corners
file mkdir $::env(PNR_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/6_final_drv.rpt
puts [format "final: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps from extraction" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Swap the data cells of late paths to SLVT
# A flavor swap keeps the cell's footprint and pins, so the routed wires stay as they are. Flops
# and the clock tree keep their Vt. Extraction has dropped the router's patches from this
# session, so a second session applies the swaps to the database written above.
set swap_margin 3.0
set swap_rounds 4
set swaps {}
for {set round 1} {$round <= $swap_rounds && [sta::worst_slack_cmd max] * 1e12 < $swap_margin} {incr round} {
  set before [llength $swaps]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$swap_margin * 1e-12}]] {
    foreach pin [lrange [[$end path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        break
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        break
      }
      if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast] && [set twin [[ord::get_db] findMaster $fast]] ne "NULL"} {
        $inst swapMaster $twin
        lappend swaps [$inst getName] $fast
      }
    }
  }
  if {[llength $swaps] == $before} {
    break
  }
}
if {[llength $swaps]} {
  set file [open $::env(PNR_DIR)/6_final_swaps.txt w]
  foreach {name fast} $swaps {
    puts $file "$name $fast"
  }
  close $file
  if {[catch {exec env PNR_SWAPS=$::env(PNR_DIR)/6_final_swaps.txt openroad -exit -no_splash -threads 4 \
      $script_dir/final_swap.tcl > $::env(PNR_DIR)/logs/6_final_swap.log 2>@1}]} {
    puts "final: ERROR the swap session failed, see $::env(PNR_DIR)/logs/6_final_swap.log"
    exit 1
  }
  puts [exec grep {^final_swap: } $::env(PNR_DIR)/logs/6_final_swap.log]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/6_final_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/reports/6_final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/6_final_drv.rpt
}
puts [format "final: %d data cells of late paths swapped to SLVT; WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
  [expr {[llength $swaps] / 2}] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
if {[sta::worst_slack_cmd min] < 0} {
  puts "final: ERROR the swaps left a hold miss"
  exit 1
}

source $script_dir/../../scripts/clock_report.tcl
source $script_dir/../../scripts/loop_slack.tcl
