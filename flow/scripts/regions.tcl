# Candidate region members

# List a lane's candidate and set-choice cells, the named ones and the unnamed logic in front of them
proc region_cells {block lane} {
  global lane_pattern region_unit_patterns
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $lane_pattern [$inst getName] -> inst_lane] || $inst_lane != $lane} {
      continue
    }
    foreach pattern $region_unit_patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        lappend queue $inst
        break
      }
    }
  }

  # Claim the logic that synthesis left unnamed, back to the next register, macro or named cell
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $members $source] || [[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL" || [regexp $lane_pattern [$source getName]]} {
          continue
        }
        dict set members $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $members]
}
