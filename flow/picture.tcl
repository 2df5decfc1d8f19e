foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -width 1800 $::env(IMAGE)
