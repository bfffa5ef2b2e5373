set block [ord::get_db_block]

# TREE CELLS
# LVT buffers, as the flops are LVT. The slower RVT tree put the SRAM clock pins past 350 ps at SS.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L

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
