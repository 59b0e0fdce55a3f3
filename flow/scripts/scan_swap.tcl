# every DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en; SI stays open until the chains are stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$old_master getName] -> drive vt]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$master eq "NULL"} {
    utl::error FLW 910 "no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 911 "$swapped flops swapped for scan flops"
