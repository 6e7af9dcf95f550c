# Liberty view of one corner

source [file join [file dirname [info script]] views_load.tcl]

# Load one corner only
# With several corners loaded, write_timing_model takes the slow delays for every view.
set corner $::env(VIEWS_CORNER)
foreach lib [concat [corner_liberty $corner] [macro_liberty]] {
  read_liberty $lib
}
read_db $views_db
set spef $views_dir/crm.spef
if {![file exists $spef]} {
  puts "views_liberty: FAIL no parasitics at $spef"
  exit 1
}
read_spef $spef
check_annotation views_liberty

# Read the functional constraints without their port drivers
# write_timing_model adds an input's driving cell to every arc from that port, the clock insertion
# delay included, and the chip's timing adds its own driver again. OpenSTA keeps a driving cell
# over a later set_drive or set_input_transition, so set_driving_cell is skipped while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]

# Report the corner's slack
foreach side {max min} name {setup hold} {
  puts [format "views_liberty: %s %s worst slack %.1f ps" $corner $name [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# Write the model
set library crm_$corner
set model $views_dir/$library.lib
write_timing_model -library_name $library -cell_name crm $model

# Read the model back and find every signal port in it
# write_timing_model leaves a library of the same name in memory, so the cell is taken from the new one.
set in_memory [get_libs -quiet $library]
read_liberty $model
set cell NULL
foreach lib [get_libs -quiet $library] {
  if {$lib ni $in_memory} {
    set cell [$lib find_liberty_cell crm]
  }
}
if {$cell eq "NULL"} {
  puts "views_liberty: FAIL $model holds no cell crm"
  exit 1
}
set ports 0
set missing 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
    incr missing [expr {[$cell find_liberty_port [$bterm getName]] eq "NULL"}]
  }
}
set checks 0
set stream [open $model]
while {[gets $stream line] >= 0} {
  incr checks [regexp {timing_type : (setup|hold)_rising} $line]
}
close $stream
puts "views_liberty: $library lacks $missing of $ports signal ports and has $checks setup and hold arcs"
if {$missing || !$checks} {
  puts "views_liberty: FAIL $model does not match the block"
  exit 1
}
puts "views_liberty: PASS wrote $model"
