
# speed grade: two straps of each net in every pitch. Those of the 1.0 GHz
# block stay at a quarter and three quarters of the pitch, and each net gets
# a second strap a third of the pitch from its first, which keeps 0.8 um
# between neighbours and cuts the widest gap between stacks of one net from
# 14.4 to 9.6 um.
set strap_offsets {VDD {3.6 8.4} VSS {6.0 10.8}}
