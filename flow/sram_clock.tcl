# SRAM CLOCK PROCEDURES
# Shared by post_cts.tcl and the clock report. Times are in the session's unit, ps for this kit.
namespace eval sram_clock {}

proc sram_clock::macros { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

proc sram_clock::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc sram_clock::pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A cell's clock input (CLK of a gate or register), or the input of a buffer.
proc sram_clock::clock_input { inst } {
  set first NULL
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] in {CLK clk} } {
      return $iterm
    }
    if { $first eq "NULL" } {
      set first $iterm
    }
  }
  return $first
}

proc sram_clock::input_net { inst } {
  set iterm [sram_clock::clock_input $inst]
  return [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
}

proc sram_clock::clock_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" \
        || [[$iterm getMTerm] getName] in {CLK clk}) } {
      return $iterm
    }
  }
  return NULL
}

# The clock pins of the registers whose outputs reach the macro's address, write data, write
# enable and chip enable through logic. Ports and other macros in the cone are counted apart.
proc sram_clock::launch_registers { macro } {
  set registers {}
  set ports 0
  set macros 0
  set queue {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  array set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if { [info exists seen($net)] } {
      continue
    }
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        incr ports
      }
    }
    set driver [sram_clock::driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr macros
    } elseif { [$master isSequential] } {
      set clock [sram_clock::clock_iterm $inst]
      if { $clock eq "NULL" } {
        error "sram_clock: register [$inst getName] ([$master getName]) has no clock pin"
      }
      lappend registers [sram_clock::pin_name $clock]
    } else {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [list [lsort -unique $registers] $ports $macros]
}

# Rising-edge clock arrival at a pin, midway between early and late, as sign-off's port budgets
# measure it. A pin that no clock reaches is an error.
proc sram_clock::arrival { pin { scene "" } } {
  set scene_option [expr { $scene eq "" ? {} : [list -scene $scene] }]
  sta::redirect_string_begin
  report_arrival {*}$scene_option -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "sram_clock: no rising clock arrival at $pin: [string trim $text]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# {count mean earliest latest} of the launching registers' arrivals.
proc sram_clock::launch_mean { registers { scene "" } } {
  if { [llength $registers] == 0 } {
    error "sram_clock: no launching register"
  }
  set times [lmap pin $registers { sram_clock::arrival $pin $scene }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# {net parity} for every net of the register tree, from the clock port through buffers and
# inverters. Nets behind a clock gate are not part of it.
proc sram_clock::register_tree { block } {
  set root [[$block findBTerm clk] getNet]
  set tree [dict create $root 0]
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName] kind] } {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if { [$output isOutputSignal] && $next ne "NULL" && ![dict exists $tree $next] } {
          dict set tree $next [expr { [dict get $tree $net] ^ [string match *INV $kind] }]
          lappend queue $next
        }
      }
    }
  }
  return $tree
}

# {net parity}: the net that a signal comes from, followed back through buffers, delay cells and
# inverters, and whether an odd number of inverters lies between. Placement repair puts inverter
# pairs on long enable nets.
proc sram_clock::source { net } {
  set parity 0
  while { $net ne "NULL" } {
    set driver [sram_clock::driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master_name kind] } {
      break
    }
    set parity [expr { $parity ^ [string match *INV $kind] }]
    set net [sram_clock::input_net [$driver getInst]]
  }
  return [list $net $parity]
}

