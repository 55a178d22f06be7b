# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# the tree builder would give the SRAMs a macro tree of their own, ahead of the registers by an unplanned
# amount, so their clock pins leave the net here and join their branch's tree once it is built
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "SRAM clock pins held back from the tree: [dict size $::sram_clock_nets]"
