# SCAN ENABLE CASE
# The kit's clock gate times its rising CLK to GCLK edge on an arc without a condition, next to a
# falling arc whose condition is ENA or SE. With SE held at 1 by case analysis, OpenSTA takes that
# condition as true, disables the unconditional arc and passes no rising edge, so every register
# behind a gate is unclocked. Shift mode therefore holds the SE pins of the scan flops at 1 and
# leaves the clock gates' SE pins free, which selects the same scan path.
set scan_case_port {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$}
set scan_case_pins {set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == SE}]}

# The lines of an SDC with the scan enable case moved to the scan flops
proc scan_case_lines {lines} {
    set result {}
    foreach line $lines {
        if {[regexp $::scan_case_port $line]} {
            lappend result "# Held on the scan flops, not on scan_en, so that the clock gates pass the clock."
            lappend result $::scan_case_pins
        } else {
            lappend result $line
        }
    }
    return $result
}
