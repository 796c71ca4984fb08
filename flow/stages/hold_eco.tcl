# Hold and setup ECO on the trunk stage's database, against its extracted
# parasitics
#
# The closure rounds repair on placement estimates: repair_design estimates
# every net again, so the extracted wires that the round read are no longer
# in view once it has run. In run route-7 the second round left two hold
# misses on the extraction (g_line[3]'s RAM A_DIN[12] at -0.182 ns slow,
# u_fec_regs.event_count[0] at -0.108 ns), which the third round's hold repair
# did not see ("No hold violations found"): after repair_design the same paths
# read +0.280 and +0.193 ns. The third round also ended at -0.040 ns of
# setup on its extraction, where its estimates read -0.030 ns. This stage
# repairs on the extraction alone: setup by sizing only, which adds no net
# and keeps every net's pins, then hold. Every unchanged net keeps its extracted parasitics,
# and the changed nets are then routed with every other net held
# (held_route.py), as in a closure round. A database that meets setup and
# hold passes on unchanged.

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/$design/route.tcl
source $::env(FLOW_ROOT)/flow/$design/closure.tcl
source $::env(FLOW_ROOT)/flow/$design/clock.tcl
set previous [expr {[info exists ::env(ECO_PREVIOUS)] ? $::env(ECO_PREVIOUS) : "trunks"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
open_stage $previous
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc closure_slacks {} {
  set lines {}
  foreach {label scene side} {setup_wns_slow slow max setup_tns_slow slow max hold_wns_slow slow min
      hold_wns_fast fast min hold_tns_fast fast min} {
    if {[string match *tns* $label]} {
      set value [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    } else {
      set value [sta::worst_slack_scene [sta::find_scene $scene] $side]
    }
    lappend lines "$label [format %.3f [sta::time_sta_ui $value]]"
  }
  return $lines
}

# Each net's pins with their cells' masters and places
proc closure_net_pins {} {
  set pins_of [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
}

proc closure_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Legalise with padding, moving only the cells that $movable accepts; the
# rest are locked for the call and placed again after it.
proc closure_legalise {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![{*}$movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  apply_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New or resized cells, and every antenna diode: the post-route repair places
# its diodes without the padding or the grid's vias in view.
proc closure_changed_or_diode {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $::closure_diode} {
    return 1
  }
  if {![dict exists $::cells_before $name]} {
    return 1
  }
  return [expr {[dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Removes the wires of every net whose pins changed or moved since $before,
# so the router connects it again from scratch. Returns the names of those
# with two pins or more, which the router must connect, and of every such net
# left without a wire.
proc closure_unroute_changed {before} {
  set changed {}
  dict for {name pins} [closure_net_pins] {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    # A net whose pins are as before keeps its wire, unless repair took the
    # wire away: a move that repair tries and then undoes leaves the net's
    # pins as they were and its wire gone (run route-7's second round: three
    # such nets, unrouted until sign-off).
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $wire ne "NULL"} {
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength $pins] + [llength [$net getBTerms]] >= 2} {
      lappend changed $name
    }
  }
  return $changed
}

# Repaired database and the nets to route
proc closure_save {changed} {
  set file [open $::flow_dir/${::stage}_nets.txt w]
  puts -nonewline $file [join [lmap name $changed {string cat $name \n}] ""]
  close $file
  save_stage ${::stage}_repair
}

set pins_before [closure_net_pins]
set cells_before [closure_cells]

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock $clock_trunk_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Only the extracted parasitics are read. With placement estimates set as
# well, repair_timing estimates every net again when it starts: on route-7's
# second-round database it then read the -0.182 ns miss as +0.061 ns and
# inserted nothing. The nets that repair adds are timed with no wire, which
# reads their delay short, so hold is judged on the safe side.
read_spef -corner slow $flow_dir/${previous}_slow.spef
read_spef -corner fast $flow_dir/${previous}_fast.spef
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set report_file [open $report_dir/$stage.rpt w]
set before [closure_slacks]
report_section $report_file "before" $before
puts "before $stage: $before"

# Port registers: sign-off holds the clock arrival at every register on a
# port path within 500 ps of their mean (2% of the period or 300 ps, and 3%
# or 500 ps with macros). The tree builder balances the whole tree, not these
# registers: in the release run of 011a79b, u_core_reset's two synchronizer
# flops (rst_n) hung on a leaf under a branch that drives 0.43 pF, and
# arrived 0.511 ns after the mean of the 145 port registers at slow. A port
# register whose arrival at slow lies more than $port_register_spread after
# the mean is connected to the net that feeds its leaf buffer, one level up
# the tree, as long as that net's driver keeps a fanout of 8 at most; hold
# repair below then sees the change. Nothing moves, and the two clock nets
# are routed again with the changed nets.
set port_register_spread 0.40
proc port_registers {} {
  set registers [dict create]
  set skipped {^(clk|pclk|scan_en|test_mode|scan_in.*|scan_out.*)$}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $skipped [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set front [list $net]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
            continue
          }
          if {[[$iterm getMTerm] getIoType] ne ($forward ? "INPUT" : "OUTPUT")} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[string match *df* [$master getName]]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getIoType] eq ($forward ? "OUTPUT" : "INPUT") && [$other getNet] ne "NULL"
                && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}
proc clock_arrival {inst} {
  return [get_property [get_pins $inst/CLK] arrival_max_rise]
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
proc register_clock {inst} {
  return [lsort [lmap clock [get_property [get_pins $inst/CLK] clocks] {get_name $clock}]]
}
set port_moves {}
set port_moved 0
set registers [port_registers]
set arrivals [lmap name $registers {clock_arrival $name}]
set clocks [lmap name $registers {register_clock $name}]
set means [dict create]
foreach clock [lsort -unique $clocks] {
  set own {}
  foreach arrival $arrivals other $clocks {
    if {$other eq $clock} {
      lappend own $arrival
    }
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  lappend port_moves "clock {$clock}: [llength $own] registers, mean arrival at slow [format %.3f [dict get $means $clock]] ns"
}
foreach name $registers arrival $arrivals clock $clocks {
  set mean [dict get $means $clock]
  if {$arrival - $mean <= $port_register_spread} {
    continue
  }
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [lindex [lmap iterm [$leaf_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {$iterm getInst} else {continue}
  }] 0]
  set upper [[$leaf findITerm A] getNet]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]] || [sink_count $upper] >= 8} {
    lappend port_moves "$name [format %.3f [expr {$arrival - $mean}]] left: no room above [$leaf getName]"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  incr port_moved
  lappend port_moves "$name [format %.3f [expr {$arrival - $mean}]] from [$leaf_net getName] to [$upper getName]"
}
report_section $report_file "port registers" [list "count [llength $registers]" \
  "spread_allowed $port_register_spread" {*}$port_moves]
puts "port registers: [llength $registers]; moved $port_moved"
puts [join $port_moves \n]

# Setup under the functional constraints, as the closure rounds repair it,
# by sizing alone; then hold with the scan enable free. Sizing keeps each
# net's pins, so the net keeps its extracted parasitics. A pin swap moves a
# net to another pin, which the extraction does not hold: the swapped nets
# are then timed with no wire and read better than they are. On route-7's
# trunk-stage database the ECO swapped pins on two cells of the worst path
# (tracker judge_next[7]), read +0.155 ns, and the routed path came out at
# -0.0014 ns, 0.09 ns slower through those two cells than before the ECO.
# Redone with sizing alone, three cells were sized up, the ECO read +0.155 ns
# and the routed extraction read +0.155 ns too.
set setup_start [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts "start of $stage: setup $setup_start"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3
proc worst_hold {} {
  return [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]])}]
}
read_flow_constraints
set_propagated_clock [all_clocks]
set hold_start [worst_hold]
puts "start of $stage: hold $hold_start"
report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3
if {$setup_start >= 0 && $hold_start >= 0 && !$port_moved} {
  report_section $report_file "passed on" [list "setup_wns_slow $setup_start" "hold_wns $hold_start"]
  close $report_file
  closure_save {}
  exit
}
read_constraints $sdc_func
set_propagated_clock [all_clocks]
if {$setup_start < 0} {
  repair_timing -setup -sequence sizeup -setup_margin $closure_setup_margin -verbose
}
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
read_flow_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $closure_hold_margin -verbose
set hold_after [worst_hold]
closure_legalise closure_changed_or_diode
set changed [closure_unroute_changed $pins_before]
global_route -end_incremental -allow_congestion
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_section $report_file "repair on the extraction" [list "setup_wns_slow_before $setup_start" \
  "setup_wns_slow_after $setup_after" "hold_wns_before $hold_start" "hold_wns_after $hold_after"]
report_section $report_file "after repair, new nets without wire" [list "changed_nets [llength $changed]" {*}[closure_slacks]]
close $report_file
if {$hold_after < 0} {
  error "$stage: hold repair left $hold_after ns"
}
if {$setup_after < 0} {
  error "$stage: setup repair left $setup_after ns"
}

# The new and moved cells get pin access on every signal layer, as the full
# route computes it.
set_routing_layers -signal Metal1-Metal5
pin_access
log_access_points "$stage pin access"
closure_save $changed
