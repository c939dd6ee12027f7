# Cell count by module: the flat script's mapping, with the hierarchy kept
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

yosys read_liberty -lib -overwrite $slow_lib
foreach name $sram_masters {
    yosys read_liberty -lib -overwrite $sram_dir/lib/${name}_TT_1p8V_25C.lib
}
yosys read_slang --keep-hierarchy --top $design {*}$rtl_files
yosys hierarchy -check -top $design

yosys synth -top $design -noabc
yosys opt -purge

set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use_cells] {
    lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys abc -script flow/abc.script -liberty $slow_lib {*}$dont_use -D $clock_period_ps
yosys opt_clean -purge
yosys tee -o $out_dir/synth_modules.txt stat -liberty $slow_lib
