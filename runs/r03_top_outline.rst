Run 3: top outline at 1.6:1 and port registers at their pins
============================================================

Run 2 left the die at 1.96:1 and the west port register ``port_data[85]``
45 fF of wire from its pin, with +0.5 ps of slack.

- The engine stays at 62% under its row of ten macros (205.04 x 104.49 um). The
  spine grows instead, to 110.16 um, which gives the die 527.15 x 329.40 um
  (1.60:1). The spine carries the weight read bus, the four station copies and
  the engine port buses, so the room goes where the routing needs it. The spine
  height is derived from the die's aspect ratio in the top floorplan script.
- The west port registers (96 flops, found from the fan-out of ``west_*``) and
  the east port registers (49 flops, from the fan-in of ``east_*``) are held in
  4 um regions along their edges, and the pins are kept to the same stretch.

========================================  =========  =========
figure (SS, ideal clocks, placed)         run 2      run 3
========================================  =========  =========
die (um)                                  527 x 269  527 x 329
utilization, engines counted              82.4%      67.0%
``west_data[85]`` to ``port_data[85]``    +0.5 ps    +306.5 ps
worst west input path                     +0.5 ps    +284.4 ps
worst east output path                    --         +222.8 ps
top setup WNS                             +0.5 ps    +38.9 ps
floorplan check                           66 of 67   67 of 67
========================================  =========  =========

The top's worst path after the change is ``u_engine0`` to ``scan_out[5]``, a
shift path timed in ``func`` with a one-period bound.
