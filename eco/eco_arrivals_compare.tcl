# Clock arrival of the ECO layout against the base

# Read an arrival file into a dict of pin and clock
proc read_arrivals {path} {
  set arrivals {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      puts "arrivals: ERROR unread line in $path: $line"
      exit 1
    }
    lassign $line pin clock leaf slow fast
    dict set arrivals "$pin $clock" [list $leaf $slow $fast]
  }
  close $file
  if {![dict size $arrivals]} {
    puts "arrivals: ERROR $path holds no arrival"
    exit 1
  }
  return $arrivals
}

set base_path $::env(ARRIVALS_BASE)
set eco_path $::env(ARRIVALS_ECO)
set base [read_arrivals $base_path]
set eco [read_arrivals $eco_path]

# Name the leaves that gained a clock pin
set gained {}
dict for {key fields} $eco {
  if {![dict exists $base $key]} {
    dict set gained [lindex $fields 0] 1
  }
}
puts "arrivals: [dict size $gained] leaves gained a clock pin: [join [lsort [dict keys $gained]] {, }]"

# Give the largest move at each corner, apart for leaves that gained a pin
set moves {}
set means {}
dict for {key fields} $base {
  lassign $key pin clock
  if {![dict exists $eco $key]} {
    puts "arrivals: ERROR $pin of $clock is missing from the ECO layout"
    exit 1
  }
  lassign $fields leaf base_slow base_fast
  lassign [dict get $eco $key] eco_leaf eco_slow eco_fast
  set group [expr {[dict exists $gained $eco_leaf] ? "gained" : "unchanged"}]
  foreach corner {slow fast} before [list $base_slow $base_fast] after [list $eco_slow $eco_fast] {
    set move [expr {$after - $before}]
    if {![dict exists $moves $group $corner] || abs($move) > abs([lindex [dict get $moves $group $corner] 0])} {
      dict set moves $group $corner [list $move $pin $clock]
    }
    dict lappend means "$clock $corner" [list $before $after]
  }
}
foreach group {unchanged gained} {
  foreach corner {slow fast} {
    if {[dict exists $moves $group $corner]} {
      lassign [dict get $moves $group $corner] move pin clock
      puts [format "arrivals: %s leaves, largest move at %s %+.2f ps, %s (%s)" $group $corner $move $pin $clock]
    }
  }
}
foreach key [lsort [dict keys $means]] {
  set before 0.0
  set after 0.0
  foreach pair [dict get $means $key] {
    set before [expr {$before + [lindex $pair 0]}]
    set after [expr {$after + [lindex $pair 1]}]
  }
  set count [llength [dict get $means $key]]
  puts [format "arrivals: %s mean %.2f ps in the base, %.2f ps in the ECO layout, over %d pins" \
    $key [expr {$before / $count}] [expr {$after / $count}] $count]
}
