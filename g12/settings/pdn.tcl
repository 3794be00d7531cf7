
# speed grade: two pairs of straps in every pitch. The pair of the 1.0 GHz
# block stays at a quarter of the pitch (VSS, then VDD half a pitch on), and
# a second pair starts a third of the pitch further on. Neighbours keep
# 0.8 um of space, and the widest gap between straps of one net falls from
# 14.4 to 9.6 um.
set strap_offsets {3.6 8.4}
