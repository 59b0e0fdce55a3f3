# the grade's routing session (its ECO steps and the held nets beside a
# repeated supply violation), with the ECO steps beside this file, which it
# sources from the folder of the script it runs as
set handle [open [file join [file dirname [file normalize [info script]]] ../are_top_900mhz/eco_route.tcl]]
set text [read $handle]
close $handle
eval $text
