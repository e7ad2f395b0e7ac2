# DEF of a stage's database, for pictures and outside tools

read_db $::env(DEF_DB)
write_def [file rootname $::env(DEF_DB)].def
