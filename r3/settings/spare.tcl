
# revision 3: at the north-east corner of the alignment block the free room
# around the cover's points lies in gaps narrower than a spare, so an
# island's cells spread along the rows, and with the first cover at 16 um one
# register was left 24.27 um from its island. The first cover aims at 14 um,
# as the low-power derivative's does.
set spare_aim {14.0 19.0}

# the cover of the level's own layout reaches every register with 90 islands
set spare_islands 90
