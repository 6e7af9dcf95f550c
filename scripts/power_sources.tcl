# Supply feed points for sign-off
# Prints the [power] sources of signoff/crm.toml. Each rail is fed at a bump array of the
# chip's grid, 43.2 um apart along the M9 straps and on every second strap, with the two
# rails staggered. A bump stands for a 16 um pad, so each gives three points along its strap.

set script_dir [file join [file dirname [info script]] .. flow scripts]
source $script_dir/settings.tcl
source $script_dir/load.tcl
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bump_pitch 43.2
set pad_offsets {-6.0 0.0 6.0}

# Collect the M9 straps of each rail, west to east
foreach {rail first_strap first_bump} {VDD 0 21.6 VSS 1 43.2} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    puts "power_sources: ERROR no M9 strap on $rail"
    exit 1
  }

  # Place the rail's bumps on every second strap
  set points {}
  set index 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x_min y_min x_max y_max
    if {($index - $first_strap) % 2 == 0} {
      set x [expr {($x_min + $x_max) / 2.0 / $dbu}]
      for {set bump $first_bump} {$bump * $dbu < $y_max} {set bump [expr {$bump + $bump_pitch}]} {
        foreach offset $pad_offsets {
          set y [expr {$bump + $offset}]
          if {$y * $dbu > $y_min && $y * $dbu < $y_max} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
    incr index
  }
  puts "sources.$rail = \[[join $points {, }]\]"
  puts stderr "power_sources: $rail [llength $points] points on [llength $straps] straps"
}
