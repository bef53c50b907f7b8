# Taps and end caps. Rows are cut at each macro's halo, so the channels and the
# gaps between pairs get no rows.

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
