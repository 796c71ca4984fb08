# Scan flop replacement, ahead of the power grid

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
open_stage floorplan

# scan_replace crashes on IHP once the grid is built, so it runs here.
scan_replace

# Every scan enable joins the scan_en port now, so case analysis reaches it and
# placement buffers the net. Chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  } elseif {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && ![string match *gcp* [$master getName]]} {
    lappend plain [$inst getName]
  }
}

set file [open $report_dir/scan.rpt w]
report_section $file "scan flops" [list "replaced $replaced" "unreplaced [llength $plain]"]
report_section $file "unreplaced flops" $plain
close $file

save_stage scan
