# Probe of one input's hold arc in the timing model against flat timing, to
# find what the model writer's figure follows. It writes the model of the
# final database at one corner again and again, in one session, each time
# after one change that flat timing would follow: the constraints without
# their on-chip variation or case analysis, and each cell of the port's worst
# hold path (with its siblings, the cells of the same master on the same
# input net) taken to another Vt or drive. Each row gives the model's and the
# flat figure of the hold of the port's rising and falling data at the
# model's first table point (no transition at the port or the clock), and
# their difference. The database is never written.
#
# In: SETTINGS, CORNER, DB_IN, SPEF, SDC, PORT, CLOCK, WORK, TABLE; the run
# line is added by scripts/model_probe_open.tcl, which ends the table.
source $::env(SETTINGS)/common.tcl
set corner $::env(CORNER)
set port_name $::env(PORT)
set clock_name $::env(CLOCK)
set work $::env(WORK)
file mkdir $work
foreach lib [concat [dict get [dict create ss $slow_libs ff $fast_libs] $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)

proc constrain {} {
  unset_timing_derate
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# the port's hold tables for the clock in a written model: rise and fall
# values, and the table's indices
proc model_tables {file} {
  global port_name clock_name
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$port_name\")" $text]
  if {$start < 0} {
    error "model $file has no pin $port_name"
  }
  set body [string range $text $start [expr {[string first "\n    \}" $text $start] - 1}]]
  set pattern "related_pin : \"$clock_name\";\\s*timing_type : hold_rising;"
  if {![regexp -indices $pattern $body found]} {
    error "model $file has no hold arc of $port_name on $clock_name"
  }
  set tables {}
  foreach rf {rise fall} {
    if {![regexp -start [lindex $found 1] [string map [list RF $rf] {RF_constraint\((\w+)\) \{\s*values\(([^;]*)\);}] $body -> template values]} {
      error "model $file: no $rf constraint for $port_name"
    }
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row {"}] , }]
    if {![regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);}] $text -> index_1 index_2]} {
      error "model $file: template $template has no two indices"
    }
    dict set tables $rf $rows
    dict set tables index_1 [split $index_1 ,]
    dict set tables index_2 [split $index_2 ,]
  }
  return $tables
}

# flat hold of the port's rising and falling data, and the worst path's
# endpoint, with the port's delay at 0 and no clock uncertainty
proc flat_hold {{clock_slew ""} {data_slew ""}} {
  global port_name clock_name
  set port [get_ports $port_name]
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay 0 -clock $clock_name $port
  if {$clock_slew ne ""} {
    set_input_transition $clock_slew [get_property [get_clocks $clock_name] sources]
    set_input_transition $data_slew $port
  }
  set figures {}
  foreach rf {rise fall} {
    set paths [find_timing_paths -${rf}_from $port -path_delay min]
    if {![llength $paths]} {
      error "no hold path from $rf of $port_name"
    }
    set path [lindex $paths 0]
    dict set figures $rf [expr {-[get_property $path slack]}]
    dict set figures ${rf}_path $path
  }
  return $figures
}

set rows {}
proc probe {tag {note ""}} {
  global work rows
  set model $work/model_$tag.lib
  write_timing_model -library_name probe -cell_name $::top $model
  set tables [model_tables $model]
  set flat [flat_hold]
  set row [list $tag]
  foreach rf {rise fall} {
    set model_value [lindex [dict get $tables $rf] 0 0]
    set flat_value [dict get $flat $rf]
    lappend row [format %.2f $model_value] [format %.2f $flat_value] [format %+.2f [expr {$model_value - $flat_value}]]
  }
  set endpoint [get_full_name [get_property [dict get $flat fall_path] endpoint]]
  lappend row $endpoint $note
  lappend rows $row
  constrain
  return [list $tables $flat]
}

proc variants {master} {
  if {![regexp {^(.*)x(\d+\w*)_ASAP7_75t_(R|L|SL)$} $master -> base drive vt]} {
    return {}
  }
  set others {}
  set other_vt [dict get {R L L R SL R} $vt]
  if {[llength [get_lib_cells -quiet */${base}x${drive}_ASAP7_75t_$other_vt]]} {
    lappend others ${base}x${drive}_ASAP7_75t_$other_vt
  }
  set drives [lsort -unique [lmap cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] { get_name $cell }]]
  foreach cell $drives {
    if {$cell ne $master && [regexp "^${base}x\\d" $cell]} {
      lappend others $cell
      break
    }
  }
  return $others
}

constrain
lassign [probe base "as written by the views stage"] base_tables base_flat

