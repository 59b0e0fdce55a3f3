source [file join [file dirname [file normalize [info script]]] ../are_top/eco_steps.tcl]
