# the platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 with its 19
set_wire_rc -clock -layer M5

# each register-file clock pin hangs alone on the clock gate in its wrapper,
# which the tree builder skips, so the gate is sized up as in the lane
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    replace_cell [[$driver getInst] getName] ICGx5_ASAP7_75t_L
  }
}
