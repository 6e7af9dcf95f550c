# Clock arrival at every register

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/settings_route.tcl
source $flow_scripts/load.tcl
source $flow_scripts/corners.tcl

# Time the layout on its own extraction
read_db $::env(ARRIVALS_ODB)
set block [ord::get_db_block]
read_spef -corner slow $::env(ARRIVALS_SPEF)
read_spef -corner fast $::env(ARRIVALS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $script_dir/../scripts/clock_report.tcl

# Write one line a clock pin: pin, clock, leaf net, mean arrival at SS and FF in ps
set file [open $::env(ARRIVALS_OUT) w]
set count 0
dict for {pin clocks} $arrivals {
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
  set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]}]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "arrivals: ERROR no net at $pin"
    exit 1
  }
  dict for {clock corners} $clocks {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      puts "arrivals: ERROR $pin lacks a corner of $clock"
      exit 1
    }
    set means {}
    foreach corner {slow fast} {
      lappend means [expr {([dict get $corners $corner max] + [dict get $corners $corner min]) / 2 * 1e12}]
    }
    puts $file [format "%s %s %s %.2f %.2f" $pin $clock [[$term getNet] getName] {*}$means]
    incr count
  }
}
close $file
puts "arrivals: wrote $count clock pin arrivals to $::env(ARRIVALS_OUT)"
