Run 1: first synthesis at full size
===================================

Both levels were synthesized from the complete RTL with the SS libraries (RVT,
LVT and SLVT), registers kept, instantiated clock gates kept and plain flops
only (scan twins are swapped in after the floorplan). ``make synth-engine``
and ``make synth-top``; the top takes the engine as a black box.

======================  ======================  ======================
figure                  nlf_engine              nlf_top
======================  ======================  ======================
cells                   33,217                  38,506
registers               7,220                   11,730
cell area (um2)         4,874                   5,888
macro area (um2)        6,880                   16,406
macros                  10                      8 and 4 engines
RVT / LVT / SLVT cells  20,611 / 7,726 / 4,880  37,862 / 361 / 283
======================  ======================  ======================

Sizing parameter
----------------

The specification plans 62,000 cells an engine at eight MAC columns, with 4 to
10 accepted, and this memory plan allows 4 and 8 only. At 8 the engine is 33,217
cells, 54% of the estimate. Four columns would halve the multipliers and take the
count further from it, so ``MAC_COLUMNS`` stays at 8. The design is not padded to
reach the estimate. The corrected planned size is about 33,000 cells an engine
and 38,500 at the top (engines aside), 171,000 in all.

The difference lies mostly in the flops: the plan counted 12,800 scan flops an
engine, and the RTL has 7,220, because the line buffers, input buffers and
residuals are all in macros and the MAC columns share one activation operand
register per column.

Worst paths
-----------

Before layout the synthesis estimate was -141 ps at the engine with ideal
clocks and wires by fanout, mostly the MAC product stage and the heads' split
multiply. Moving the head-weight select into its own stage brought the estimate to
+3 ps. At the top, the QP-conditioning multiply (``u_qp_cond.qp_q`` to
``offset_product``, -86 ps) and the lambda lookup through the parameter store's
64-to-1 multiplexer (-41 ps) miss, and are being pipelined.
