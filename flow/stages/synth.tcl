# Synthesis with Yosys: slang front end, flat netlist with the RTL's register names

yosys -import
source $::env(FLOW_ROOT)/flow/lib/kit.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_DESIGN)/setup.tcl
set out $::env(FLOW_DIR)
set reports $out/reports

# cells and macros as black boxes from their slow views
read_liberty -overwrite -setattr liberty_cell -lib $kit_cell_lib(slow)
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [kit_macro_lib $macro slow]
}

read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Figures per module come from a hierarchical copy mapped the same way. The
# flow keeps the flat netlist below, which optimizes across module boundaries.
set liberty_args [list -liberty $kit_cell_lib(slow)]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set macro_liberty_args {}
foreach macro $macros {
  lappend macro_liberty_args -liberty [kit_macro_lib $macro slow]
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

design -save elaborated
synth -top $design -run :fine -extra-map $kit_platform/../common/lcu_kogge_stone.v
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge
techmap -map $kit_platform/cells_latch.v
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D [expr {round($clock_period * 1000)}]
opt_clean -purge
tee -q -o $out/synth_by_module.json stat -json {*}$liberty_args {*}$macro_liberty_args
design -load elaborated

# coarse, flattened
synth -flatten -top $design -run :fine -extra-map $kit_platform/../common/lcu_kogge_stone.v
synth -top $design -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# registers to the kit's flops
techmap -map $kit_platform/cells_latch.v
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Name every register after the RTL signal it drives, so constraints, scan
# stitching and reports can find it.
splitnets
yosys rename -wire -suffix _reg t:sg13g2_*df* t:sg13g2_dl*

# ABC with Yosys's own script for a cell library, which optimizes the logic
# (fraiging, rewriting) before it maps for delay at the clock period. The
# platform's area script, used up to RTL cbc34e6's first runs, maps without
# that optimization: on the same RTL it gave 103,567 cells without buffers and
# ties against 86,611 here, and 4.08 against 3.23 mm2 with ABC's buffers. With
# no wire and the high-fanout nets buffered, its worst path on clk read
# +0.279 ns (tracker record_decided) against +1.172 ns here (a RAM's read
# data). Figures from the synthesis-only comparison in runs/synth-abc.rst.
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D [expr {round($clock_period * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.rpt check
tee -o $reports/synth_stat.rpt stat {*}$liberty_args {*}$macro_liberty_args
tee -q -o $out/synth_flat.json stat -json {*}$liberty_args {*}$macro_liberty_args
exec python3 $::env(FLOW_ROOT)/flow/lib/module_table.py $out/synth_by_module.json $design $kit_cell_lib(slow) \
  --flat $out/synth_flat.json > $reports/synth_by_module.rpt
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $out/synth.v
