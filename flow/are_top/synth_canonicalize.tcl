# yosys-slang hands the lane's own parameters, localparams and genvars to each
# blackboxed lane instance, and the netlist reader takes no parameter on a
# macro: drop them all
set dump [tee -q -s result.string dump t:are_lane]
set names {}
foreach {match name} [regexp -all -inline -line {^\s+parameter \\(\S+) } $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:are_lane
}
