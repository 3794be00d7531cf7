
# speed grade: the cover of the grade's own layout reaches every register
# with 72 islands
set spare_islands 72
