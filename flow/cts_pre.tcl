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

# CLOCK GATE STRENGTH
# Synthesis maps every clock gate to ICGx1 in LVT. On the global routes of full-05 the gate of the
# walker's context-fetch registers drove 32.9 fF with 425.6 ps of slew and 164.5 ps of delay, and the
# buffer after it took 112.9 ps more; those registers were the latest sinks of the block (run cts-03).
# Each gate becomes the SLVT ICGx4, which has the same function and pins, before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "CTS: $gates clock gates to ICGx4_ASAP7_75t_SL"
