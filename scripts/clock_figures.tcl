# Utilization, clock insertion delay and skew of one database at one corner
#
#   CLOCK_ODB=build/flow/final.odb CLOCK_CORNER=slow CLOCK_REPORT=build/pdscripts/clock_slow.rpt \
#     [CLOCK_SPEF=build/signoff/gfast_fec/parasitics/slow_1p08V_125C.spef] [CLOCK_SDC=constraints/func.sdc] \
#     openroad -exit -no_init -no_splash scripts/clock_figures.tcl
#
# Only the named corner's Liberty is read. With several corners in one session
# the clock latencies of the corners mix, so each corner needs its own run.

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_ROOT)]} {
  set ::env(FLOW_ROOT) $root
}

proc fail {message} {
  puts stderr "clock_figures: $message"
  exit 2
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [list $odb_file $sdc_file {*}[expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

source $root/flow/lib/kit.tcl
source $root/flow/gfast_fec/setup.tcl
if {![info exists kit_cell_lib($corner)]} {
  fail "unknown corner $corner (kit corners: [lsort [array names kit_cell_lib]])"
}

# One corner's views
read_liberty $kit_cell_lib($corner)
foreach macro $macros {
  read_liberty [kit_macro_lib $macro $corner]
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics: signoff's SPEF if given, else extraction of the routed wires,
# else the placement estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $kit_rc_script
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$routed} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # The timer sees extracted parasitics only through a SPEF.
  set extracted [file rootname $report_file].spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routed wires with $rules into $extracted"
} else {
  # Unrouted clock wires are estimated as trunk wires, as the clock tree stage does.
  source $root/flow/gfast_fec/clock.tcl
  set trunk_layer [lindex [split $clock_trunk_layers -] 0]
  set_wire_rc -clock -layer $trunk_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as $trunk_layer"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Utilization: every standard cell except fill and decap (class CORE_SPACER)
# plus the macros, over the core
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $report_file w]
puts $file "== database"
puts $file "odb $odb_file"
puts $file "corner $corner"
puts $file "sdc $sdc_file"
puts $file "parasitics $parasitics"
puts $file "== utilization"
puts $file "definition (standard cell area without fill and decap + macro area) / core area"
puts $file "core_area_um2 [format %.1f $core_area]"
puts $file "cells $cell_count"
puts $file "cell_area_um2 [format %.1f $cell_area]"
puts $file "macros $macro_count"
puts $file "macro_area_um2 [format %.1f $macro_area]"
puts $file "fill_cells_left_out $fill_count"
puts $file "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"

# Insertion delay of a clock pin: the arrival of the rising edge from the
# clock port, midway between its early and late values so that the OCV
# derates cancel. Skew is the spread of that figure over a clock's registers.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set failures {}
set clocked {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  set unclocked {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match *gcp* $ref] || $ref in $macros} {
      continue
    }
    dict set clocked [get_full_name $pin] 1
    set time [insertion $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend registers [list $time [get_full_name $pin]]
    }
  }
  set lines {}
  if {![llength $registers]} {
    lappend failures "clock $name reaches no register"
    lappend lines "registers 0"
  } else {
    set sorted [lsort -real -index 0 $registers]
    set times [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set mean_insertion($name) $mean
    lappend lines "registers [llength $times]" \
      "insertion_mean_ns [format %.3f $mean]" \
      "insertion_min_ns [format %.3f [lindex $times 0]] [lindex $sorted 0 1]" \
      "insertion_max_ns [format %.3f [lindex $times end]] [lindex $sorted end 1]" \
      "skew_ns [format %.3f [expr {[lindex $times end] - [lindex $times 0]}]]"
  }
  lappend lines "registers_without_arrival [llength $unclocked]" {*}[lrange $unclocked 0 19]
  if {[llength $unclocked]} {
    lappend failures "clock $name: [llength $unclocked] register clock pins without an arrival"
  }
  puts $file "== clock $name"
  puts $file [join $lines "\n"]
}

# Registers that no clock reaches would drop out of the figures unseen.
set orphans {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *gcp* $ref] && $ref ni $macros && ![dict exists $clocked [get_full_name $pin]]} {
    lappend orphans [get_full_name $pin]
  }
}
puts $file "== registers without a clock"
puts $file "count [llength $orphans]"
puts $file [join [lrange $orphans 0 19] "\n"]
if {[llength $orphans]} {
  lappend failures "[llength $orphans] register clock pins reached by no clock"
}

# RAM clock pins lead the registers on purpose, so they are reported apart,
# against the mean register insertion delay of their clock.
set lines {}
foreach cell [concat {*}[lmap macro $macros {get_cells -hierarchical -filter "ref_name==$macro" *}]] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
      continue
    }
    set time [insertion $pin]
    if {$time eq ""} {
      lappend failures "RAM clock pin [get_full_name $pin] without an arrival"
      lappend lines "[get_full_name $pin] no_arrival"
    } elseif {[info exists mean_insertion(clk)]} {
      lappend lines "[get_full_name $pin] insertion_ns [format %.3f $time] lead_ns [format %.3f [expr {$mean_insertion(clk) - $time}]]"
    } else {
      lappend lines "[get_full_name $pin] insertion_ns [format %.3f $time]"
    }
  }
}
if {![llength $lines]} {
  lappend failures "no RAM clock pin found"
}
puts $file "== RAM clock pins"
puts $file [join $lines "\n"]

puts $file "== result"
if {[llength $failures]} {
  puts $file "FAIL [llength $failures]"
  puts $file [join $failures "\n"]
} else {
  puts $file "PASS"
}
close $file
puts "clock_figures: $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
