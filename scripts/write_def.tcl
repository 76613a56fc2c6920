# usage: openroad -exit scripts/write_def.tcl, with DEF_DB set to a database and DEF_OUT to the DEF
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
