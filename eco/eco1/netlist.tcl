# Revision 2 on the release 1.0 netlist. Every start object is found by its
# register, instance or pin name. New cells are named eco1_u_*, new nets
# eco1_*, and new registers as synthesis names them in the patched RTL. The
# registers drive their state on QN only, so the logic below reads inverted
# state (names ending in _n) wherever that saves an inverter.

# resets as the synchronizers drive them
set cfg_reset [eco_pin_net u_cfg_reset_sync/u_bypass Y]
set core_reset [eco_pin_net u_core_reset_sync/u_bypass Y]

# clear pulses for the flags, beside error_clear[1:0]
set status_clear [eco_shared_input u_regs.error_clear\[0\] u_regs.error_clear\[1\] D]
eco_cell eco1_u_status_clear_n INVx1_ASAP7_75t_R A $status_clear Y eco1_status_clear_n
set cfg_clock [eco_pin_net [eco_register u_regs.error_clear\[0\]] CLK]
for {set flag 0} {$flag < 4} {incr flag} {
  set bit [expr {27 + $flag}]
  set clear [expr {2 + $flag}]
  eco_cell eco1_u_clear_d$flag NOR2x1_ASAP7_75t_R A eco1_status_clear_n B [eco_register_qn u_regs.u_w_slice.data\[$bit\]] \
    Y eco1_clear_d$flag
  eco_flop u_regs.error_clear\[$clear\]\$_SDFF_PP0_ $cfg_clock eco1_clear_d$flag eco1_clear_n$flag
}

# clamp test on the value before the limit, scaled[24:8] of each axis
foreach axis {x y} {
  for {set bit 0} {$bit < 17} {incr bit} {
    set value_n($bit) [eco_register_qn u_smoother.scaled_$axis\[[expr {$bit + 8}]\]]
  }
  for {set group 0} {$group < 3} {incr group} {
    set first [expr {4 * $group}]
    eco_cell eco1_u_${axis}_low_n$group AND4x1_ASAP7_75t_R A $value_n($first) B $value_n([expr {$first + 1}]) \
      C $value_n([expr {$first + 2}]) D $value_n([expr {$first + 3}]) Y eco1_${axis}_low_n$group
  }
  eco_cell eco1_u_${axis}_low_n AND3x1_ASAP7_75t_R A eco1_${axis}_low_n0 B eco1_${axis}_low_n1 C eco1_${axis}_low_n2 \
    Y eco1_${axis}_low_n
  eco_cell eco1_u_${axis}_above NOR2x1_ASAP7_75t_R A $value_n(12) B eco1_${axis}_low_n Y eco1_${axis}_above
  eco_cell eco1_u_${axis}_high NAND3x1_ASAP7_75t_R A $value_n(13) B $value_n(14) C $value_n(15) Y eco1_${axis}_high
  eco_cell eco1_u_${axis}_over OA21x2_ASAP7_75t_R A1 eco1_${axis}_high A2 eco1_${axis}_above B $value_n(16) \
    Y eco1_${axis}_over
  eco_cell eco1_u_${axis}_top_n OR4x1_ASAP7_75t_R A $value_n(12) B $value_n(13) C $value_n(14) D $value_n(15) \
    Y eco1_${axis}_top_n
  eco_cell eco1_u_${axis}_sign INVx1_ASAP7_75t_R A $value_n(16) Y eco1_${axis}_sign
  eco_cell eco1_u_${axis}_under AND2x2_ASAP7_75t_R A eco1_${axis}_top_n B eco1_${axis}_sign Y eco1_${axis}_under
}
eco_cell eco1_u_clamp_value OR4x1_ASAP7_75t_R A eco1_x_over B eco1_x_under C eco1_y_over D eco1_y_under Y eco1_clamp_value

# clamp event at step 3 of a knot, and again on the two cycles after it
set core_clock [eco_pin_net [eco_register u_smoother.busy] CLK]
eco_cell eco1_u_step3 NOR3x1_ASAP7_75t_R A [eco_register_qn u_smoother.busy] B [eco_register_qn u_smoother.step\[0\]] \
  C [eco_register_qn u_smoother.step\[1\]] Y eco1_step3
eco_cell eco1_u_event_n NAND3x1_ASAP7_75t_R A eco1_step3 B [eco_register_qn u_smoother.step\[2\]] C eco1_clamp_value \
  Y eco1_event_n
