# Placed DEF for sign-off and pictures

read_db $::env(MCTF_ODB)
write_def $::env(MCTF_DEF)
