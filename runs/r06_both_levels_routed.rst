Run 6: both levels routed and streamed to GDS
=============================================

``make gds-engine views-engine route-engine gds-top route-top``, one build of both
levels. Timing is extracted with propagated clocks. Skew is the spread of each
pin's arrival taken midway between its early and late arrival.

==========================================  ==============================  ================================
figure                                      nlf_engine                      nlf_top
==========================================  ==============================  ================================
cells / cell area (um2)                     38,597 / 5,970                  56,314 / 9,133
utilization                                 62.6%                           67.6% (engines counted)
setup WNS / TNS at SS, func                 +12.4 / 0 ps                    +18.5 / 0 ps
setup WNS at FF, func                       +142.3 ps                       +220.3 ps
hold WNS at SS / FF                         +20.0 / +6.7 ps                 +24.9 / +5.8 ps
setup WNS at SS, shift                      +3,276 ps                       +2,594 ps
clock arrival at SS                         flops 173 to 207 ps, SRAMs      engine pins 146 to 148 ps, own
                                            from 144.5 ps                   sinks 321 to 398 ps
skew at SS                                  34 ps flops, 70 ps with SRAMs   77 ps own sinks, 79 ps both levels
hold-buffer area                            4.1% of cell area               4.2% of cell area
SLVT cells                                  13.8%                           6.5%
global route over capacity                  none                            none
router violations / antenna nets            0 / 0                           0 / 0
==========================================  ==============================  ================================

Changes that this run needed
----------------------------

- The weight pairs' shared channel at the top went from 6.48 to 19.44 um. The
  first global route put 1,740 nets through the 1,236 tracks of the narrow
  channel and stopped.
- Repair at global route mends only broken limits. Run on every net it added
  17,929 buffers at the top.
- SRAM clock pins are taken off before the tree builder and given their own
  buffers on the register tree. A buffer hung on a clock-gate copy left the
  gate's output at 349 ps of slew and the distributor 140 ps late.
- Engine pins sit on M3 only, so a mirrored engine keeps them on the top's
  tracks, and the SRAMs on the M4 track grid, which the router needs.
- A second setup repair follows hold repair, and the top repairs with a 20 ps
  setup margin, because extraction read about 30 ps slower than global routing.

Open
----

- Two engine SRAMs are clocked about 28 ps ahead of the flops, so the skew with
  the SRAM clock pins is 70 ps against the 60 ps limit. Their clock buffers are
  matched on placement estimates, which the long clock wires do not follow after
  extraction.
- Hold at FF has only +5.8 ps at the top and +6.7 ps in the engine, with no repair
  after detailed routing yet.
