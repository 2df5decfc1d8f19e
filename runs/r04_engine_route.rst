Run 4: engine clock tree, routing and GDS
=========================================

``make`` through the engine's final stage, on the RTL with the registered
clock-gate reset. The SRAM clock pins are taken off the tree builder and hung on
the register tree, with the clock wires estimated on M5.

======================================  ==============
figure                                  nlf_engine
======================================  ==============
cells                                   37,221
cell area (um2)                         5,861
utilization                             62.1%
SLVT cells                              14.0%
setup WNS / TNS, SS, func               +10.8 ps / 0
hold WNS, SS / FF, func                 +15.2 / +3.7 ps
setup WNS, SS, shift                    +3,333 ps
clock arrival at SS (min to max)        170.6 to 216.7 ps
skew at SS / FF                         34.0 / 29.9 ps
router violations                       0
antenna nets                            0
======================================  ==============

The first routing of this run left 2 router violations; the one after the
clock-gate change left none. Before the change the gates' reset came straight
from ``rst_n``, whose budget is the top's 60%, and the gates, clocked about
120 ps ahead of the flops, missed gating setup by 18 to 36 ps after the tree.
