# Clock tree, RAM clock lead, and repair after the tree

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
open_stage place
read_flow_constraints
set_routing_layers -signal Metal2-Metal5 -clock $clock_trunk_layers
set block [ord::get_db_block]

set_wire_estimates

# The RAM clock pins leave their gated nets while the tree is built, so the
# tree balances the registers alone. Each RAM is clocked afterwards by its own
# copy of its clock gate, fed from the ungated tree at the point that gives
# the lead.
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    lappend pins $iterm
    $iterm disconnect
  }
  lappend rams [list $inst $gate $pins]
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -repair_clock_nets -dont_use_dummy_load

# The tree hangs a few registers on nets that also drive buffers. Those nets
# would count as leaves for the router, which then keeps them off the trunk
# layers, so the registers get a leaf buffer of their own.
set mixed 0
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
foreach net [$block getNets] {
  set registers {}
  set trunk 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match sg13g2_buf_* [$master getName]] || [string match *gcp* [$master getName]]} {
      set trunk 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} {
      lappend registers $iterm
    }
  }
  if {!$trunk || ![llength $registers]} {
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_registers_$mixed]
  set leaf [odb::dbNet_create $block clknet_registers_$mixed]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  set x 0
  set y 0
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr mixed
}
global_connect
apply_padding
detailed_placement

# Clock wires get parasitics only once the clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated nets that drive only buffers and gates, with room for one more load
proc trunk_taps {} {
  set taps {}
  set queue [list [[ord::get_db_block] findNet clk]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {![string match sg13g2_*inv* [$master getName]] && ![string match *gcp* [$master getName]]} {
        set leaf 1
      }
    }
    if {!$leaf && [$net getFirstOutput] ne "NULL" && [llength [$net getITerms]] <= 8} {
      lappend taps $net
    }
  }
  return $taps
}

# Late clock arrival at the slow corner. The RAM lead is measured against the
# late mean of the register clock pins the same way.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $ram_clock_lead}]
set taps {}
foreach net [trunk_taps] {
  lappend taps [list $net [pin_arrival [$net getFirstOutput]]]
}

set copies {}
set index 0
foreach ram $rams {
  lassign $ram inst gate pins
  set gate_delay [expr {[pin_arrival [$gate findITerm GCLK]] - [pin_arrival [$gate findITerm CLK]]}]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_ram$index]
  foreach term {GATE SCE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set output [odb::dbNet_create $block [$copy getName]_clock]
  [$copy findITerm GCLK] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend copies [list $copy [lindex $pins 0] $gate_delay]
  incr index
}

# Each copy takes the tap that best meets the target, counting 0.1 ns per mm
# of wire to the tap so that the clock wires stay short. The delay from the
# tap to the RAM pin is first guessed from the original gate, then measured,
# and the choice is made again; the best of four rounds is kept.
proc tap_distance {net iterm} {
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set delays [lmap entry $copies {lindex $entry 2}]
set best [lrepeat [llength $copies] {}]
foreach round {1 2 3 4} {
  set chosen {}
  foreach entry $copies delay $delays {
    lassign $entry copy pin
    set input [$copy findITerm CLK]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set pick {}
    foreach tap $taps {
      lassign $tap net arrival
      set cost [expr {abs($arrival + $delay - $target) + 0.0001 * [tap_distance $net $pin]}]
      if {[llength [$net getITerms]] <= 8 && ($pick eq "" || $cost < [lindex $pick 0])} {
        set pick [list $cost $net $arrival]
      }
    }
    $input connect [lindex $pick 1]
    lappend chosen $pick
  }
  estimate_parasitics -placement
  set delays {}
  set kept {}
  foreach entry $copies pick $chosen previous $best {
    set arrival [pin_arrival [lindex $entry 1]]
    lappend delays [expr {$arrival - [lindex $pick 2]}]
    set off [expr {abs($arrival - $target)}]
    lappend kept [expr {$previous eq "" || $off < [lindex $previous 0] ? [list $off [lindex $pick 1]] : $previous}]
  }
  set best $kept
}
foreach entry $copies pick $best {
  set input [[lindex $entry 0] findITerm CLK]
  if {[$input getNet] ne [lindex $pick 1]} {
    $input disconnect
    $input connect [lindex $pick 1]
  }
}
detailed_placement
estimate_parasitics -placement

# The copies lengthen the gates' enable nets across the block.
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin -max_wire_length $place_max_wire_length

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

repair_timing -setup -sequence $place_setup_sequence -repair_tns $place_repair_tns \
  -setup_margin $clock_setup_margin -verbose
repair_timing -hold -hold_margin $clock_hold_margin -verbose
apply_padding
detailed_placement
file delete $report_dir/cts_legality.rpt
check_placement -verbose -report_file_name $report_dir/cts_legality.rpt
estimate_parasitics -placement
save_stage cts

# Clock figures: register arrivals, RAM leads at both corners, trunk fanout
set file [open $report_dir/cts_clock.rpt w]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  report_section $file "registers $corner" [list "count [llength $times]" \
    "mean [format %.3f $mean($corner)]" "min [format %.3f [tcl::mathfunc::min {*}$times]]" \
    "max [format %.3f [tcl::mathfunc::max {*}$times]]"]
}
set lines {}
foreach ram $rams {
  lassign $ram inst gate pins
  foreach iterm $pins {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set line "[get_full_name $pin]"
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner {slow fast} {
      if {[dict exists $arrivals clk $corner]} {
        set arrival [sta::time_sta_ui [dict get $arrivals clk $corner]]
        append line " lead_$corner [format %.3f [expr {$mean($corner) - $arrival}]]"
      } else {
        append line " lead_$corner unknown"
      }
    }
    lappend lines $line
  }
}
report_section $file "RAM clock lead" $lines
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  }
}
report_section $file "clock fanout" [list "max $widest" "registers_moved_off_trunks $mixed"]
close $file

set file [open $report_dir/cts_timing.rpt w]
foreach {label scene side} {setup_wns_slow slow max hold_wns_slow slow min setup_wns_fast fast max hold_wns_fast fast min} {
  puts $file "$label [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]"
}
foreach {label scene side} {setup_tns_slow slow max hold_tns_fast fast min} {
  puts $file "$label [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]"
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 >> $report_dir/cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report_dir/cts_timing.rpt
