# the platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 with its 19
set_wire_rc -clock -layer M5

# each sram clock pin hangs alone on the clock gate in its wrapper, which the
# tree builder skips; an ICGx1 gave that pin 340 ps of slew at SS, so the gate
# is sized up
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  replace_cell [[$driver getInst] getName] ICGx5_ASAP7_75t_L
}
