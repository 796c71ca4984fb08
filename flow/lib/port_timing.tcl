# Worst setup and hold slack of each group of ports, in the block's own
# timing and through its Liberty model

# group, direction, clock, budget against the mean register clock arrival, ports
set port_groups {
  fin_in input clk 3.8 {fin_data[*] fin_valid[*] fin_line[*] fin_start}
  tready_in input clk 4.7 {m_axis_tready}
  east_out output clk 4.7 {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid ack_valid[*]
    ack_sid[*] ack_good[*] ack_sid_valid[*]}
  apb_in input pclk 9.0 {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}
  apb_out output pclk 9.0 {prdata[*] pready pslverr}
  reset_in input clk quarter {rst_n presetn}
}

# One line per group and side: group side clock budget slack startpoint
# endpoint, with "none" in place of the slack where no constrained path
# starts or ends at the group's ports.
proc write_port_slacks {path} {
  set file [open $path w]
  foreach {group direction clock budget patterns} $::port_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      error "no port matches $group"
    }
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths $end $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {$worst eq ""} {
        puts $file "$group $side $clock $budget none"
      } else {
        puts $file "$group $side $clock $budget [format %.3f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]"
      }
    }
  }
  close $file
}
