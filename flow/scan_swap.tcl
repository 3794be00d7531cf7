foreach part {common scan} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFHx1 has only QN, like the DFFHQN that it replaces, so D and QN keep
# their nets and the chains invert from flop to flop
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} continue
  set keep 0
  foreach pattern $scan_skip {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend skipped $name
    continue
  }
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_([RLS]+)$} $master -> vt]} {
    error "scan_swap: $name is a $master, which has no scan twin"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set out [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster ${scan_master}_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  if {$out ne "NULL"} {
    [$scan findITerm QN] connect $out
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(REPORTS)/2_2_scan_swap.rpt w]
puts $report "swapped flops: $swapped"
puts $report "left out: [llength $skipped]"
foreach name [lsort $skipped] {
  puts $report "  $name"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $skipped] left out"

write_db $::env(DB_OUT)
