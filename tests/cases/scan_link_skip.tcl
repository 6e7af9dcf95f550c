#!/usr/bin/env tclsh
# Scan chain with a skipped flop

if {[llength $argv] != 5} {
  puts "scan_link_skip: usage: scan_link_skip.tcl NETLIST CHAINS CHAIN POSITION OUT_NETLIST"
  exit 1
}
lassign $argv netlist_path chains_path chain position out_path

# Find the flop at the position and the one before it
set names {}
set file [open $chains_path]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> line_chain line_position name] && $line_chain == $chain} {
    dict set names $line_position [string map {\\ {}} $name]
  }
}
close $file
if {$position < 1 || ![dict exists $names $position]} {
  puts "scan_link_skip: chain $chain has no flop at position $position with one before it"
  exit 1
}
set victim [dict get $names $position]
set skipped [dict get $names [expr {$position - 1}]]

# Find the scan input line of each of the two flops
set file [open $netlist_path]
set lines [split [read $file] \n]
close $file
set instance ""
set scan_lines {}
set index 0
foreach line $lines {
  if {[regexp {^\s*[A-Za-z]\w*\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance $name
  }
  if {($instance eq $victim || $instance eq $skipped) && [regexp {\.SI\(([^)]*)\)} $line -> net]} {
    dict set scan_lines $instance [list $index $net]
  }
  incr index
}
foreach name [list $victim $skipped] {
  if {![dict exists $scan_lines $name]} {
    puts "scan_link_skip: no scan input found for $name"
    exit 1
  }
}

# Feed the flop from the skipped flop's scan input
lassign [dict get $scan_lines $victim] victim_index victim_net
set skipped_net [lindex [dict get $scan_lines $skipped] 1]
set line [lindex $lines $victim_index]
lset lines $victim_index [string map [list ".SI($victim_net)" ".SI($skipped_net)"] $line]
set file [open $out_path w]
puts -nonewline $file [join $lines \n]
close $file
puts "scan_link_skip: chain $chain position $position ($victim) now takes $skipped_net and skips $skipped"
puts "scan_link_skip: wrote $out_path"
