
# speed grade: the router's extraction reads hold up to 4 ps better than the
# sign-off's, so hold repair keeps that much in hand
set route_hold_margin 4

# SLVT cells stand in rows of their own implant, which take SLVT fill
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
