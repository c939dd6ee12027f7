# Flat synthesis of sahand_doc to sky130_fd_sc_hd
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

# Kit cells and SRAMs as black boxes
yosys read_liberty -lib -overwrite $slow_lib
foreach name $sram_masters {
    yosys read_liberty -lib -overwrite $sram_dir/lib/${name}_TT_1p8V_25C.lib
}

yosys read_slang --top $design {*}$rtl_files
yosys hierarchy -check -top $design

# Register arrays are mapped to flops word by word first, and read registers
# stay out of the ports (-nordff). Inside synth, memory_share and opt_mem_widen
# pack a small array into one wide word and rename its elements (tag_slot[1][0]
# becomes tag_slot[0][2]), which the RTL comparison cannot pair.
yosys proc
yosys memory -nowiden -nordff

# Zero start value on every flop (the constant is wider than any flop). With
# an unknown start, opt_dff ties off a register that is only ever loaded with a
# constant (addr_w0_high bits 0 and 3), and the RTL comparison finds no partner
# for it. The start values are dropped before the purge, because a wire that
# carries one wins the choice of net names.
yosys setattr -set init 4096'b0 {t:$*dff*} {%co:+[Q]} {w:*} %i

# Generic synthesis, flat, with our own adders from the fine pass
yosys synth -top $design -flatten -noabc -run :fine
yosys synth -top $design -flatten -noabc -run fine:check
yosys setattr -unset init w:*
yosys opt_clean -purge

# Register names survive mapping, for equivalence
yosys splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use_cells] {
    lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraints "set_load 10.0"
close $constraints

yosys abc -script flow/abc.script -liberty $slow_lib {*}$dont_use -constr $out_dir/abc.constr -D $clock_period_ps
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# Reports
set stat_libs [list -liberty $slow_lib]
foreach name $sram_masters {
    lappend stat_libs -liberty $sram_dir/lib/${name}_TT_1p8V_25C.lib
}
yosys tee -o $out_dir/synth_check.txt check -assert -mapped
yosys tee -o $out_dir/synth_stat.txt stat {*}$stat_libs

yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
