source flow/settings.tcl
open_stage 2_4_pins

# WELL TAPS
# The banks sit on the core edges, so no row is left in a sliver beside them.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 2_5_taps
