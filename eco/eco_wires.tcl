# Shapes of routed wires

set path_iterator [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set wire_path_shape [odb::new_dbWirePathShape]

# Give the patches of a wire as {layer x1 y1 x2 y2}
# The path shapes leave patches out. Each is stored as its opcode and three operands, the
# corners' offsets from the point before it, and the wire decoder gives that point and layer.
proc wire_patches {wire} {
  set offsets {}
  set length [odb::dbWire_length $wire]
  for {set index 0} {$index < $length} {incr index} {
    if {([odb::dbWire_getOpcode $wire $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {odb::dbWire_getData $wire [expr {$index + $step}]}]
    }
  }
  if {![llength $offsets]} {
    return {}
  }
  set patches {}
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set x 0
  set y 0
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [odb::dbWireDecoder_getPoint $decoder] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] x1 y1 x2 y2
      lappend patches [list [odb::dbWireDecoder_getLayer $decoder] \
        [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $patches] != [llength $offsets]} {
    puts "ERROR [llength $offsets] patches stored and [llength $patches] decoded"
    exit 1
  }
  return $patches
}

# Give every shape of a wire
# A segment or patch is {layer x1 y1 x2 y2}, and a via {via x y x1 y1 x2 y2} with its origin
# and box.
proc wire_shapes {wire} {
  global path_iterator wire_path wire_path_shape
  set segments {}
  set vias {}
  odb::dbWirePathItr_begin $path_iterator $wire
  while {[odb::dbWirePathItr_getNextPath $path_iterator $wire_path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $wire_path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $wire_path_shape]
      set box [odb::dbShape_getBox $shape]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lappend vias [list $via {*}[odb::dbShape_getViaXY $shape] {*}$corners]
      } else {
        lappend segments [list [odb::dbShape_getTechLayer $shape] {*}$corners]
      }
    }
  }
  return [list [concat $segments [wire_patches $wire]] $vias]
}
