# Steps common to the OpenROAD stages

source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_DESIGN)/setup.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# A pinned thread count keeps placement and repair repeatable from run to run.
set_thread_count $::env(FLOW_THREADS)

proc read_timing_views {} {
  define_corners {*}$::kit_corners
  foreach corner $::kit_corners {
    read_liberty -corner $corner $::kit_cell_lib($corner)
    foreach macro $::macros {
      read_liberty -corner $corner [kit_macro_lib $macro $corner]
    }
  }
}

proc read_physical_views {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach macro $::macros {
    read_lef [kit_macro_lef $macro]
  }
}

proc open_stage {stage} {
  read_timing_views
  read_db $::flow_dir/$stage.odb
  source $::kit_rc_script
  set_dont_use $::dont_use
}

# Wire estimates before routing: the block's own values, in kohm and pF per
# micron at nominal extraction, for signal and clock nets, scaled for each
# corner as the extraction is.
proc set_wire_estimates {} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach kind {signal clock} {
      lassign $::wire_rc($kind) resistance capacitance
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
}

# Pin access and each router call write the block pins' access points again
# without removing the old ones, so every call would double them. The copies
# are removed after each call. Returns the points found and the copies removed.
proc remove_access_point_copies {} {
  set found 0
  set removed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set seen [dict create]
      foreach point [$bpin getAccessPoints] {
        incr found
        set key [list {*}[$point getPoint] [[$point getLayer] getName]]
        if {[dict exists $seen $key]} {
          odb::dbAccessPoint_destroy $point
          incr removed
        } else {
          dict set seen $key 1
        }
      }
    }
  }
  return [list $found $removed]
}

proc log_access_points {label} {
  lassign [remove_access_point_copies] found removed
  puts "access_points $label found $found copies_removed $removed left [expr {$found - $removed}]"
}

# Report writer for the checks that CI reads: every section opens with a
# header line, so a missing section is noticed.
proc report_section {file title lines} {
  puts $file "== $title"
  foreach line $lines {
    puts $file $line
  }
}

# One site of padding on each side for scan flops, 4:1 muxes and every cell with
# five or more signal pins, read from the masters that the kit's LEF defined.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      set scan 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
        if {[$mterm getName] eq "SCD"} {
          set scan 1
        }
      }
      set name [$master getName]
      if {$signal_pins >= 5 || $scan || [string match *mux4* $name]} {
        lappend names $name
      }
    }
  }
  return [lsort $names]
}

proc apply_padding {} {
  set_placement_padding -masters [padded_masters] -left 1 -right 1
}

# Loads of tie cells in groups of at most $size, split at the median of the
# wider side until each group fits, so each group is compact.
proc tie_groups {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set first [expr {(($count + $size - 1) / $size / 2) * $size}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [tie_groups [lrange $sorted $first end] $size]]
}

# Replace the placed design's ties of one master by one tie for every group of
# up to $size nearby pins, placed at the group's centre. Ties that drive a port
# stay as they are.
proc share_ties {master_name size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set output [lindex [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {$mterm getName} else {continue}
  }] 0]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set index 0
  foreach group [tie_groups $loads $size] {
    set name ${master_name}_group_$index
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $output] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr index
  }
  return [list [llength $loads] $index]
}

# Read a mode's SDC and keep every name in it that matched nothing.
proc read_constraints {sdc} {
  set ::unmatched_names {}
  rename ::sta::sta_warn ::sta::flow_sta_warn
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched_names "STA-$id $message"
    }
    ::sta::flow_sta_warn $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Macros must sit inside the core on the manufacturing grid, be fixed, keep
# their orientation and keep the spacing between them.
proc macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set spacing [expr {round($::macro_spacing * [$block getDbUnitsPerMicron])}]
  set problems {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "$name orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name x0 y0 x1 y1
      set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
      set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
      if {max($gap_x, $gap_y) < $spacing} {
        lappend problems "$name within $::macro_spacing um of $other_name"
      }
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $problems
}

# Supply pins that reach no supply net, after cells have been added
proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}

# Endpoints that no constraint reaches. A scan data input that nothing drives
# yet (chains are stitched after placement) is listed apart from the rest.
proc unconstrained_endpoints {} {
  set report [file join $::report_dir unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set driven {}
  set floating {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
    set drivers 0
    if {$net ne "NULL"} {
      set drivers [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==output"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction==input"]]}]
    }
    if {$drivers == 0 && [string match */SCD $name]} {
      lappend floating $name
    } else {
      lappend driven $name
    }
  }
  return [list $driven $floating]
}

# The functional constraints with the scan enable left free, so that the
# shift paths from each flop to the next are timed, and repaired for hold,
# alongside the functional ones.
proc read_flow_constraints {} {
  read_constraints $::sdc_func
  unset_case_analysis [get_ports scan_en]
}