# the offset over the model's table, at the first, middle and last clock
# transition and every data transition
set index_1 [dict get $base_tables index_1]
set index_2 [dict get $base_tables index_2]
set offsets {}
foreach i [list 0 [expr {[llength $index_1] / 2}] [expr {[llength $index_1] - 1}]] {
  for {set j 0} {$j < [llength $index_2]} {incr j} {
    set flat [flat_hold [lindex $index_1 $i] [lindex $index_2 $j]]
    foreach rf {rise fall} {
      lappend offsets [expr {[lindex [dict get $base_tables $rf] $i $j] - [dict get $flat $rf]}]
    }
  }
}
set_input_transition 0 [get_ports $port_name]
set_input_transition 0 [get_property [get_clocks $clock_name] sources]
constrain
set table_offsets [format "%+.2f to %+.2f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

unset_timing_derate
set_propagated_clock [all_clocks]
probe no_ocv "without the on-chip variation derates"
set cases {}
foreach line [split [exec cat $::env(SDC)] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports (\S+)\]} $line -> name]} {
    lappend cases $name
  }
}
foreach name $cases {
  unset_case_analysis [get_ports $name]
  probe no_case_$name "without the case analysis of $name"
}
foreach name $cases {
  unset_case_analysis [get_ports $name]
}
probe no_case "without the case analysis of [join $cases {, }]"

# the scan-mode reset bypass left out by its arcs instead of by a case on scan_mode
set bypass [get_cells -quiet -hierarchical *u_bypass]
if {[llength $bypass] != 2} {
  error "expected the two reset bypass cells, found [llength $bypass]"
}
unset_case_analysis [get_ports scan_mode]
foreach from {A1 A2 B1} {
  set_disable_timing -from $from -to Y $bypass
}
probe bypass_arcs "without the case analysis of scan_mode, with the arcs of [join [lmap cell $bypass { get_full_name $cell }] { and }] from A1, A2 and B1 disabled"
foreach from {A1 A2 B1} {
  unset_disable_timing -from $from -to Y $bypass
}

# each cell of the worst hold path of the port, with its siblings
set path [dict get $base_flat fall_path]
if {[dict get $base_flat rise] > [dict get $base_flat fall]} {
  set path [dict get $base_flat rise_path]
}
set stages {}
set points [get_property $path points]
foreach point [lrange $points 1 end-1] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "input"} continue
  lappend stages [list [get_cells -of_objects $pin] [get_property $pin lib_pin_name] [get_nets -of_objects $pin]]
}
if {![llength $stages]} {
  error "the worst hold path of $port_name has no cell"
}
set stage_number 0
foreach stage $stages {
  lassign $stage cell pin_name net
  incr stage_number
  set master [get_property $cell ref_name]
  set siblings {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set load_cell [get_cells -of_objects $load]
    if {[get_property $load_cell ref_name] eq $master} {
      lappend siblings $load_cell
    }
  }
  foreach variant [variants $master] {
    foreach sibling $siblings {
      replace_cell $sibling $variant
    }
    probe stage${stage_number}_$variant "[get_full_name $cell] ($master, pin $pin_name) and [expr {[llength $siblings] - 1}] siblings as $variant"
    foreach sibling $siblings {
      replace_cell $sibling $master
    }
  }
}

set out [open $::env(TABLE) w]
puts $out ".. generated by scripts/model_probe.tcl and scripts/model_probe_open.tcl (make model-probe); do not edit"
puts $out ""
puts $out "Hold of $port_name in the timing model against flat timing"
puts $out [string repeat = [string length "Hold of $port_name in the timing model against flat timing"]]
puts $out ""
puts $out "Corner [string toupper $corner], clock $clock_name, from [file tail $::env(DB_IN)] with [file tail $::env(SPEF)]."
puts $out "Each row wrote the model again after the change named, and timed the port"
puts $out "flat in the same session; figures in ps at the model's first table point."
puts $out "Over the base model's table (first, middle and last clock transition, every"
puts $out "data transition) the model exceeds flat timing by $table_offsets."
puts $out ""
set header {change {model rise} {flat rise} difference {model fall} {flat fall} difference endpoint}
set table_rows [lmap row $rows { lrange $row 0 7 }]
set widths [lmap column $header { string length $column }]
foreach row $table_rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
puts $out $rule
puts $out [string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]]
puts $out $rule
foreach row $table_rows {
  puts $out [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
}
puts $out $rule
puts $out ""
puts $out "Changes:"
puts $out ""
foreach row $rows {
  puts $out "- [lindex $row 0]: [lindex $row 8]"
}
close $out
puts "model-probe: [llength $rows] models written, table $::env(TABLE)"
