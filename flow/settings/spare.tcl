# cells of each island, by name suffix, in RVT for leakage
set spare_mix {
  dff  SDFHx1_ASAP7_75t_R  2
  inv  INVx2_ASAP7_75t_R   2
  nand NAND2x1_ASAP7_75t_R 2
  nor  NOR2x1_ASAP7_75t_R  2
  aoi  AOI21x1_ASAP7_75t_R 1
  oai  OAI21x1_ASAP7_75t_R 1
  xor  XOR2x1_ASAP7_75t_R  1
  buf  BUFx2_ASAP7_75t_R   1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_prefix spare_

# every register within this Manhattan distance of an island's centre, in um
set spare_reach 20.0
# Islands are chosen at a smaller reach, so that packing a few um off the
# chosen point keeps every register inside the full one. The middle of the
# east pass-through column can only be reached from both of its ends, at the
# second radius.
set spare_aim {16.0 19.0}
set spare_candidate_pitch 2.0
# free width that a candidate point needs within its window, as a multiple of
# the island's width
set spare_room 2.0
set spare_window {4.0 1.62}
# sites within this distance of a signal wire on M2 are not clear, and a
# spare takes the nearest clear site if one lies within the clear reach
set spare_access_margin 0.054
set spare_clear_reach 3.0
# cells of an island stay in rows within this distance of its point
set spare_row_span 2.0
# slots and pass-through columns are kept clear by this margin; the east
# column's ends need islands right against it
set spare_slot_margin 0.0

# the planned island count, which the plan check holds the layout to
set spare_islands 73
