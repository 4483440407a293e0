# Clock wires are estimated on M5; the platform's figure (51 ohm/um) is for the thin layers.
set_wire_rc -clock -layer M5

# Each SRAM clock pin is driven by its own clock gate. The gate's clock pin leaves the net while the tree
# is built, because the builder would give the SRAMs a tree of their own and clock them well ahead of the
# registers that feed them. The post-tree hook puts the gates back on the register tree.
set ::ipred_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 760 "The clock pin of [$inst getName] has no clock gate of its own."
  }
  if {[llength [$gated_net getITerms]] != 2} {
    utl::error FLW 761 "The gate [$gate getName] of [$inst getName] drives more than the SRAM."
  }
  set clock_pin [$gate findITerm CLK]
  lappend ::ipred_sram_clocks [list $inst $gate [$clock_pin getNet]]
  $clock_pin disconnect
}
utl::report "Clock tree: [llength $::ipred_sram_clocks] SRAM clock gates held off the tree"
