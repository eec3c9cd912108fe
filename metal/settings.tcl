# spares by the change's gate kinds
set spare_masters {
  NOR2  NOR2x1_ASAP7_75t_L
  NAND2 NAND2x1_ASAP7_75t_L
  INV   INVx2_ASAP7_75t_L
  OAI22 OAI22x1_ASAP7_75t_L
  AOI22 AOI22x1_ASAP7_75t_L
  SDFH  SDFHx1_ASAP7_75t_L
}
