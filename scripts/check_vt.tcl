# Vt mix check

# Targets
set spec_slvt_share 0.25

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/6_final.odb"}]
if {![file exists $placed_db]} {
  puts "check_vt: FAIL $placed_db is missing"
  exit 1
}
read_db $placed_db
puts "check_vt: reading $placed_db"

# Sort the standard cells by Vt flavour
# Taps, end caps, fill and decaps have no logic and are left out. They are known by their LEF class
# (CORE SPACER, CORE WELLTAP, ENDCAP), and a cell of another class without a signal pin is left out too.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}
array set counts {L 0 R 0 SL 0}
set physical {}
set unknown {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set class [$master getType]
  set signal_pins [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]]
  if {[lsearch -glob $physical_classes $class] >= 0 || $signal_pins == 0} {
    dict incr physical $class
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr counts($flavour)
  } else {
    dict incr unknown [$master getName]
  }
}
set total [expr {$counts(L) + $counts(R) + $counts(SL)}]
puts "check_vt: left out $macros macros and [tcl::mathop::+ 0 {*}[dict values $physical]] physical-only cells"
dict for {class count} $physical {
  puts "check_vt:   $count of class $class"
}

# Report the mix
foreach flavour {L R SL} name {LVT RVT SLVT} {
  puts [format "check_vt: %-4s %6d cells %5.1f%%" $name $counts($flavour) [expr {$total ? 100.0 * $counts($flavour) / $total : 0}]]
}
puts "check_vt: $total standard cells with logic"

# Judge
set failures {}
if {[dict size $unknown]} {
  lappend failures "[dict size $unknown] masters of no known Vt flavour ([lrange [dict keys $unknown] 0 4])"
}
if {$total == 0} {
  lappend failures "no standard cells found"
} elseif {double($counts(SL)) / $total > $spec_slvt_share} {
  lappend failures [format "SLVT is %.1f%% of the cells, above %.0f%%" [expr {100.0 * $counts(SL) / $total}] [expr {100 * $spec_slvt_share}]]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "check_vt: FAIL $failure"
  }
  exit 1
}
puts [format "check_vt: PASS SLVT is %.1f%% of the cells, at most %.0f%%" [expr {100.0 * $counts(SL) / $total}] [expr {100 * $spec_slvt_share}]]
