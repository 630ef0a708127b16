# Layout picture

foreach lef $::env(MCTF_LEFS) {
  read_lef $lef
}
read_def $::env(MCTF_DEF)

# Draw at 0.1 um a pixel unless told otherwise
set resolution 0.1
if {[info exists ::env(MCTF_RESOLUTION)]} {
  set resolution $::env(MCTF_RESOLUTION)
}
save_image -resolution $resolution $::env(MCTF_PICTURE)
