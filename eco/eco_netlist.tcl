# Netlist cones for the ECO

# Give a netlist name as the database spells it
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Give the bits of one connection, most significant first
proc connection_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set text [string range $text 1 end-1]
  }
  set bits {}
  foreach part [split $text ,] {
    set part [string trim $part]
    if {[string index $part 0] eq "\\"} {
      set part [string range $part 1 end]
    }
    lappend bits $part
  }
  return $bits
}

# Read a flat structural netlist from Yosys
# Each cell keeps its master and its pins, one bit each, and each net its driving cell and pin.
proc read_netlist {path} {
  global netlist_cells netlist_driver netlist_inputs
  set netlist_cells {}
  set netlist_driver {}
  set netlist_inputs {}
  set db [ord::get_db]
  set directions {}
  set file [open $path]
  set cell ""
  while {[gets $file line] >= 0} {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin text]} {
        set bits [connection_bits $text]
        set width [llength $bits]
        set index [expr {$width - 1}]
        foreach bit $bits {
          set pin_bit [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
          incr index -1
          if {$bit eq ""} {
            continue
          }
          dict set netlist_cells $cell pins $pin_bit $bit
          if {[dict get $directions $master $pin_bit] eq "OUTPUT"} {
            dict set netlist_driver $bit [list $cell $pin_bit]
          }
        }
      } elseif {[regexp {^\s*\);} $line]} {
        set cell ""
      }
      continue
    }
    if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> high low port]} {
      if {$high eq ""} {
        dict set netlist_inputs $port 1
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set netlist_inputs "$port\[$bit\]" 1
        }
      }
    } elseif {[regexp {^  ([A-Za-z]\w*) (\\\S+|\S+)\s+\($} $line -> master name]} {
      if {![dict exists $directions $master]} {
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
          puts "eco: ERROR the netlist uses $master, which the database lacks"
          exit 1
        }
        foreach mterm [$master_object getMTerms] {
          dict set directions $master [$mterm getName] [$mterm getIoType]
        }
      }
      set cell [string trimleft $name \\]
      dict set netlist_cells $cell master $master
      dict set netlist_cells $cell pins {}
    }
  }
  close $file
}

# Tell whether a netlist cell ends a cone: a flop, a latch, a clock gate or a macro
proc netlist_leaf {cell} {
  global netlist_cells
  set master [[ord::get_db] findMaster [dict get $netlist_cells $cell master]]
  return [expr {[$master getType] eq "BLOCK" || [$master isSequential]}]
}

# Tell whether a master only buffers its input
proc buffer_master {name} {
  return [regexp {^(BUF|HB[0-9])} $name]
}

# Give the logic function of a master, without drive strength and Vt
proc master_function {name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $name "" function
  return $function
}

# Follow a database net back through buffers to the net that they repeat
proc repeated_net {net} {
  global repeated
  if {[dict exists $repeated $net]} {
    return [dict get $repeated $net]
  }
  set source $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[buffer_master [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
          set source [repeated_net $input]
        }
      }
      break
    }
  }
  dict set repeated $net $source
  return $source
}

# Key a gate by its function, output pin and the nets at its inputs
# Inputs of symmetric gates are sorted, because repair may have swapped them.
proc gate_key {function output inputs} {
  if {[regexp {^(N?AND|N?OR|XN?OR)[0-9]$} $function]} {
    set nets [lsort [dict values $inputs]]
  } else {
    set nets [lsort -stride 2 -index 0 $inputs]
  }
  return [list $function $output {*}$nets]
}

# Index every combinational gate of the database by function and input nets
proc index_database_gates {block} {
  global gate_index repeated
  set gate_index {}
  set repeated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [$master isSequential] || [buffer_master $name]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend inputs [[$iterm getMTerm] getName] [repeated_net $net]
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        lappend outputs [[$iterm getMTerm] getName] $net
      }
    }
    foreach {pin net} $outputs {
      dict set gate_index [gate_key [master_function $name] $pin $inputs] $net
    }
  }
}

