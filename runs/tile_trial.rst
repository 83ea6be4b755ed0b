Tile: first synthesis and placement
===================================

These runs took opa_tile from RTL to a placed layout with its abstract
views, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, on ideal clocks. The flow ran first on a small design with the
tile's ports, to debug the stage scripts, and then on the tile's RTL as it
stood. The RTL was still changing between runs, so the cell counts below
move by a few percent from one run to the next.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synth, placed)
     - Cell area (synth)
     - Die
     - Utilization (placed)
     - WNS, TNS (placed)
     - SLVT share (placed)
   * - stand-in, scan ports at 60%
     - 4,470, 4,641
     - 631 um2
     - 38.0 x 38.9 um
     - 55%
     - -188.5 ps, -752.9 ps
     - 39.5%
   * - stand-in, scan ports 35% out, 70% in
     - 4,470, 4,637
     - 631 um2
     - 38.0 x 38.9 um
     - 55%
     - +34.2 ps, 0
     - 25.0%
   * - tile_first
     - 16,123, 16,462
     - 2,085 um2
     - 65.7 x 64.8 um
     - 58.1%
     - +18.4 ps, 0
     - 19.0%
   * - tile_clean (fixed die, output slew limit)
     - 14,683, 15,429
     - 1,955 um2
     - 65.7 x 64.8 um
     - 55.4%
     - +9.1 ps, 0
     - 10.6%

Placed hold at SS is -57 ps in every tile run (TNS about -15.5 ns). It
comes from the 50 ps neighbour lead on the inputs and is left to hold
repair behind the clock tree, which these runs do not build.

Scan ports and the lockup latch
-------------------------------

On the stand-in, the only failing path ran from a lockup latch to its scan
output::

    The worst path runs from scan_lockup_0/CLK to scan_out[0], with slack -187.994.

The latch opens on the falling edge, so half the period is gone before the
data leaves the tile, and an output budget of 60% could never be met.
Repair chased the path anyway and swapped cells all over the block to SLVT,
which took the SLVT share from 25% to 39.5%, over the 32% limit. The scan
ports now split the period 35% out and 70% in, which leaves 5% for the
channel and the neighbour skew. The path then met with 34 ps to spare, and
the SLVT share stayed at the synthesized 25%.

Tile size
---------

The first full synthesis gave 16,123 cells and 2,085 um2, against the
plan's estimate of 37,000 cells. Sizing the core at 64% utilization with
20% added for scan, tree and repair gave a die of 65.7 x 64.8 um instead of
the first estimate of 90 x 90 um. The die is now fixed at that size in the
tile's settings, and the array shrinks to about 290 x 140 um with 10 um
channels. It has to be derived again at RTL freeze. With the RTL of the
clean run (1,955 um2) the same rule would give 64.0 x 63.0 um.

Output slew
-----------

The first tile run reported 337 outputs without a slew limit, the slowest
at 302 ps (y_out_data[21]). The tile's outputs drive the channel wire into
a neighbour's input register, so the constraints now limit the outputs to
100 ps, and the next run reported none.

Scan chains
-----------

All 1,930 flops were swapped to SDFH after the floorplan and stitched in
four chains of 482 and 483 flops, each ending in a DLLx1 lockup latch. The
first chain check failed on chains that repair had buffered (a link through
BUFx3 and an inverter pair), and now follows buffers and inverter pairs.
On the clean run the check passes on utilization, core margin, pin sides,
the 406 input and output pairs on shared tracks, the clock pin, routing
layers, scan flop share, chains, scan enable and SLVT share.

Sign-off, early
---------------

``signoff run --early`` on the clean run's placed DEF, with a scratch
configuration that adds port entries for the tile, passed lock, placement
(taps), constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL).
Without port entries the sdc check fails, because the tile's locked limits
give no port budgets.

Not checked
-----------

No clock tree, hold repair, routing or fast corner was run. The views were
written from the placed layout, so their clock pin has no insertion delay,
and their minimum pulse width on clk (about 650 ps high and 720 ps low at SS) comes
from the unbuffered clock gates of the placement. Both change once the tile
has a tree.
