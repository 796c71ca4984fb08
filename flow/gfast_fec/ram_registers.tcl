# RAM read registers at the macro pins
#
# Every RAM read port is registered at the macro (specification, Memories).
# Global placement puts each capture register near the logic that its output
# feeds, which left one 269 um from its pin and the pin over its capacitance
# limit. After global placement, each register whose D pin is the only load
# of a RAM output is moved in front of that pin, into the first rows outside
# the macro's halo, and placement then legalises it there. The registers stay
# movable: a fence made global placement diverge (GPL-0307), and fixed
# locations left ties and buffers beside them without a legal site (DPL-0033).
#
# place_ram_registers returns report lines: moved registers per macro, and
# every RAM output whose only load is not a register's D pin.

proc ram_register_rows {flop_width pitch} {
  # Registers wider than the pin pitch are staggered over several rows.
  return [expr {max(1, int(ceil(double($flop_width) / $pitch)))}]
}

proc place_ram_registers {} {
  set ::ram_register_names {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row [[$first_row getSite] getHeight]
  set halo [expr {round($::macro_halo * $dbu)}]
  set lines {}
  set unmoved {}
  set total 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      set load [lindex $loads 0]
      if {[llength $loads] != 1 || ![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        lappend unmoved "[$macro getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
        [$load getInst]]
    }
    if {![llength $pins]} {
      continue
    }
    set pins [lsort -integer -index 0 $pins]
    set pitch 0
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set gap [expr {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0]}]
      if {$gap > 0 && ($pitch == 0 || $gap < $pitch)} {
        set pitch $gap
      }
    }
    set width [[[lindex $pins 0 2] getMaster] getWidth]
    set rows [ram_register_rows $width [expr {$pitch > 0 ? $pitch : $width}]]
    set index 0
    foreach entry $pins {
      lassign $entry px py flop
      set x [expr {(($px - [[$flop getMaster] getWidth] / 2) / $site) * $site}]
      set step [expr {$index % $rows}]
      # Pins on the macro's lower half face south, the others north.
      if {$py < $mid_y} {
        set y [expr {[$box yMin] - $halo - ($step + 1) * $row}]
      } else {
        set y [expr {[$box yMax] + $halo + $step * $row}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      lappend ::ram_register_names [$flop getName]
      incr index
    }
    incr total $index
    lappend lines "[$macro getName] registers $index rows $rows pitch_um [format %.2f [expr {$pitch / double($dbu)}]]"
  }
  # unmoved: RAM outputs whose only load is not a register's D pin
  lappend lines "moved $total" "unmoved [llength $unmoved]" {*}$unmoved
  return $lines
}

proc ram_register_instances {} {
  set block [ord::get_db_block]
  return [lmap name $::ram_register_names {$block findInst $name}]
}
