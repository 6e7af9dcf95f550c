# Clock arrival at the base's leaves

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/settings_route.tcl
source $flow_scripts/load.tcl
source $flow_scripts/corners.tcl

# Time the base on its own extraction
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $script_dir/../scripts/clock_report.tcl

# Average the core clock's arrival over each leaf's registers
set sums {}
dict for {pin clocks} $arrivals {
  if {![dict exists $clocks clk slow] || ![dict exists $clocks clk fast]} {
    continue
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set slow [dict get $clocks clk slow]
  set fast [dict get $clocks clk fast]
  dict lappend sums [[[$inst findITerm CLK] getNet] getName] \
    [expr {([dict get $slow max] + [dict get $slow min]) / 2 * 1e12}] \
    [expr {([dict get $fast max] + [dict get $fast min]) / 2 * 1e12}]
}

# Write one line a leaf: name, mean arrival at SS and FF in ps, driver place in DBU
set file [open $::env(ECO_LEAVES) w]
dict for {leaf times} $sums {
  set driver [[$block findNet $leaf] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set slow 0.0
  set fast 0.0
  foreach {slow_time fast_time} $times {
    set slow [expr {$slow + $slow_time}]
    set fast [expr {$fast + $fast_time}]
  }
  set count [expr {[llength $times] / 2}]
  puts $file [format "%s %.1f %.1f %d %d" $leaf [expr {$slow / $count}] [expr {$fast / $count}] \
    {*}[[$driver getInst] getLocation]]
}
close $file
puts "eco_leaves: wrote [dict size $sums] leaves to $::env(ECO_LEAVES)"
