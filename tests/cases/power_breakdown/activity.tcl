# Hand-written test input of the power breakdown script, not a simulation of the tile
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_x_gate.u_icg.ENA)" {2.5e+07 0.25}
set "::so::activity(u_x_gate.u_icg.GCLK)" {5e+08 0.125}
