set_thread_count $::env(THREADS)
read_db $::env(FLOOR_MACRO_DB)

# rows cut around the macros, then taps on every row left
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $::env(FLOOR_DB)
