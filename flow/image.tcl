foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the grid hides the cells, so only its lower layers stay
set hidden {Metal1 Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2}
save_image -width $::env(IMAGE_WIDTH) \
  {*}[concat {*}[lmap layer $hidden {list -display_option [list Layers/$layer false]}]] \
  $::env(IMAGE_PNG)
