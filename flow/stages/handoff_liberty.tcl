# Liberty timing model of the routed block at one corner, and the block's own
# port timing at that corner for comparison

source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_DESIGN)/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/port_timing.tcl

foreach name {HANDOFF_ODB HANDOFF_CORNER HANDOFF_SPEF HANDOFF_MODEL_SDC HANDOFF_PORT_SDC HANDOFF_LIB HANDOFF_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_MODEL_SDC) $::env(HANDOFF_PORT_SDC)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set_thread_count $::env(FLOW_THREADS)

# With several corners in one session every view would get the slow
# clock-to-output delays, so each corner has a session of its own.
read_liberty $kit_cell_lib($corner)
foreach macro $macros {
  read_liberty [kit_macro_lib $macro $corner]
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The model's clock arcs would include a driving cell on the clock port, so
# its SDC has none.
write_timing_model -library_name $design -cell_name $design $::env(HANDOFF_LIB)

# Own port timing with the drivers of the full SDC added
set file [open $::env(HANDOFF_PORT_SDC)]
set drivers [lsearch -all -inline -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
close $file
if {![llength $drivers]} {
  error "$::env(HANDOFF_PORT_SDC) sets no driving cell"
}
foreach command $drivers {
  eval $command
}
write_port_slacks $::env(HANDOFF_PORTS)
