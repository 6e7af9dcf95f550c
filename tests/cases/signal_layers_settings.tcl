# Settings with signals allowed up to M9

source [file join [file dirname [info script]] .. .. flow scripts settings.tcl]
set signal_max_layer M9
