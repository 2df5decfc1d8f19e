Run 15: checks of the 1.1 top
=============================

The 1.1 top is the routed 1.0 top of run 11 with the per-block filter-off
added as an ECO (``make eco-top``): 12 registers, 75 gates and a buffer at
``west_data[95]``, with 16 repair and 20 hold buffers that the ECO stage
inserted. We ran the project's own checks of the 1.0 top again on the ECO
database (``build/flow/nlf_top_eco/6_final.*``), each into a folder of its own,
with ``make eco-checks``. The 1.0 figures below come from the same scripts on
``build/flow/nlf_top``, so that each pair is measured alike.

Every check passes on the current ECO database. The flat runs of both levels
meet setup at SS and hold at FF in both modes, and the engines' figures are
unchanged. The worst path of the top alone is now new logic, from
``u_in_dist.u_frame.tick[1]`` to ``ready_off`` at +44.5 ps, followed by the
west input ``west_data[95]`` into its port register at +51.8 ps against the
330 ps budget. Insertion and skew across levels are unchanged to 0.1 ps. The
new west port register arrives 15.7 ps after the mean of the 146 port
registers at SS (bar 37.0 ps, 5% of the period), where the 1.0 top's worst
port register was 13.3 ps early.

The 12 new registers lie inside the range of the 1.0 registers at both
corners when both are taken from the 1.1 run. Against the 1.0 run's own
figures, ``u_weight_seq.queue_off[0]`` lies 0.1 ps above the 1.0 maximum at FF
(250.2 against 250.1 ps), because the extraction of the ECO database reads
most top sinks about 0.8 ps later at FF. The check therefore compares within
one run (``doc/clock_arrival_1v1.rst`` at commit ``3c24ea3``).

An earlier build of the ECO database failed the routed gate: 405,942 supply
pins were on no net, those of the 202,885 fill cells and of 86 new cells.
Its log warns that VDD and VSS, held as do-not-touch nets, were skipped when
the supplies were connected. The current database has none. On that build the new west port
register also arrived 24.7 ps after the port mean at SS and 6.5 ps above the
1.0 top's range at FF, on a leaf that it slowed by 6.5 ps.

Excerpt of the reports::

    flat slack: pass, 16 figures of build/analysis/flat_eco
    eco_clock_sinks: SS 146 port registers, mean 369.4 ps, worst +15.7 ps (u_in_dist.port_data[95]$_DFF_P_/CLK), bar 37.0 ps
    eco_clock_sinks: pass, 12 new registers at 2 corners
    nlf_top hold and SLVT: pass, hold buffers 3.08% of cell area, SLVT 7.46% of cells, in 6_final.def
    nlf_top scan shift: pass, 40 of 40 chains shift a 1707-bit pattern, 41054 scan flops, longest chain 1643 flops
    nlf_top_eco exit 0 in 12 s
    nlf_top_eco_layout exit 0 in 4 s
    nlf_top_eco_fault: exit 2, unmatched-registers, found
    nlf_top_eco_fault_gate: exit 2, unmatched-registers, found
    nlf_top: PASS, worst slack +9.0 ps over 8 figures
    67 passed, 0 failed

==========================================  ======================  ======================
figure                                      1.0 top                 1.1 top
==========================================  ======================  ======================
flat setup WNS, func SS (engine / top)      +9.9 / +74.5 ps         +9.9 / +44.5 ps
flat setup WNS, border, func SS             +146.9 ps               +146.9 ps
flat hold WNS, func FF / shift FF           +9.0 / +9.0 ps          +9.0 / +9.0 ps
flat hold WNS, border, func FF / shift FF   +27.7 / +24.8 ps        +27.7 / +24.0 ps
insertion, SS / FF                          408.6 / 260.4 ps        408.6 / 260.5 ps
skew across levels, SS / FF                 55.9 / 38.4 ps          55.9 / 38.4 ps
skew in an engine, SS / FF                  19.9 / 12.7 ps          19.9 / 12.7 ps
skew of the top's own sinks, SS / FF        42.8 / 28.0 ps          42.8 / 28.8 ps
ring_clk insertion, SS                      255.5 ps                255.8 ps
worst port register from the mean, SS       -13.3 ps (145)          +15.7 ps (146)
cells / cell area                           55,098 / 8,712.0 um2    55,222 / 8,727.0 um2
hold buffers                                3,337, 3.06% of area    3,357, 3.08% of area
SLVT cells                                  7.48%                   7.46%
scan flops / longest chain                  41,042 / 1,638          41,054 / 1,643
top chains 32 to 39 (flops)                 1637 1638 1638 1637     1638 1640 1643 1640
                                            1638 1638 1166 1166     1638 1638 1167 1166
equivalence, link 1 / link 2                exit 0 / exit 0 [#]_    exit 0 / exit 0
routed gate, floorplan check                PASS, 67 of 67          PASS, 67 of 67
==========================================  ======================  ======================

.. [#] From ``make eq-top``, whose first link takes the placed 1.0 netlist.

The 12 new registers went into top chains 32 to 35 and 38, so no chain
exceeds 2,000 flops. Equivalence runs as for the 1.0 top, in two links: the
patched RTL against the ECO's synthesis (free registers, 12 s), then that
synthesis against the routed ECO netlist register by register, with cloned
clock gates allowed (4 s). The synthesis of the stage hints is compared with
the ECO's own synthesis byte for byte. Two faults were planted in copies of
the routed netlist, the first XOR2 made an XNOR2 and the first AND2 of the ECO
(``eco_g124``) made an OR2. Both were found, each as exit 2 with the points that
differ, which is how the checker ends with cloned gates, as in the 1.0 fault
run. The picture of the top with every ECO cell marked (logic red, repair
buffers blue, hold buffers yellow) is made by ``make eco-picture``.

Not checked here: sign-off of ``nlf_top_eco`` (electrical, the port-register
test as sign-off reads it, DRC, LVS, IR drop), the bench on the ECO netlist,
and the four-state runs of the patched sources, which have runs of their own.
