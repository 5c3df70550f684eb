# Well taps

# Rows stop short of each macro by a halo, which is the keep-out around it
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x 1.0 -halo_width_y 1.08
