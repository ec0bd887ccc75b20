read_db $::env(STAGE_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
