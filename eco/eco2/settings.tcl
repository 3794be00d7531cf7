# spares that ECO 2 takes, and the RTL register that each taken flop holds
set eco_spares_taken {spare_i53_dff0 spare_i53_dff1 spare_i53_nand0 spare_i53_nand1 spare_i53_nor0 spare_i53_inv0 spare_i53_inv1 spare_i53_oai0 spare_i63_dff0 spare_i63_dff1 spare_i63_nand0 spare_i63_nand1 spare_i63_nor0 spare_i63_inv0 spare_i63_inv1 spare_i63_oai0 spare_i64_nor0 spare_i64_inv0}
set eco_register_names {spare_i53_dff0 {u_tile_buffer.framing_quiet[0]} spare_i53_dff1 {u_tile_buffer.framing_quiet[1]} spare_i63_dff0 {u_mv_bin.reserved_quiet[0]} spare_i63_dff1 {u_mv_bin.reserved_quiet[1]}}
