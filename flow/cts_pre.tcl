# CLOCK WIRE ESTIMATE
# Clock nets are routed on M5 to M7, so the tree is built with M5's resistance, not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers.
# They are taken off here and hung on the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "CTS: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the tree"
