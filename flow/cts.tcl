set block [ord::get_db_block]

# TREE CELLS
# LVT buffers, as the flops are LVT. The slower RVT tree put the SRAM clock pins past 350 ps at SS.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L

# SRAM CLOCK GATES
# Each macro clock pin must hang alone on its own wrapper's gate, whose clock input is on the
# clock port's net. The tree builder would give the gates a macro tree of their own, clocked well
# ahead of the flops, so their clock inputs leave the net here and post_cts.tcl hangs them on the
# register tree.
source [file join [file dirname [info script]] sram_clock.tcl]
set root [[$block findBTerm clk] getNet]
set detached 0
foreach macro [sram_clock::macros $block] {
  set faults [sram_clock::gate_faults $block $macro]
  if { [llength $faults] > 0 } {
    error "cts: [join $faults {; }]"
  }
  set gate [$block findInst [sram_clock::gate_name $macro]]
  set gate_clock [$gate findITerm CLK]
  if { [$gate_clock getNet] eq "NULL" || [sram_clock::source [$gate_clock getNet]] ne [list $root 0] } {
    error "cts: [$gate getName]/CLK is not on the clock port's net"
  }
  $gate_clock disconnect
  incr detached

  # The placement stage's SDC gives these pins their leads as ideal clock latencies. The tree
  # gives them real arrivals, and a latency left on a pin would be added to them.
  unset_clock_latency [get_pins [list [$gate getName]/CLK [$macro getName]/clk]]
}
if { $detached == 0 } {
  error "cts: no SRAM clock gate found"
}
puts "cts: $detached SRAM clock gates detached"
