# opa_tile placement settings

set place_density 0.72
set place_setup_margin 0
