# Worst setup path into each unit at the slow corner

# Delay along one path, split into logic cells, buffers and wires. The launch
# (clock to output, or the input delay) is kept apart.
proc path_profile {path_end} {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set previous $launch
  set logic 0.0
  set buffers 0.0
  set wires 0.0
  set depth 0
  set buffer_count 0
  set widest 0
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      set wires [expr {$wires + $delay}]
      continue
    }
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
    set widest [expr {max($widest, $fanout)}]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
      set buffers [expr {$buffers + $delay}]
      incr buffer_count
    } else {
      set logic [expr {$logic + $delay}]
      incr depth
    }
  }
  set dominant [lindex [lsort -real -decreasing -index 1 \
    [list [list logic $logic] [list fanout $buffers] [list wire $wires]]] 0 0]
  return [list $launch $depth $buffer_count $logic $buffers $wires $dominant $widest]
}

proc report_unit_paths {path units} {
  set rows {}
  set details {}
  foreach {unit pattern} $units {
    set cells [get_cells -quiet $pattern]
    set pins [get_pins -quiet -of_objects $cells -filter "direction==input"]
    set worst {}
    if {[llength $pins]} {
      foreach path_end [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
    }
    if {$worst eq ""} {
      lappend rows [format "%-24s %7s" $unit "none"]
      continue
    }
    lassign [path_profile $worst] launch depth buffer_count logic buffers wires dominant widest
    lappend rows [format "%-24s %7.3f %5d %7d %7.2f %7.2f %7.2f %7.2f %6d  %s" $unit \
      [get_property $worst slack] $depth $buffer_count $launch $logic $buffers $wires $widest $dominant]
    lappend details "$unit" \
      "  from [get_full_name [get_property $worst startpoint]]" \
      "  to   [get_full_name [get_property $worst endpoint]]"
  }

  set file [open $path w]
  puts $file "Worst setup path into each unit, slow corner, ideal clocks, placement parasitics"
  puts $file "depth counts logic cells after the launch, buffers the repair buffers on the path."
  puts $file "Delays are in ns. Fanout is the widest net on the path."
  puts $file ""
  puts $file [format "%-24s %7s %5s %7s %7s %7s %7s %7s %6s  %s" unit slack depth buffers launch logic \
    buffer wire fanout dominant]
  foreach row $rows {
    puts $file $row
  }
  puts $file ""
  foreach line $details {
    puts $file $line
  }
  close $file
}
