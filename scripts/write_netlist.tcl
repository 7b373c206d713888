# ============================================================================
# write_netlist.tcl : gate netlist of a database for the checks
# ============================================================================
# openroad -no_init -exit scripts/write_netlist.tcl, with NETLIST_ODB and
# NETLIST_OUT in the environment.

foreach name {NETLIST_ODB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}

# An old netlist must not outlive its database.
file delete -force $::env(NETLIST_OUT)
if {![file readable $::env(NETLIST_ODB)]} {
  puts "FAIL  $::env(NETLIST_ODB) is missing"
  exit 1
}
read_db $::env(NETLIST_ODB)

# Fill, decap and tap cells have no signal pins and no model.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
