# IHP has no tap or end cap cells, so only the rows under and around the macros go
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
