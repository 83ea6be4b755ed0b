# Tile r0_c1 clocked 200 ps late, for the flat timing check to catch
set_clock_latency 200 [get_pins u_tile_r0_c1/clk]
