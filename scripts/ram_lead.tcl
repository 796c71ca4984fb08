# How far each RAM's clock could arrive earlier or later, from its worst paths

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
open_stage $::env(RAM_LEAD_STAGE)
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$::env(RAM_LEAD_SPEF)_$corner.spef
}

proc worst_slack {direction inst side corner} {
  set pins [get_pins -quiet $inst/*]
  if {$direction eq "out"} {
    set ends [find_timing_paths -from [get_cells $inst] -path_delay $side -scenes $corner -group_path_count 1 \
      -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ram_lead: no $side path $direction of $inst at $corner"
  }
  return $worst
}

# Mean clock arrival at the registers
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set file [open $::env(RAM_LEAD_REPORT) w]
puts $file [format "%-48s %6s  %6s  %8s %8s %8s %8s  %8s %8s" macro corner lead setup_in setup_out hold_in \
  hold_out earlier_by later_by]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [lindex [get_pins $name/*CLK] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  foreach corner {slow fast} {
    set lead [expr {$mean($corner) - [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
    set setup_in [worst_slack in $name max $corner]
    set setup_out [worst_slack out $name max $corner]
    set hold_in [worst_slack in $name min $corner]
    set hold_out [worst_slack out $name min $corner]
    # An earlier RAM clock gains setup out and hold in, and loses setup in and hold out.
    set earlier [expr {min($setup_in, $hold_out)}]
    set later [expr {min($setup_out, $hold_in)}]
    puts $file [format "%-48s %6s  %6.3f  %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f" $name $corner $lead $setup_in \
      $setup_out $hold_in $hold_out $earlier $later]
  }
}
close $file
