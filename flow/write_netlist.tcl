source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(NETLIST_DEF)

# taps, fill and decap have no function and no timing view, so the
# equivalence check would refuse them
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
