foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the grid hides the cells, so only its lower layers stay
set hidden {Metal1 Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2}

# a window in um, for a view of a change
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -width $::env(IMAGE_WIDTH) {*}$area \
  {*}[concat {*}[lmap layer $hidden {list -display_option [list Layers/$layer false]}]] \
  $::env(IMAGE_PNG)
