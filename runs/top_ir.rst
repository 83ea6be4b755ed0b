Top level: static IR drop at the bump sites
===========================================

Until now sign-off fed the top's grid over the whole length of every M9
strap, which gives a drop that no chip delivers. These runs feed it at the
bump array that the integration notes now require (checkerboard, 50 um
pitch, 25 um pads, 8 x 4 bumps on the routed die). Each pad holds the M9
straps of its own net that lie fully under it at six points 5 um apart,
which is 108 points a rail. Every run is `signoff run --only power,ir` on
the routed top of commit 49920da.

In a run with --only, the tiles count with their Liberty power alone, which
is zero, because sign-off takes a block's power from its own whole run. We
therefore ran each feed twice, once as the command gives it and once from a
scratch copy of the configuration with power.macro_mw.opa_tile set to the
tile's own measured 10.312 mW. The second pair gives the 162.47 mW of the
recorded whole run and is the one that counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - Tiles
     - Power (mW)
     - VDD drop
     - VSS drop
   * - ir_straps
     - every M9 strap
     - 0
     - 79.97
     - 1.46%, 10.2 mV
     - 1.37%, 9.6 mV
   * - ir
     - bump array
     - 0
     - 79.97
     - 3.97%, 27.8 mV
     - 3.62%, 25.4 mV
   * - ir_straps_tiles
     - every M9 strap
     - 10.312 mW each
     - 162.47
     - 1.58%, 11.1 mV
     - 1.37%, 9.6 mV
   * - ir_bumps_tiles
     - bump array
     - 10.312 mW each
     - 162.47
     - 4.00%, 28.0 mV
     - 4.19%, 29.3 mV

The report of run ir_bumps_tiles:

::

    fail drop/VDD: 4.0021 % (at most 2), 28 mV at u_drain_0.u_macro (12.52, 181.536)
    fail drop/VSS: 4.1899 % (at most 2), 29.3 mV at u_ybuf_3.u_macro (371.848, 181.152)

Both worst points are SRAMs in the corners of the north band, and each sits
under a bump of the other rail. That is the place in a checkerboard that
lies farthest from its own rail, here 50 um from the nearest such bump, and
at a corner only two of them are near. Comparing the two loaded runs at the
same pins splits the drop into the part below M9 and the part along the
mesh to the bumps:

.. list-table::
   :header-rows: 1

   * - Net, pin
     - Every strap (mV)
     - Bumps (mV)
     - Along the mesh (mV)
   * - VDD, u_drain_0
     - 6.8
     - 28.0
     - 21.2
   * - VDD, u_tile_r1_c3
     - 10.8
     - 26.5
     - 15.7
   * - VSS, u_ybuf_3
     - 6.6
     - 29.3
     - 22.8
   * - VSS, u_tile_r1_c1
     - 8.7
     - 24.3
     - 15.6

The mesh part is the larger one. Each net has 1.6 um straps every 21.6 um on
M8 and on M9, at 0.401 ohm a square, so the mesh of one net spreads current
like a sheet of about 5.4 ohm a square, and each bump carries 14.5 mA into
it. About a fifth of all supply pins (21% on VDD, 18% on VSS) drop more than
14 mV, so the miss is not confined to the corners. A denser bump array
cannot close it either. Fed over every strap, which no bump array can beat,
the top already drops 1.58%, mostly at the tiles' pins, and only 2.9 mV
would be left for the mesh.

Denser mesh
-----------

The layers' maximum strap width is 2 um (the power-grid step refused 5 um
with PDN-0107), so the mesh got more straps instead: 2 um straps 7.2 um
apart a net on M8 and on M9, 3.75 times the metal of before. This was run
on the frozen layout (62.208 um tiles, die 368.550 x 206.550 um, run
grid_dea66a2), with the bump array of 7 x 4 bumps and 264 feed points a
rail that scripts/bump_sites.py lays on it. The tiles count with the
10.26 mW of the tile's own whole sign-off run, so the command's figure
needs no scratch copy here.

::

    1.6601 % (at most 2), 11.6 mV at u_tile_r1_c2 (263.088, 34.28)
    1.4306 % (at most 2), 10 mV at u_tile_r1_c0 (118.704, 38.024)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 um straps, 21.6 um apart
     - 2 um straps, 7.2 um apart
   * - VDD drop at the bumps
     - 4.00%, 28.0 mV at u_drain_0
     - 1.66%, 11.6 mV at u_tile_r1_c2
   * - VSS drop at the bumps
     - 4.19%, 29.3 mV at u_ybuf_3
     - 1.43%, 10.0 mV at u_tile_r1_c0
   * - power on the K = 8 workload
     - 162.47 mW
     - 161.96 mW
   * - setup at SS, hold at FF (flow's final report)
     - +14.4 ps, +2.6 ps (frozen layout)
     - +16.5 ps, +7.7 ps

The worst points moved from the SRAM corners to the tiles' pins, where the
drop below M9 now dominates. The top's rows (duckweed_opa:ir) leave the
pending list.

Not checked here: current density (the kit has no limits). The tile's own
drop is judged in its own sign-off run (0.44% against 1%). The sign-off counts each SRAM at its
Liberty power (3.15 mW in this workload) plus the 3 mW that the limits add,
6.15 mW in all. Sign-off marks every power and IR figure here as an
estimate, since the SRAMs' and tiles' power is only what Liberty and the
configuration state.
