# mode
# 0 adds the spares to a routed block, 1 to a placed block ahead of its
# clock tree. A release's flow settings may set it, since they are read later.
set spare_before_tree 0

# reach trial
set spare_reach_gate AOI22x1_ASAP7_75t_L
set spare_reach_trials 5
set spare_reach_distances {0 5 10 15 20 25 30 40}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# spare cells
# a cluster may be as far from a register as a detour through a spare fits
# in the register's slack, up to these caps
set spare_control_reach 20
set spare_datapath_reach 30
set spare_place_allowance 2
set spare_tie_fanout 40
set spare_leaf_slack_floor 80
# a group's gate takes a leaf whose arrival and a release gate's delay come
# within this of the registers' mean
set spare_group_skew 10

# one cluster: kind, master, count
set spare_cluster_cells {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  2
  flop  SDFHx1_ASAP7_75t_L  1
  gate  ICGx1_ASAP7_75t_L   1
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}

# one flop group: a field of 12 bits with a clear gate and a read select
# a bit. The gate is the size that release 1.2's fields needed for ten flops.
set spare_group_cells {
  gate  ICGx4_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  12
  nand2 NAND2x1_ASAP7_75t_L 12
  aoi22 AOI22x1_ASAP7_75t_L 12
  tielo TIELOx1_ASAP7_75t_L 3
  tiehi TIEHIx1_ASAP7_75t_L 1
}
