# Taps and end caps

# Cut the rows round each macro by its halo, then tap every row
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO_UM) \
    -halo_width_y $::env(MACRO_HALO_UM)
