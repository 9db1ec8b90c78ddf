# DEF of a saved stage, for sign-off's early run and for pictures
read_db $::env(DB)
write_def $::env(DEF)
