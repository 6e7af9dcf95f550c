# Abstract view of the L-shaped block

source [file join [file dirname [info script]] views_load.tcl]
read_db $views_db
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts "views_lef: FAIL the die starts at ([$die xMin], [$die yMin]) instead of the origin"
  exit 1
}

# Find the notch, the blockage at the northeast corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notch] != 1} {
  puts "views_lef: FAIL found [llength $notch] blockages at the northeast corner instead of the notch"
  exit 1
}
set notch [lindex $notch 0]
lassign $notch notch_x notch_y

# Write the abstract with every used layer covered
set bloated $views_dir/crm.lef.bloated
write_abstract_lef -bloat_occupied_layers $bloated

# Cut the notch out of a rectangle, leaving up to four pieces
proc cut_notch {rect} {
  global notch
  lassign $rect x0 y0 x1 y1
  lassign $notch nx0 ny0 nx1 ny1
  if {$x1 <= $nx0 || $x0 >= $nx1 || $y1 <= $ny0 || $y0 >= $ny1} {
    return [list $rect]
  }
  set pieces {}
  foreach piece [list \
      [list $x0 $y0 $x1 $ny0] \
      [list $x0 $ny1 $x1 $y1] \
      [list $x0 [expr {max($y0, $ny0)}] $nx0 [expr {min($y1, $ny1)}]] \
      [list $nx1 [expr {max($y0, $ny0)}] $x1 [expr {min($y1, $ny1)}]]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend pieces $piece
    }
  }
  return $pieces
}

# Convert between LEF microns and database units
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc to_microns {units} {
  global dbu
  return [string trimright [string trimright [format %.4f [expr {$units / double($dbu)}]] 0] .]
}
proc rect_line {indent rect} {
  return "$indent[join [list RECT {*}[lmap value $rect {to_microns $value}] \;]]"
}

# Copy the abstract, cutting the notch out of every obstruction and closing them with the outline of the L
# The OVERLAP layer comes last, because a technology LEF without it makes OpenROAD drop the rest of the OBS.
set input [open $bloated]
set output [open $views_dir/crm.lef w]
set section ""
set cut 0
set pins_in_notch 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*PIN\s} $line]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set outline [lmap value [list 0 0 [$die xMax] 0 [$die xMax] $notch_y $notch_x $notch_y $notch_x [$die yMax] 0 [$die yMax]] {to_microns $value}]
    puts $output "    LAYER OVERLAP ;"
    puts $output "      POLYGON [join $outline] ;"
    set section done
  }
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    set rect [lmap value [list $x0 $y0 $x1 $y1] {to_dbu $value}]
    if {$section eq "obs"} {
      set pieces [cut_notch $rect]
      incr cut [expr {$pieces ne [list $rect]}]
      foreach piece $pieces {
        puts $output [rect_line $indent $piece]
      }
      continue
    }
    if {[cut_notch $rect] ne [list $rect]} {
      incr pins_in_notch
    }
  } elseif {$section eq "obs" && [regexp {^\s*(POLYGON|RECT|PATH|VIA)} $line]} {
    puts "views_lef: FAIL can't read the obstruction line '[string trim $line]'"
    exit 1
  }
  puts $output $line
}
close $input
close $output
file delete $bloated

puts "views_lef: notch from ([to_microns $notch_x], [to_microns $notch_y]) um, $cut obstructions cut around it"
if {$section ne "done" || $cut == 0} {
  puts "views_lef: FAIL the abstract has no obstructions to cut"
  exit 1
}
if {$pins_in_notch} {
  puts "views_lef: FAIL $pins_in_notch pin shapes lie in the notch"
  exit 1
}
puts "views_lef: PASS wrote $views_dir/crm.lef"
