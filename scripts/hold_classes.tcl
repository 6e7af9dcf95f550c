# Hold buffers by path class

set odb_file $::env(HOLD_ODB)
read_db $odb_file
set block [ord::get_db_block]

# Find the clock root that drives a register's clock pin
proc clock_group {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      set hops 0
      while {$net ne "NULL" && $hops < 40} {
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "port" }
        set cell [[$driver getInst] getMaster]
        set name [$cell getName]
        if {[string match ICG* $name]} { return [[$driver getInst] getName] }
        set input "NULL"
        foreach term [[$driver getInst] getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term }
        }
        if {$input eq "NULL"} { return "none" }
        set net [$input getNet]
        incr hops
      }
      return "ungated"
    }
  }
  return "none"
}

# Walk each hold chain forward to its sinks and back to its source
proc is_hold {inst} { string match hold* [$inst getName] }

set classes [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  if {[dict exists $seen [$inst getName]]} { continue }

  # back to the chain's source
  set head $inst
  while 1 {
    set input "NULL"
    foreach term [$head getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term }
    }
    set net [$input getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver ne "" && [is_hold [$driver getInst]]} {
      set head [$driver getInst]
    } else {
      break
    }
  }
  if {$driver eq ""} {
    set source "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    set source [$driver getInst]
  }

  # forward over the whole tree of hold buffers
  set queue [list $head]
  set count 0
  set sinks {}
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$buffer getName]]} { continue }
    dict set seen [$buffer getName] 1
    incr count
    foreach term [$buffer getITerms] {
      if {![$term isOutputSignal]} { continue }
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} { continue }
        if {[is_hold [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend sinks $load
        }
      }
      foreach bterm [[$term getNet] getBTerms] { lappend sinks "port" }
    }
  }

  # classify by the first sink
  set sink [lindex $sinks 0]
  if {$sink eq "port"} {
    set class "output ports"
  } else {
    set sink_inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    set master [[$sink_inst getMaster] getName]
    if {[string match fakeram* $master]} {
      set class "SRAM inputs"
    } elseif {[string match port:scan_in* $source]} {
      set class "scan_in ports"
    } elseif {[string match port:* $source]} {
      set class "other input ports"
    } elseif {$pin eq "SI"} {
      set class "scan shift, flop to flop"
    } elseif {[string match fakeram* [[$source getMaster] getName]]} {
      set class "SRAM outputs to flops"
    } elseif {[clock_group $source] ne [clock_group $sink_inst]} {
      set class "functional, across clock gates"
    } else {
      set class "functional, same gate"
    }
  }
  dict incr classes $class $count
}

set total 0
foreach {class count} $classes {
  puts [format "hold_classes: %-34s %5d" $class $count]
  incr total $count
}
puts [format "hold_classes: %-34s %5d" total $total]
