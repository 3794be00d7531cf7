source $::env(SETTINGS)/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# an east tile SRAM of the upper row turned like the west pair
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [$inst getOrient] eq "R0"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

# pass_out[7] one micron above pass_in[7]
set pin [$block findBTerm {pass_out[7]}]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.0}]
place_pin -pin_name {pass_out[7]} -layer M6 -location [list $x $y] -force_to_die_boundary

# a VDD strap on M5
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set core [$block getCoreArea]
odb::dbSBox_create $swire [[$block getTech] findLayer M5] [expr {[$core xMin] + 20 * $dbu}] [$core yMin] \
  [expr {[$core xMin] + 20 * $dbu + 120}] [$core yMax] STRIPE

# chain 3 cut after its first flop, found through the port buffer
set first ""
set net [[$block findBTerm {scan_in[3]}] getNet]
while {$first eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "A" && [$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_def $::env(BAD_DEF)
