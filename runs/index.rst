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
=====  ========================  ==========  =========  ======  =======  ========  =====  ================

Each run has its record, ``rNN_*.rst``. Hold is the worst of SS and FF.
