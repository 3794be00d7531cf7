source [file dirname [info script]]/settings/common.tcl
read_db $::env(DB_IN)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$top.lef
