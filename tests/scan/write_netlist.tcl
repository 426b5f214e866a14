# Placed netlist for the scan flush

read_db $::env(SCAN_DB)

# skip cells without signal pins (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "write_netlist: [llength $physical] physical-only masters left out of $::env(SCAN_NETLIST)"
