# CLUSTER MIX
# Kind, cell, count and the level tied to each input: the state of lowest leakage at SS. The gates are LVT,
# since the worst register paths leave about 30 ps for a fix; the hold buffers are those of hold repair.
set spare_prefix spare_
set spare_mix {
  {flop  SDFHx1_ASAP7_75t_L  1 {CLK 0 D 0 SE 0 SI 0}}
  {inv   INVx2_ASAP7_75t_L   2 {A 0}}
  {nand2 NAND2x1_ASAP7_75t_L 2 {A 0 B 0}}
  {nor2  NOR2x1_ASAP7_75t_L  2 {A 1 B 1}}
  {and2  AND2x2_ASAP7_75t_L  2 {A 0 B 0}}
  {or2   OR2x2_ASAP7_75t_L   1 {A 1 B 1}}
  {xor2  XOR2x1_ASAP7_75t_L  1 {A 0 B 0}}
  {aoi21 AOI21x1_ASAP7_75t_L 1 {A1 1 A2 1 B 1}}
  {oai21 OAI21x1_ASAP7_75t_L 1 {A1 0 A2 0 B 0}}
  {aoi22 AOI22x1_ASAP7_75t_L 1 {A1 0 A2 0 B1 0 B2 0}}
  {buf   BUFx4f_ASAP7_75t_L  1 {A 1}}
  {hold1 HB1xp67_ASAP7_75t_R 1 {A 1}}
  {hold4 HB4xp67_ASAP7_75t_R 1 {A 1}}
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# CLUSTER GRID
# Clusters per channel from west to east, and columns and rows over the band above the macros. Both
# outlines take the same grids, sized for the base's taller band.
set spare_channel_clusters {4 2 2 2 2}
set spare_band_grid {10 3}
# Every point of the standard-cell area lies within this Manhattan distance of a target, which leaves
# 3 um of the 15 um target for the spread of a legalized cluster.
set spare_reach 12.0                 ;# um
set spare_fill_window 5.0            ;# um around a target cleared of fill before legalizing
# The compact outline's channels hold too little fill near a target for a spare flop, which was legalized
# about 9 um away into the band (run r29), so more fill is cleared there.
if {$revision eq "compact"} {
  set spare_fill_window 8.0
}
