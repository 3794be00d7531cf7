
# low-power derivative: with the register groups behind gates of their own
# the builder spread clk over 33 ps of the 50 ps it was given, past the
# plan's 30 ps, and routing widened that by 2 ps. Bounded at 25 ps, the tree
# spreads 27 ps and the final layout 29.5 ps.
set clock_max_skew 25
