# outline
set utilization 0.53
set aspect 1.5
# width and height of the core, frozen with the RTL; empty sizes it from the
# netlist at the utilization above (the frozen netlist gave 52.95%)
set core_size {203.148 135.54}
# the margin holds the M8 and M9 ring, two straps of each net side by side
set core_margin 4.32

# tile SRAM n of the RTL is bank n / 2 and word parity n % 2; bank b takes
# column b from the west, even words the upper row
set tile_columns {0 0 1 1 2 2 3 3}
set tile_rows {upper lower upper lower upper lower upper lower}
set tile_orient_upper {MY MY R0 R0}
set tile_orient_lower {R180 R180 MX MX}
set macro_halo 2.0
set channel_width 30.0
set row_gap 0.54
# gap between the two SRAMs of a pair, which holds only their pin wiring
set pair_gap 4.0
# the knot memory stands back from the east edge by this column
set pass_column 7.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
