# Placed layout picture

foreach lef $::env(MCTF_LEFS) {
  read_lef $lef
}
read_def $::env(MCTF_DEF)
save_image -resolution 0.1 $::env(MCTF_PICTURE)
