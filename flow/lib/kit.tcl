# IHP SG13G2 views, read in place from the installed kit and the flow's platform

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_rc_script $kit_platform/setRC.tcl

set kit_corners {slow fast}
set kit_cell_lib(slow) $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(fast) $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_cell_lib(typ) $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_suffix(slow) slow_1p08V_125C
set kit_macro_suffix(fast) fast_1p32V_m55C
set kit_macro_suffix(typ) typ_1p20V_25C

proc kit_macro_lef {macro} {
  return $::kit_sram/lef/$macro.lef
}

proc kit_macro_lib {macro corner} {
  return $::kit_sram/lib/${macro}_$::kit_macro_suffix($corner).lib
}

# The platform bars these cells from mapping and sizing. The caller removes the
# clock gate that its RTL instantiates.
proc kit_dont_use {} {
  set file [open $::kit_platform/config.mk]
  set text [read $file]
  close $file
  regexp {export DONT_USE_CELLS \+=((?:[^\n]*\\\n)*[^\n]*)} $text -> cells
  return [regexp -all -inline {[^\s\\]+} $cells]
}
