set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# Their clock pins leave the clock net here, and post_cts.tcl hangs them on the register tree.
set detached 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    error "cts: macro [$inst getName] has no connected clk pin"
  }
  $clock_pin disconnect
  incr detached
}
puts "cts: $detached SRAM clock pins detached"
