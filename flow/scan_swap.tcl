set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "scan_swap: no scan_en net"
}

# FLOP SWAP
# Every rising-edge flop becomes the scan flop of the same drive and threshold, under the same name.
# Both give QN, so the function is kept while scan_en is low. The masters differ in pins, which
# swapMaster refuses, so each flop is made anew. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    if { [string match {DFF*} $master_name] || [string match {DHL*} $master_name] \
        || [string match {DLL*} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Any other sequential cell would leave a gap in the chains.
if { [llength $kept] > 0 } {
  error "scan_swap: [llength $kept] flops or latches have no scan twin, first [lindex $kept 0]"
}
if { $swapped == 0 } {
  error "scan_swap: no flop swapped"
}
puts "scan_swap: $swapped flops now SDFH"
