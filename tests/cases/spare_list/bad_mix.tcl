# Settings whose spare mix cannot be read
set spare_mix {
  inv   {INVx2_ASAP7_75t_L 2}
  buf   BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
