foreach part {common place} {
  source $::env(SETTINGS)/$part.tcl
}
read_db $::env(DB_IN)

# a trial global route of the placed design, for the congestion over the
# tile buffer (M6 crossings) and the north band (pass-through)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS)/3_place_congestion.rpt
