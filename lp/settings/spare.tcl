
# low-power derivative: at the north-east corner of the alignment block the
# free room around the cover's points lies in gaps narrower than a spare, so
# an island's cells spread along the rows, and with the first cover at 16 um
# one register was left 21.06 um from the centre of its island. The first
# cover aims at 14 um, where every register stays within the reach.
set spare_aim {14.0 19.0}

# the cover of the derivative's own layout reaches every register with 90
# islands
set spare_islands 90
