# A cluster at each point of a 40 um grid, moved off the macros (specification, Spare cells).
export SPARE_PITCH = 40
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 3 NAND3x1_ASAP7_75t_R 1 \
  NOR3x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 \
  XOR2x1_ASAP7_75t_R 2 XNOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2 BUFx4f_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
export SPARE_FLOPS = SDFHx1_ASAP7_75t_R 4
export SPARE_GATE = ICGx5_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
# Every flop has a spare clock gate within this distance, in um.
export SPARE_REACH = 32
