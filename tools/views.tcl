read_db $::env(VIEW_DB)
write_def $::env(VIEW_DIR)/jfe.def
write_verilog $::env(VIEW_DIR)/jfe.v
