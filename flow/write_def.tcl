# Writes WRITE_DEF_ODB as DEF to WRITE_DEF_OUT, for scripts/compare_wires.py
read_db $::env(WRITE_DEF_ODB)
write_def $::env(WRITE_DEF_OUT)
