# Revision 3 on the release 1.2 netlist, in the spares of two islands. Every
# start object is found by its register name or from a register's pins, and
# the cells met on the way must be the ones that synthesis gave release 1.2.
#
# Each sticky bit gets a two-stage history of its event in the island
# nearest the bit's register. The history stages are spare flops, which drive
# QN alone, so the first stage stores "no event" (quiet[0]) and hands the
# second the inverse of its QN. Neither has a reset: no event can be made
# while the core reset is active. The bit's next state becomes
#   next = start | (~core_reset & bit & ~(quiet[0] & quiet[1]))
# in which start is the next state of revision 2 and the second term keeps
# the bit through a clear on the two edges after an event.

proc eco_history {island flag event_a event_b reset_n bit start sink link} {
  foreach kind {dff0 dff1 nand0 nand1 nor0 inv0 inv1 oai0} {
    set cell($kind) [eco_spare ${island}_$kind]
  }
  set name [string map {spare_ eco2_} $island]
  set clock [eco_pin_net $flag CLK]
  set scan_enable [eco_pin_net $link SE]
  set scan_in [eco_pin_net $link QN]
  set scan_next [lmap iterm [$scan_in getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set iterm } else continue
  }]
  if {[llength $scan_next] != 1} {
    error "eco: [$link getName] drives [llength $scan_next] scan inputs"
  }
  set scan_next [lindex $scan_next 0]
  eco_chain_insert $link [list $cell(dff0) $cell(dff1)]

  # event, and the history in two spare flops on the bit's clock leaf
  eco_connect $cell(nand0) A $event_a
  eco_connect $cell(nand0) B $event_b
  eco_connect $cell(nand0) Y ${name}_quiet_d
  eco_connect $cell(dff0) D ${name}_quiet_d
  eco_connect $cell(dff0) CLK $clock
  eco_connect $cell(dff0) QN ${name}_event1
  eco_connect $cell(inv0) A ${name}_event1
  eco_connect $cell(inv0) Y ${name}_quiet0
  eco_connect $cell(dff1) D ${name}_quiet0
  eco_connect $cell(dff1) CLK $clock
  eco_connect $cell(dff1) QN ${name}_event2

  # both stages join the scan chain after the link register: its QN feeds
  # the first stage's SI, and the second stage's QN what it fed
  eco_connect $cell(dff0) SE $scan_enable
  eco_connect $cell(dff0) SI $scan_in
  eco_connect $cell(dff1) SE $scan_enable
  eco_connect $cell(dff1) SI ${name}_event1
  eco_connect [$scan_next getInst] SI ${name}_event2

  # next = ~(~start & (~(~core_reset & bit) | (quiet[0] & quiet[1])))
  eco_connect $cell(nor0) A ${name}_event1
  eco_connect $cell(nor0) B ${name}_event2
  eco_connect $cell(nor0) Y ${name}_quiet
  eco_connect $cell(nand1) A $reset_n
  eco_connect $cell(nand1) B $bit
  eco_connect $cell(nand1) Y ${name}_idle
  eco_connect $cell(inv1) A $start
  eco_connect $cell(inv1) Y ${name}_start_n
  eco_connect $cell(oai0) A1 ${name}_idle
  eco_connect $cell(oai0) A2 ${name}_quiet
  eco_connect $cell(oai0) B ${name}_start_n
  eco_connect $cell(oai0) Y ${name}_next
  eco_connect [$sink getInst] [[$sink getMTerm] getName] ${name}_next
}

# a pin's net, checked to come from the QN of the register named
proc eco_from_register {inst pin name} {
  set net [eco_pin_net $inst $pin]
  if {[eco_driver $net] ne [eco_register $name]} {
    error "eco: [$inst getName]/$pin does not read $name"
  }
  return $net
}

# the bit itself, from the inverter on the register's QN
proc eco_bit {inst pin flag} {
  set net [eco_pin_net $inst $pin]
  set inverter [eco_driver $net INVx*]
  if {[eco_driver [eco_pin_net $inverter A]] ne $flag} {
    error "eco: [$inst getName]/$pin is not the state of [$flag getName]"
  }
  return $net
}

# tile_framing: next = AO33(~core_reset, ~clear, bit, ~core_reset, beat_valid_q, mismatch)
set flag [eco_register u_tile_buffer.framing_q]
set start [eco_pin_net $flag D]
set state [eco_driver $start AO33x*]
eco_from_register $state A2 u_regs.error_clear\[0\]
eco_history spare_i53 $flag \
  [eco_pin_net $state B2] [eco_pin_net $state B3] [eco_pin_net $state A1] [eco_bit $state A3 $flag] \
  $start [$flag findITerm D] [eco_register u_resampler.u_sched.a_row_q\[2\]\[1\]]

# mv_reserved: next = AO32(~clear, ~core_reset, bit, reserved, take) through a hold buffer
set flag [eco_register u_mv_bin.mv_reserved]
set hold [eco_driver [eco_pin_net $flag D] BUFx*]
set start [eco_pin_net $hold A]
set state [eco_driver $start AO32x*]
eco_from_register $state A1 u_regs.error_clear\[1\]
eco_history spare_i63 $flag \
  [eco_pin_net $state B1] [eco_pin_net $state B2] [eco_pin_net $state A2] [eco_bit $state A3 $flag] \
  $start [$hold findITerm A] [eco_register u_row_interp.job_scale\[10\]]

# ID 0x52535503. Revision 2 cleared bit 0 of a read of ID by an AND with the
# inverted ID read that ECO 1 added; the bit is set again by an OR with the
# ID read, in a NOR2 and an inverter of the island nearest the read register.
set read0 [eco_register u_regs.u_r_slice.data\[0\]]
set masked [eco_pin_net $read0 D]
set mask [eco_driver $masked AND2x*]
set id_read_n [eco_pin_net $mask B]
set id_read [eco_pin_net [eco_driver $id_read_n INVx*] A]
set nor [eco_spare spare_i64_nor0]
set inverter [eco_spare spare_i64_inv0]
eco_connect $nor A $masked
eco_connect $nor B $id_read
eco_connect $nor Y eco2_i64_read0_n
eco_connect $inverter A eco2_i64_read0_n
eco_connect $inverter Y eco2_i64_read0
eco_connect $read0 D eco2_i64_read0