# Whether two nets carry the same signal: the same source, or sources driven by copies of one
# gate, of the same function and with inputs that carry the same signals in some order, down to
# a few levels. The tree stage's timing repair clones the enable's gates and swaps their pins, so
# that the gate enable and the chip enable can each have their own copies.
proc sram_clock::same_signal { first second { depth 3 } } {
  lassign [sram_clock::source $first] first_net first_parity
  lassign [sram_clock::source $second] second_net second_parity
  if { $first_net eq $second_net && $first_parity == $second_parity } {
    return 1
  }
  if { $depth == 0 || $first_net eq "NULL" || $second_net eq "NULL" || $first_parity != $second_parity } {
    return 0
  }
  set first_driver [sram_clock::driver $first_net]
  set second_driver [sram_clock::driver $second_net]
  if { $first_driver eq "NULL" || $second_driver eq "NULL" } {
    return 0
  }
  set functions {}
  set inputs {}
  foreach driver [list $first_driver $second_driver] {
    set inst [$driver getInst]
    if { ![regexp {^([A-Z0-9]+?)x[0-9p]+(f|DC)?_ASAP7} [[$inst getMaster] getName] -> function] } {
      return 0
    }
    lappend functions $function
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    lappend inputs $nets
  }
  lassign $inputs first_inputs second_inputs
  if { [lindex $functions 0] ne [lindex $functions 1] || [llength $first_inputs] != [llength $second_inputs] } {
    return 0
  }
  foreach net $first_inputs {
    set match -1
    for { set index 0 } { $index < [llength $second_inputs] } { incr index } {
      if { [sram_clock::same_signal $net [lindex $second_inputs $index] [expr { $depth - 1 }]] } {
        set match $index
        break
      }
    }
    if { $match < 0 } {
      return 0
    }
    set second_inputs [lreplace $second_inputs $match $match]
  }
  return 1
}

# The gate that must drive a macro's clock pin, by the wrapper's instance names.
proc sram_clock::gate_name { macro } {
  return [regsub {u_macro$} [$macro getName] {u_clock_gate.u_icg}]
}

# Structure faults of one macro's clock: its pin driven by its own wrapper's gate alone, the
# gate's enable on the macro's chip enable and its test enable tied low. The gate's clock input
# is checked by the caller, as it moves in the flow.
proc sram_clock::gate_faults { block macro } {
  set name [$macro getName]
  set faults {}
  set clock_net [[$macro findITerm clk] getNet]
  if { $clock_net eq "NULL" } {
    return [list "$name/clk is not connected"]
  }
  set driver [sram_clock::driver $clock_net]
  set expected [sram_clock::gate_name $macro]
  if { $driver eq "NULL" } {
    return [list "$name/clk is on [$clock_net getName], which no cell drives, not on $expected/GCLK"]
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if { [$gate getName] ne $expected || [[$driver getMTerm] getName] ne "GCLK" || $master ne "ICGx8DC_ASAP7_75t_SL" } {
    return [list "$name/clk is driven by [sram_clock::pin_name $driver] ($master), not $expected/GCLK (ICGx8DC_ASAP7_75t_SL)"]
  }
  set loads [llength [$clock_net getITerms]]
  if { $loads != 2 || [llength [$clock_net getBTerms]] > 0 } {
    lappend faults "[$clock_net getName] joins [expr { $loads - 1 }] pins to $expected/GCLK, only $name/clk expected"
  }
  set enable [[$gate findITerm ENA] getNet]
  set chip_enable [[$macro findITerm ce_in] getNet]
  if { $enable eq "NULL" || $chip_enable eq "NULL" || ![sram_clock::same_signal $enable $chip_enable] } {
    set origins {}
    foreach net [list $enable $chip_enable] {
      set origin [expr { $net eq "NULL" ? "NULL" : [lindex [sram_clock::source $net] 0] }]
      set origin_driver [expr { $origin eq "NULL" ? "NULL" : [sram_clock::driver $origin] }]
      lappend origins [expr { $origin_driver eq "NULL" ? "no driver" : "[sram_clock::pin_name $origin_driver] ([[[$origin_driver getInst] getMaster] getName])" }]
    }
    lappend faults "$expected/ENA does not come from the source of $name/ce_in: [join $origins { against }]"
  }
  set test_enable [[$gate findITerm SE] getNet]
  set tie ""
  if { $test_enable ne "NULL" && [sram_clock::driver $test_enable] ne "NULL" } {
    set tie [[[[sram_clock::driver $test_enable] getInst] getMaster] getName]
  }
  if { ![string match TIELO* $tie] } {
    lappend faults "$expected/SE is not tied low"
  }
  return $faults
}
