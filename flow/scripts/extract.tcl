# Extraction of the routed layout

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
source $script_dir/load.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the wires in memory, and a detailed route in the
# same session then stood at 965,446 violations by 60% of its first pass.
read_db $::env(PNR_DIR)/6_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_DIR)/6_route.spef
puts "extract: wrote $::env(PNR_DIR)/6_route.spef"
