# Clock tree figures
# Sourced in a session that holds the design, its constraints with propagated clocks and
# its parasitics. Prints the latency at every register and SRAM clock pin for each clock
# and corner, the skew at the registers on port paths and the hold buffer count.

# Give the latest and earliest arrival of each clock and corner at a clock pin
proc clock_pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      dict set found $clock $corner $side [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  return $found
}

# Collect arrivals at register and SRAM clock pins
sta::worst_slack_cmd max
set clock_pins [sta::all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_pins [sta::find_pin "[$inst getName]/$macro_clock_pin"]
  }
}
set arrivals {}
foreach pin $clock_pins {
  dict set arrivals [get_full_name $pin] [clock_pin_arrivals $pin]
}
if {![dict size $arrivals]} {
  puts "clock_report: ERROR no clock pin has a propagated arrival"
  exit 1
}

# Find the registers on port paths
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  lappend data_inputs $port
}
set top [sta::top_instance]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[$pin instance] ne $top} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin instance] ne $top} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# Report latency, spread and port register skew per clock and corner
set all_latency {}
set port_latency {}
set macro_latency {}
dict for {pin clocks} $arrivals {
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  dict for {clock corners} $clocks {
    dict for {corner sides} $corners {
      set mean [expr {([dict get $sides max] + [dict get $sides min]) / 2}]
      dict lappend all_latency "$clock $corner" $mean
      if {[dict exists $port_registers $inst]} {
        dict lappend port_latency "$clock $corner" $mean
      }
      if {[string match *u_macro* $inst]} {
        dict lappend macro_latency "$clock $corner" $mean
      }
    }
  }
}
dict for {key all} $all_latency {
  lassign $key clock corner
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "clock_report: %s %s %d pins, latency min %.1f mean %.1f max %.1f ps" $clock $corner [llength $all] \
    [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}]]
  if {[dict exists $macro_latency $key]} {
    set macro [dict get $macro_latency $key]
    puts [format "clock_report: %s %s %d SRAM clock pins, latency min %.1f max %.1f ps" $clock $corner [llength $macro] \
      [expr {[tcl::mathfunc::min {*}$macro] * 1e12}] [expr {[tcl::mathfunc::max {*}$macro] * 1e12}]]
  }
  if {[dict exists $port_latency $key]} {
    set port [dict get $port_latency $key]
    puts [format "clock_report: %s %s %d port registers, from %+.1f to %+.1f ps of the mean" $clock $corner [llength $port] \
      [expr {([tcl::mathfunc::min {*}$port] - $mean) * 1e12}] [expr {([tcl::mathfunc::max {*}$port] - $mean) * 1e12}]]
  }
}

# Count hold buffers
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "clock_report: $hold_buffers hold buffers"
