Run 11: top rebuilt on the new grid, balanced to the engines, hold repaired after routing
=========================================================================================

``make route-top gds-top`` (8 threads) on the 26-bit token RTL, against run 9's
engine and its views, with the grid of run 10, the top's clock balancing
(``flow/nlf_top/clock_balance.tcl``), the SRAM clock pins as tree sinks and
the post-route ECO stage. ``make analysis`` then timed both levels flat on
their extracted parasitics. The build took three attempts; the third is the
run recorded here.

Seen on the way
---------------

- The first attempt stopped in the ECO stage with ODB-0368: the clock balancing
  marks its pad buffers dont_touch, and the ECO resizes the last buffer of each
  SRAM's clock. The ECO now frees such a buffer while it sizes it and marks it
  again afterwards.
- The second attempt routed and met timing, but with 72,063 cells and 14.5%
  SLVT. One net driven by a flop (``u_in_dist.u_frame.ready_tag[1]``) read
  342 ps of slew on its global route against the 320 ps limit, and that single
  miss started ``repair_design``, which planned every net anew: 17,688 buffers
  in 14,891 nets and 9,200 resized cells, for margin that no limit asked for.
  The global-route stage now sizes up the driver of each net that breaks a
  limit, within its cell family, and runs ``repair_design`` only if a miss is
  left. Here one flop was sized up and no miss was left.

Clock balancing
---------------

From the cts log. The engine views give the engines' insertion as a range
(``min_clock_tree_path`` to ``max_clock_tree_path``), and each engine pin is
padded so that the middle of that range lands on the median of the top's flops::

    clock balance: target 393.1 ps, the median flop
    u_engine0: pin 182.6 ps to 200.1 ps, insertion 175.7 to 202.4 ps, sinks centred at 389.1 ps
    u_engine1: pin 196.6 ps to 210.7 ps, insertion 174.4 to 201.1 ps, sinks centred at 398.4 ps
    clock balance: 9 pad buffers

With the SRAM pins on the tree, no branch was moved and no gate copy was added.

Results
-------

Layout figures come from the stage records in ``build/flow/nlf_top``, clock
figures from ``make analysis`` (``doc/clock_arrival.rst``), flat timing from
``build/analysis/flat_6_final``.

==========================================  =====================  =====================
figure                                      run 6/8                run 11
==========================================  =====================  =====================
cells synthesized / routed                  39,513 / 56,314        39,388 / 55,098
cell area (um2), utilization                9,133, 67.6%           9,037, 67.5%
SLVT cells                                  8.3%                   7.5%
setup WNS at SS, func (top alone)           +18.5 ps               +74.5 ps
hold WNS at FF, func and shift (top alone)  +5.8 ps                +9.0 ps
hold ends within 10 ps at FF, func / shift  not counted            2 / 2 (``make clock-top``)
hold buffers, functional / scan shift       5.1% in all            1,172 cells 92.1 um2 /
                                                                   2,165 cells 174.7 um2, 3.0%
insertion at SS / FF                        426.5 / 281.9 ps       408.6 / 260.4 ps
skew across both levels, SS / FF            129.2 / 88.9 ps        55.9 / 38.4 ps
skew in an engine with its SRAMs, SS / FF   75.1 / 51.8 ps         19.9 / 12.7 ps
skew of the top's own sinks, SS / FF        83.8 / 65.5 ps         42.8 / 28.0 ps
ring_clk insertion, SS / FF                 not measured           255.5 / 170.4 ps
flat setup WNS at SS                        +12.4 ps               +9.9 ps
flat hold WNS at FF                         +5.8 ps                +9.0 ps
flat hold at the engine border, FF          not measured           +27.7 ps func, +24.8 ps shift
router violations after the ECO             0                      0
==========================================  =====================  =====================

The flat setup WNS of +9.9 ps lies inside an engine and equals the engine's own.
Every engine border path keeps at least 24.8 ps of hold flat, above the 20 ps
minimum budgets.

Unchecked here
--------------

- Sign-off of this layout is run 13.
- The ECO's hold repair found nothing left for its second pass, so that pass
  is exercised only by the engine's scratch run of run 9.
