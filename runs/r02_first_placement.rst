Run 2: first placement of both levels
=====================================

``make place-engine`` and ``make place-top`` from run 1's netlists. Timing is
at SS in ``func`` with scan flops and clock gates in, 5% OCV and 22 ps
uncertainty, with ideal clocks (no tree yet).

======================  ==================  ==================
figure                  nlf_engine          nlf_top
======================  ==================  ==================
die (um)                205.04 x 104.49     527.15 x 269.46
placed cells            35,445              50,817
cell area (um2)         5,679               8,137
utilization             61.2%               82.4% (engines counted)
setup WNS / TNS (ps)    +37.7 / 0           +0.5 / 0
hold WNS (ps)           +8.5                +23.7
======================  ==================  ==================

Both levels are inside the target of -37 ps at placement. The engine's worst path
runs from the token input register ``wt_in_token[14]`` to the input-buffer compare
``ibuf_cmp_sample[2]``, and the next from ``u_sse.candidate`` to ``e1_scaled``.
The top's worst path runs from ``west_data[85]`` to the port register
``u_in_dist.port_data[85]``, placed far from its pin (45 fF of wire).

The outline came out at 1.96:1, because the engine is half the planned size and at
62% is only 104.5 um tall under its row of ten macros. The specification asks
about 1.6:1. The next floorplan keeps the engine at 62% and makes the spine
taller, which is where the weight buses and station copies need routing room.
