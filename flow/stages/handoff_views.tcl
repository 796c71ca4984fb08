# Netlist and pins of the routed block for the hand-off

foreach name {HANDOFF_ODB HANDOFF_NETLIST HANDOFF_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  error "cannot read $::env(HANDOFF_ODB)"
}
read_db $::env(HANDOFF_ODB)

# Fill and tap cells carry no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# Only the pins of this abstract are kept. Its whole-layer obstructions would
# close the reserved Metal5 tracks, so scripts/handoff_abstract.py writes them
# anew.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_PINS)
