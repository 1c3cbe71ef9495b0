# DEF of a saved step, for the floorplan check and the pictures
read_db $::env(TOP_ODB)
write_def $::env(TOP_DEF)
