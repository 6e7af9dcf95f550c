# Views setup

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl

set views_db $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)
if {![file exists $views_db]} {
  puts "views: FAIL no database at $views_db"
  exit 1
}
file mkdir $views_dir

# List the standard-cell Liberty files of one corner
# The platform holds the FF library of the SIMPLE RVT cells under two dates, one a link to the other,
# so only the first file of each family and Vt is read.
proc corner_liberty {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {[string match *FAKE* $lib] || ![regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family]} {
        continue
      }
      if {![dict exists $files $family$vt]} {
        dict set files $family$vt $lib
      }
    }
  }
  if {[dict size $files] != 15} {
    puts "views: FAIL found [dict size $files] of 15 standard-cell Liberty files for corner $corner"
    exit 1
  }
  return [dict values $files]
}

# List the SRAM Liberty files, one view for every corner
proc macro_liberty {} {
  global platform_dir
  return [lsort [glob $platform_dir/lib/NLDM/fakeram*.lib]]
}

# Read the constraints of a mode with the clock tree built, and stop on any that match nothing
proc read_mode_constraints {mode} {
  set sdc constraints/crm_$mode.sdc
  if {![file exists $sdc]} {
    puts "views: FAIL no constraints at $sdc"
    exit 1
  }
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    puts "views: FAIL $sdc stops with: $error"
    exit 1
  }
  if {[set unmatched [regexp -all {not found} $messages]]} {
    puts "views: FAIL $unmatched constraints in $sdc match nothing"
    exit 1
  }
}

# Stop if the SPEF leaves a net with a load unannotated
# CTS dummy loads drive nets without a load, which the extraction leaves out.
proc check_annotation {tag} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set loaded {}
  set unloaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set iterm [$block findITerm $name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$iterm ne "NULL" && $loads == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  puts "$tag: [llength $loaded] loaded drivers without parasitics, $unloaded without a load"
  if {[llength $loaded]} {
    puts "$tag: FAIL the SPEF misses [lrange $loaded 0 4]"
    exit 1
  }
}
