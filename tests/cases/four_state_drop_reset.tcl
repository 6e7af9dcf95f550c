#!/usr/bin/env tclsh
# RTL copy with one reset term removed

if {[llength $argv] != 3} {
  puts "four_state_drop_reset: usage: four_state_drop_reset.tcl RTL_FILE REGISTER OUT_FILE"
  exit 1
}
lassign $argv rtl_path register out_path

set file [open $rtl_path]
set text [read $file]
close $file

# Turn "if (reset) begin REGISTER <= value; end else if (c)" into "if (c)"
set pattern "if \\(\\w+\\) begin\\s*\\n\\s*$register <= \[^;\]+;\\s*\\n\\s*end else if"
set count [regsub -all $pattern $text "if" text]
if {$count != 1} {
  puts "four_state_drop_reset: found $count reset terms for $register in $rtl_path, expected exactly one"
  exit 1
}

file mkdir [file dirname $out_path]
set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "four_state_drop_reset: $register in $rtl_path no longer resets"
puts "four_state_drop_reset: wrote $out_path"
