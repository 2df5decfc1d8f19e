Runs
====

=====  ========================  ==========  =========  ======  =======  ========  =====  ================
run    level and stage           setup WNS   TNS        hold    GR       DRC       cells  area (um2)
                                 (ps)        (ps)       (ps)    overfl.
=====  ========================  ==========  =========  ======  =======  ========  =====  ================
1      engine, synthesis         -141 est.   --         --      --       --        33217  4874
1      top, synthesis            -60 est.    --         --      --       --        38506  5888
2      engine, placement         +37.7       0          +8.5    --       --        35445  5679
2      top, placement            +0.5        0          +23.7   --       --        50817  8137
3      top, placement            +38.9       0          +21.7   --       --        50986  --
4      engine, route             +10.8       0          +3.7    --       0         37221  5861
5      engine, sign-off          +15.4       0          +1.6    --       0         37221  5776
6      engine, route             +12.4       0          +6.7    none     0         38597  5970
6      top, route                +18.5       0          +5.8    none     0         56314  9133
7      engine, sign-off          +15.9       0          +5.8    --       0         38597  5885
8      top, sign-off             +15.1       0          +6.2    --       0         56314  8808
9      engine, route and ECO     +9.9        0          +9.9    none     0         38238  5932
10     top grid on run 8         --          --         --      --       --        --     --
11     top, route and ECO        +74.5       0          +9.0    none     0         55098  9037
12     engine, sign-off          +12.2       0          +9.2    --       0         38238  5847
13     top, sign-off             +78.7       0          +8.8    --       0         55098  8712
14     top 1.1, ECO on run 11    +44.5       0          +9.0    --       0         55222  9052
15     top 1.1, checks, flat     +9.9        0          +9.0    --       --        55222  8727
16     top 1.1, sign-off         +56.2       0          +8.8    --       0         55222  8727
17     engine 1.2, route, ECO    +10.5       0          +9.6    none     0         37648  5873
17     top 1.2, route, ECO       +68.1       0          +8.3    none     0         55355  9142
18     engine 1.2, sign-off      +14.3       0          +9.5    --       0         37648  5803
19     top 1.2, sign-off         passed      --         passed  --       --        55355  --
20     top 1.2, route, ECO       +63.6       0          +8.4    none     0         54850  9091
21     top 1.2, sign-off         +69.2       0          +8.3    --       0         54850  8766
22     top 1.2, route, ECO       +62.4       0          +8.4    none     0         54857  9091
23     top 1.2, sign-off         +68.1       0          +8.3    --       0         54857  8766
24     top 1.2, release bars     +68.1       0          +8.3    --       0         54857  8766
28     engine 1.2, rebuild       +10.5       0          +9.6    none     0         37648  5873
28     top 1.2, rebuild          +62.4       0          +8.4    none     0         54857  9091
29     engine 1.2, sign-off      +14.3       0          +9.5    --       0         37648  5803
29     top 1.2, sign-off         +68.1       0          +8.3    --       0         54857  8766
=====  ========================  ==========  =========  ======  =======  ========  =====  ================

Hold is the worst of SS and FF. Sign-off rows take their figures from the
sign-off report, the others from the flow's stage records. Global-route
overflow counts edges over their real capacity; the router also reports edges
over the adjusted capacity, which still have free tracks. Run 10 rebuilt only
the power grid of run 8's routed top, for the static drop. Runs 14 to 16 are
release 1.1: run 14 is the ECO stage on run 11's routed top, and run 15 gives
flat timing over both levels. Runs 17 to 19 are release 1.2, a new build of
both levels with gated SRAM clocks. Runs 20 to 24 route and sign off the
1.2 top again.

Records
-------

===  ==========================================  ==================================
run  record                                      decided
===  ==========================================  ==================================
1    ``r01_first_synthesis.rst``                 MAC_COLUMNS stays 8, cell budgets
2    ``r02_first_placement.rst``                 placement settings of both levels
3    ``r03_top_outline.rst``                     top outline at 1.6:1 with the spine
4    ``r04_engine_route.rst``                    engine clock tree and routing
5    ``r05_engine_signoff_1.rst``                net renaming, port buffers
6    ``r06_both_levels_routed.rst``              SRAM clock pins on the register tree
7    ``r07_engine_signoff_pass.rst``             engine signed off
8    ``r08_top_signoff.rst``                     top IR drop found, listed as open
9    ``r09_engine_clock_hold.rst``               SRAM pins as tree sinks, post-route ECO
10   ``r10_top_ir.rst``                          M8 and M9 mesh, bumps fed over their pads
11   ``r11_top_rebuild.rst``                     top balanced to the engine views
12   ``r12_engine_signoff.rst``                  engine signed off on the new layout
13   ``r13_top_signoff.rst``                     top signed off
14   ``r14_top_eco.rst``                         ECO repaired on extracted wires, port band
15   ``r15_top_eco_checks.rst``                  1.1 top meets the 1.0 targets
16   ``r16_top_eco_signoff.rst``                 1.1 top signed off
17   ``r17_sram_clock_gates.rst``                SRAM gate cells and taps, pins frozen at 1.1
18   ``r18_engine_signoff.rst``                  1.2 engine signed off at 36.7 mW
19   ``r19_top_signoff.rst``                     1.2 top not signed off: ``rtl`` fails
20   ``r20_top_rebuild.rst``                     plain gate copies, SRAM branch sized whole
21   ``r21_top_signoff.rst``                     1.2 top signed off at 188.3 mW
22   ``r22_top_rebuild.rst``                     delay buffer at the root: 1.1's arrival
23   ``r23_top_signoff.rst``                     1.2 top signed off with 1.1's arrival
24   ``r24_top_release.rst``                     1.2 top passes the release bars
25   ``r25_engine_release.rst``                  1.2 engine passes the release bars
26   ``r25_engine_release.rst``                  the same with the residual read check
27   ``r27_clean_signoff.rst``                   1.2 rebuilt and signed off from a clean clone
28   ``r28_own_checks.rst``                      open row and hold buffer pattern narrowed
29   ``r28_own_checks.rst``                      both levels signed off again on run 28
===  ==========================================  ==================================
