source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
