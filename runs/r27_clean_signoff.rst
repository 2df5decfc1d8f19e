Run 27: release 1.2 built and signed off from a clean clone
===========================================================

``make signoff`` on a fresh ``git clone`` of commit ``4b9b3c0``, with no build
folder and an empty home, on this machine with 15 cores. It ran for 135
minutes and exited 0. It built both levels from synthesis to GDS, views and
extraction, signed each level off (``signoff run`` at its default core count,
without ``--record``), and ran ``make check own-checks eq analysis``.

Sign-off::

    SIGNOFF PASS nlf_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nlf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone, since its folder has no locked
limits beside it ("there is no ../shared/lock, so nothing was compared");
``signoff lock`` passes on the same files in the working checkout.
``record`` passed at both levels: 17 and 20 figures equal to runs 18 and 23.

Rebuilt files
-------------

Against the layouts of run 17 (engine) and run 22 (top), by MD5:

- equal byte for byte: both levels' synthesis netlists, 6_final DEF, netlists
  and SPEF, the engine's three Liberty views and its LEF, and the top's bump
  sites;
- the GDS of both levels: equal record for record once the date fields of the
  library and structure headers are zeroed (a scratch script); the raw files
  differ in those dates only.

``doc/clock_arrival.rst``, ``doc/port_budgets.rst``, ``doc/model_check.rst``
and both pin tables came out equal to the committed files, and the clone's
``git status`` was clean after the run.

Figures
-------

==================================  =========================  ==========================
figure                              this run                   README (runs)
==================================  =========================  ==========================
power, engine / top in all          36.726 / 188.29 mW         36.7 / 188.3 mW (18, 23)
setup at SS, engine / top           +14.3 / +68.1 ps           the same (18, 23)
hold, engine / top                  +9.5 / +8.3 ps             the same (18, 23)
top clock arrival SS / TT / FF      355.3 / 270.4 / 225.5 ps   the same (23)
static drop, top                    0.90%                      the same (23)
flat setup at SS / hold at FF       +10.5 / +8.4 ps            the same (22)
insertion at SS / FF                402.5 / 264.4 ps           the same (22)
skew across levels, SS / FF         49.8 / 42.7 ps             the same (22)
hold buffers, engine / top          3.41% / 2.83%              the same (17, 22)
SLVT cells, engine / top            14.82% / 7.89%             the same (17, 22)
scan chains, longest                8 and 40, 904 and 1,640    the same (17, 22)
weight read to MAC operand          4 stages in each engine    the same
equivalence (equivalence checker)   EQUIVALENT, three runs     the same (22)
mutants, engine, all / control      100% / 75.0%               96.7% / 75.0% (18)
mutants, top, all / control         96.7% / 90.0%              the same (23)
==================================  =========================  ==========================

The engine's mutant score is the one figure of this table that moved (the
bench time moved too, below): the check of the
residual reads, added at ``4b9b3c0``, catches mutant 9 (Izoard-NLF
verification, section Check of the residual reads). By the design bench
alone, which binds at a release, the scores stay 90.0% / 75.0% (engine) and
90.0% / 85.0% (top).

Bench time
----------

Sign-off gives the design bench's time as the sum of its runs' wall times.
In this run the top's eleven runs took 48.7 s and the engine's 37.0 s, with
the other checks of each sign-off running beside them; at the top sign-off
noted that over 40 s makes its gate-level and mutant runs slow, and did not
fail. The same bench on a machine with nothing else running
(``--only bench``, scratch folders):

==========================  =============  =============
top design bench            1.1 (3c24ea3)  1.2 (4b9b3c0)
==========================  =============  =============
``-j 1``                    27.6 s         31.6 s
``-j 8``                    33.3 s         37.1 s
==========================  =============  =============

The 44 SRAM clock gates and their enables cost the bench about 4 s, 12 to 14%.