eco_cell eco1_u_delay_d0 NOR2x1_ASAP7_75t_R A eco1_event_n B $core_reset Y eco1_delay_d0
eco_flop u_smoother.clamp_delay\[0\]\$_SDFF_PP0_ $core_clock eco1_delay_d0 eco1_delay_n0
eco_cell eco1_u_delay_d1 NOR2x1_ASAP7_75t_R A eco1_delay_n0 B $core_reset Y eco1_delay_d1
eco_flop u_smoother.clamp_delay\[1\]\$_SDFF_PP0_ $core_clock eco1_delay_d1 eco1_delay_n1
eco_cell eco1_u_mark NAND3x1_ASAP7_75t_R A eco1_event_n B eco1_delay_n0 C eco1_delay_n1 Y eco1_mark

# sensor decode
set sensor_n0 [eco_register_qn u_smoother.sensor\[0\]]
set sensor_n1 [eco_register_qn u_smoother.sensor\[1\]]
eco_cell eco1_u_sensor0 INVx1_ASAP7_75t_R A $sensor_n0 Y eco1_sensor0
eco_cell eco1_u_sensor1 INVx1_ASAP7_75t_R A $sensor_n1 Y eco1_sensor1
set select(0) [list $sensor_n0 $sensor_n1]
set select(1) [list eco1_sensor0 $sensor_n1]
set select(2) [list $sensor_n0 eco1_sensor1]
set select(3) [list eco1_sensor0 eco1_sensor1]

# sticky flags; a clamp wins over a clear on the same edge
for {set flag 0} {$flag < 4} {incr flag} {
  lassign $select($flag) low high
  eco_cell eco1_u_mask$flag AND3x1_ASAP7_75t_R A eco1_mark B $low C $high Y eco1_mask$flag
  eco_cell eco1_u_hold_n$flag AOI21x1_ASAP7_75t_R A1 eco1_clamped$flag A2 eco1_clear_n$flag B eco1_mask$flag \
    Y eco1_hold_n$flag
  eco_cell eco1_u_flag_d$flag NOR2x1_ASAP7_75t_R A eco1_hold_n$flag B $core_reset Y eco1_flag_d$flag
  eco_flop u_smoother.clamped\[$flag\]\$_SDFF_PP0_ $core_clock eco1_flag_d$flag eco1_clamped_n$flag
  eco_cell eco1_u_clamped$flag INVx1_ASAP7_75t_R A eco1_clamped_n$flag Y eco1_clamped$flag
}

# reads of ID and STATUS as the read slice takes them
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [eco_register_qn u_regs.u_ar_slice.data\[$bit\]]
}
eco_cell eco1_u_address_low AND5x1_ASAP7_75t_R A $address_n(0) B $address_n(1) C $address_n(3) D $address_n(4) \
  E $address_n(6) Y eco1_address_low
eco_cell eco1_u_address_high AND5x1_ASAP7_75t_R A $address_n(7) B $address_n(8) C $address_n(9) D $address_n(10) \
  E $address_n(11) Y eco1_address_high
eco_cell eco1_u_address_status NOR2x1_ASAP7_75t_R A $address_n(2) B $address_n(5) Y eco1_address_status
eco_cell eco1_u_open NOR3x1_ASAP7_75t_R A $cfg_reset B $core_reset C [eco_register_qn u_regs.u_ar_slice.full] Y eco1_open
eco_cell eco1_u_issue AND3x1_ASAP7_75t_R A eco1_open B [eco_register_qn u_regs.u_r_slice.full] \
  C [eco_register_qn u_regs.core_reset_seen] Y eco1_issue
eco_cell eco1_u_status_read AND4x1_ASAP7_75t_R A eco1_address_low B eco1_address_high C eco1_address_status D eco1_issue \
  Y eco1_status_read
eco_cell eco1_u_id_read AND5x1_ASAP7_75t_R A eco1_address_low B eco1_address_high C $address_n(2) D $address_n(5) \
  E eco1_issue Y eco1_id_read
eco_cell eco1_u_id_read_n INVx1_ASAP7_75t_R A eco1_id_read Y eco1_id_read_n

# ID bits 1:0 become 10, STATUS 30:27 take the flags
set data0 [eco_take_input u_regs.u_r_slice.data\[0\] D eco1_read_d0]
eco_cell eco1_u_read_d0 AND2x2_ASAP7_75t_R A $data0 B eco1_id_read_n Y eco1_read_d0
set data1 [eco_take_input u_regs.u_r_slice.data\[1\] D eco1_read_d1]
eco_cell eco1_u_read_d1 OR2x2_ASAP7_75t_R A $data1 B eco1_id_read Y eco1_read_d1
for {set flag 0} {$flag < 4} {incr flag} {
  set bit [expr {27 + $flag}]
  set data [eco_take_input u_regs.u_r_slice.data\[$bit\] D eco1_read_d$bit]
  eco_cell eco1_u_read_d$bit AO21x1_ASAP7_75t_R A1 eco1_status_read A2 eco1_clamped$flag B $data Y eco1_read_d$bit
}
