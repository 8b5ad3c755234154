# DEF for the layout picture

read_db $::env(IMAGE_DB)
write_def $::env(IMAGE_DEF)
