array set spare_masters {
  ff SDFHx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  hold HB2xp67_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set spare_mix {nand2 5 nor2 3 inv 3 aoi21 2 oai21 2 ao22 2 aoi22 1 xor2 1 buf 2 hold 2}
