# Rule check of a spliced layout

set script_dir [file dirname [info script]]
set flow_scripts $script_dir/../flow/scripts
source $flow_scripts/settings.tcl
source $flow_scripts/load.tcl

# Read every net as a regular net
# The route session holds the unchanged wires as special nets, and its router checked no
# corner spacing against them (run 26). Here each wire is an ordinary routed net again.
read_def $::env(ECO_CHECK_DEF)
set block [ord::get_db_block]

# Check one strip of the die on a coarse tile grid
# On the DEF's own 0.57 um grid the whole die took 30 GB and five minutes, and gave more
# markers of a single net at tile edges than on a coarser grid.
set die [$block getDieArea]
set step $::env(ECO_CHECK_STEP)
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set start [clock seconds]
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT)
puts "eco_check: checked in [expr {[clock seconds] - $start}] s"
