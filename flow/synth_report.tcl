# Synthesis cell count and area

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Sum instances by kind
set macro_count 0
set macro_area 0.0
set cell_count 0
set cell_area 0.0
set flop_count 0
set gate_count 0
set buffer_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_count
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flop_count
  } elseif {[regexp {^ICG} $name]} {
    incr gate_count
  } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
    incr buffer_count
  }
}

# Print the summary
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
puts [format "standard cells   %7d  %10.1f um2" $cell_count $cell_area]
puts [format "  flops          %7d" $flop_count]
puts [format "  clock gates    %7d" $gate_count]
puts [format "  buffers, ties  %7d" $buffer_count]
puts [format "  logic cells    %7d" [expr {$cell_count - $buffer_count}]]
puts [format "  SLVT           %7d  %9.1f %%" $slvt_count $slvt_share]
puts [format "macros           %7d  %10.1f um2" $macro_count $macro_area]
puts [format "total            %7d  %10.1f um2" [expr {$cell_count + $macro_count}] [expr {$cell_area + $macro_area}]]
