# Set-choice loop and table reads per lane

# Give the worst slow-corner setup slack between two pin lists, in ps
proc setup_slack_ps {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "loop_slack: ERROR no timed path"
    exit 1
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Find registers and macros of a lane by name
proc lane_cells {lane pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.$pattern" [$inst getName]]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}

set loop_lanes [expr {[info exists lane_count] ? $lane_count : 3}]
for {set lane 0} {$lane < $loop_lanes} {incr lane} {
  set loop [lane_cells $lane {u_set_choice\.(state|h)(\\?\[|\$)}]
  set candidate [lane_cells $lane {u_candidate\.}]
  if {![llength $loop] || ![llength $candidate]} {
    puts "loop_slack: ERROR lane $lane has no set-choice state or candidate registers"
    exit 1
  }
  set loop_ps [setup_slack_ps [get_pins -of_objects $loop -filter "direction == output"] [get_pins -of_objects $loop -filter "direction == input"]]
  set code_ps [setup_slack_ps [lane_cells $lane {u_code_table\.u_macro$}] [get_pins -of_objects $candidate -filter "direction == input"]]
  set level_ps [setup_slack_ps [lane_cells $lane {u_level_table\.u_macro$}] [get_pins -of_objects $candidate -filter "direction == input"]]
  puts [format "loop_slack: lane %d set-choice loop %+.1f ps over %d registers, code table read %+.1f ps, level table read %+.1f ps, at SS" \
    $lane $loop_ps [llength $loop] $code_ps $level_ps]
}
