Tile placement (tile-place-1)
=============================

The first synthesis of ``rtu_tile`` gave 32,138 cells, 5,266 of them flops and 51 clock gates, with 12% SLVT cells.
We sized the core for the routed tile: the synthesized area (4,492 um2) plus the scan swap (384 um2) and an allowance of 9% for tree, hold and repair buffers, at 68%.
That gives a core of 124.8 x 62.6 um and a die of 127.0 x 64.8 um, replacing the plan's first estimate of 131 x 67 um.

Placement with repair at SS reached a worst setup slack of +31.3 ps with no failing endpoint, at 64.6% utilization (70.4% with the allowance).
The worst paths run inside the lanes::

    u_lane0.s1_z_high_y[10] -> u_lane0.s2_c_saturated   +31.3 ps
    s1_x_partial, s8_near, s2_c_y                         +33.7 to +34.0 ps

The project's checks on this placement passed: 12 chains of 438 or 439 flops, 490 signal pins on the south edge, supply pins on M6, SLVT 10.9%, largest datapath fanout 32, lane stage slacks from +31.3 to +43.9 ps (spread 12.6 ps).
The early sign-off run gave SIGNOFF PARTIAL with nothing failing.

``LANES`` stays at 2.
The top came out far above its planned size (see ``top_place.rst``), so one lane would bring the total nearer 334,000 placed cells, but only by halving the peak and missing the throughput goal by design.
