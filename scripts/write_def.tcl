read_db $::env(STAGE_DB)
write_def $::env(DEF_FILE)
