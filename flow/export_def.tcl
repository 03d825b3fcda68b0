# The layout as DEF, for the open extraction (extract_open.tcl).
read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
