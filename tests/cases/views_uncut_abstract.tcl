# Abstract with the notch left under its obstructions

read_db $::env(FAULT_IN)
write_abstract_lef -bloat_occupied_layers $::env(FAULT_OUT)
puts "fault: wrote the abstract as write_abstract_lef gives it"