# Give the database net that carries a netlist net, or "" where the database has none
# Register and macro outputs map by instance and pin name, ports by name, and gates by
# their function and mapped inputs.
proc mapped_net {net} {
  global netlist_cells netlist_driver netlist_inputs mapped gate_index block
  if {[dict exists $mapped $net]} {
    return [dict get $mapped $net]
  }
  if {![dict exists $netlist_driver $net]} {
    if {![dict exists $netlist_inputs $net]} {
      puts "eco: ERROR netlist net $net has no driver"
      exit 1
    }
    set port [$block findBTerm $net]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "eco: ERROR port $net is missing from the database"
      exit 1
    }
    set result [$port getNet]
    set loads [$result getITerms]
    if {[llength $loads] == 1} {
      set port_buffer [[lindex $loads 0] getInst]
      if {[buffer_master [[$port_buffer getMaster] getName]]} {
        set result [[$port_buffer findITerm Y] getNet]
      }
    }
    puts "eco: a cone reaches port $net, taken from [$result getName]"
    dict set mapped $net $result
    return $result
  }
  lassign [dict get $netlist_driver $net] cell pin
  if {[netlist_leaf $cell]} {
    set inst [$block findInst [database_name $cell]]
    if {$inst eq "NULL"} {
      puts "eco: ERROR $cell drives a changed cone but is missing from the database"
      exit 1
    }
    set iterm [$inst findITerm $pin]
    set result [$iterm getNet]
    if {$result eq "NULL"} {
      set result [odb::dbNet_create $block [fresh_name net]]
      $iterm connect $result
    }
    dict set mapped $net $result
    return $result
  }
  set master [dict get $netlist_cells $cell master]
  if {[buffer_master $master]} {
    set result [mapped_net [dict get $netlist_cells $cell pins A]]
    dict set mapped $net $result
    return $result
  }
  set inputs {}
  set result ""
  if {![llength [netlist_inputs_of $cell]]} {
    return ""
  }
  foreach {input input_net} [netlist_inputs_of $cell] {
    set source [mapped_net $input_net]
    if {$source eq ""} {
      dict set mapped $net ""
      return ""
    }
    lappend inputs $input [repeated_net $source]
  }
  set key [gate_key [master_function $master] $pin $inputs]
  if {[dict exists $gate_index $key]} {
    set result [dict get $gate_index $key]
  }
  dict set mapped $net $result
  return $result
}

# List the input pins of a netlist cell with their nets
proc netlist_inputs_of {cell} {
  global netlist_cells netlist_driver
  set inputs {}
  dict for {pin net} [dict get $netlist_cells $cell pins] {
    if {![dict exists $netlist_driver $net] || [lindex [dict get $netlist_driver $net] 0] ne $cell} {
      lappend inputs $pin $net
    }
  }
  return $inputs
}

# Give a name that no instance or net of the block has
proc fresh_name {kind} {
  global block fresh_count
  while {1} {
    incr fresh_count
    set name "eco_${kind}_$fresh_count"
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

# Name a copied gate as the netlist does, unless Yosys made the name up or the block has it
proc copy_name {cell} {
  global block
  set name [database_name $cell]
  if {[string index $cell 0] eq "_" || [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    return [fresh_name cell]
  }
  return $name
}

# Give the database net for a netlist net, copying the gates that the database lacks
proc built_net {net lane} {
  global netlist_cells netlist_driver mapped block db built_cells reused tie_nets
  set result [mapped_net $net]
  if {$result ne ""} {
    if {[dict exists $netlist_driver $net]} {
      set cell [lindex [dict get $netlist_driver $net] 0]
      if {![netlist_leaf $cell] && ![buffer_master [dict get $netlist_cells $cell master]]} {
        dict set reused $lane [$result getName] 1
      }
    }
    return $result
  }
  lassign [dict get $netlist_driver $net] cell pin
  set master [dict get $netlist_cells $cell master]
  if {[buffer_master $master]} {
    set result [built_net [dict get $netlist_cells $cell pins A] $lane]
    dict set mapped $net $result
    return $result
  }
  # Give every lane its own tie cells, so that no constant net runs between lanes
  set inputs {}
  foreach {input input_net} [netlist_inputs_of $cell] {
    lappend inputs $input [built_net $input_net $lane]
  }
  if {![llength $inputs] && [dict exists $tie_nets $lane $net]} {
    return [dict get $tie_nets $lane $net]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [copy_name $cell]]
  foreach {input source} $inputs {
    [$inst findITerm $input] connect $source
  }
  dict for {output output_net} [dict get $netlist_cells $cell pins] {
    if {[dict exists $netlist_driver $output_net] && [lindex [dict get $netlist_driver $output_net] 0] eq $cell} {
      set new_net [odb::dbNet_create $block [fresh_name net]]
      [$inst findITerm $output] connect $new_net
      if {[llength $inputs]} {
        dict set mapped $output_net $new_net
      } else {
        dict set tie_nets $lane $output_net $new_net
      }
    }
  }
  dict lappend built_cells $lane $inst
  if {![llength $inputs]} {
    return [dict get $tie_nets $lane $net]
  }
  return [dict get $mapped $net]
}

# Tell whether a netlist cone reaches one of the given registers
proc cone_reaches {net registers} {
  global netlist_cells netlist_driver cone_seen
  if {[dict exists $cone_seen $net]} {
    return [dict get $cone_seen $net]
  }
  dict set cone_seen $net 0
  if {![dict exists $netlist_driver $net]} {
    return 0
  }
  set cell [lindex [dict get $netlist_driver $net] 0]
  if {[netlist_leaf $cell]} {
    set found [expr {[lsearch -exact $registers $cell] >= 0}]
  } else {
    set found 0
    foreach {input input_net} [netlist_inputs_of $cell] {
      if {[cone_reaches $input_net $registers]} {
        set found 1
        break
      }
    }
  }
  dict set cone_seen $net $found
  return $found
}

# Remove a net that drives nothing, with its driving gate and what only that gate used
# Nets are passed by name, because removing one branch can free a net that another still lists.
proc sweep_net {name} {
  global block swept_cells
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      return
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT" && $iterm ne $driver} {
        return
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend inputs [$other getName]
      }
    }
    lappend swept_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep_net $input
  }
}
