# the 1.0 session with the ECO steps beside this file, which it sources from
# the folder of the script it runs as
set handle [open [file join [file dirname [file normalize [info script]]] ../are_top/eco_route.tcl]]
set text [read $handle]
close $handle
eval $text
