# no rows under the register file halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
