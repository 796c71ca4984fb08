# Scan chains stitched by location after global placement

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage global_place
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock domain of a register: its clock net traced back through clock gates
# and buffers to a port. Anything else on the way (an inverter, a register)
# leaves the domain unknown, and the stage stops.
proc clock_port {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set domains [dict create clk {} pclk {}]
set unknown {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if {[dict exists $domains $port]} {
    dict lappend domains $port [list $inst [expr {$x / double($units)}] [expr {$y / double($units)}]]
  } else {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown]} {
  error "scan flops on no known clock: [lrange $unknown 0 9]"
}

# Chain order
# The clk registers are cut into seven strips of equal count from west to east.
# Each strip is walked as a U: down its western half and up its eastern half,
# in bands of $band um that alternate direction, so that a chain starts and
# ends near the scan ports on the north edge.
set band 30.0
proc snake {flops band downward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set index 0
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach row $keys {
    set members [lsort -real -index 1 [dict get $rows $row]]
    if {$index % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    incr index
  }
  return $order
}

proc u_walk {flops band} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [snake [lrange $sorted 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $sorted $half end] $band 0]]
}

set clk_chains 7
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [list clk [u_walk [lrange $clk_flops $first $last] $band]]
}
lappend chains [list pclk [u_walk [dict get $domains pclk] $band]]

# A chain must not end on a synchroniser's first stage, because its output
# would then reach the scan port through one flop only. Such a flop swaps
# places with the last flop before it that is not a first stage.
proc first_stage {flop} {
  return [string match *.stage1_reg* [[lindex $flop 0] getName]]
}

set swapped 0
set ordered {}
foreach entry $chains {
  lassign $entry clock flops
  set last [expr {[llength $flops] - 1}]
  if {[first_stage [lindex $flops $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $flops $index]]} {
        set end [lindex $flops $index]
        set flops [lreplace $flops $index $index [lindex $flops $last]]
        set flops [lreplace $flops $last $last $end]
        incr swapped
        break
      }
    }
  }
  lappend ordered [list $clock $flops]
}

# Stitching
# The RTL drives scan_out from a tie, which is removed with its net. The last
# flop's output net then joins the port, and placement buffers it.
set file [open $report_dir/scan_chains.rpt w]
set chain 0
foreach entry $ordered {
  lassign $entry clock flops
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  puts $file "== chain $chain clock $clock length [llength $flops]"
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
    puts $file [$inst getName]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $output connect $previous
  incr chain
}
close $file

# Scan data inputs that no chain reached
set floating {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    lappend floating [$inst getName]
  }
}
if {[llength $floating]} {
  error "scan inputs left open: [lrange $floating 0 9]"
}

set file [open $report_dir/stitch.rpt w]
set lines {}
foreach entry $ordered {
  lappend lines "[lindex $entry 0] [llength [lindex $entry 1]]"
}
report_section $file chains $lines
report_section $file "first stages moved off chain ends" [list "count $swapped"]
close $file

global_connect
save_stage stitch
write_verilog $flow_dir/scan.v
