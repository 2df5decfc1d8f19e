Run 14: the release 1.1 ECO on the routed top
=============================================

Run 14 applies release 1.1 to the routed top of run 11 with ``make eco-top``
(``doc/eco.rst`` at commit ``3c24ea3``). The functional patch holds 12 registers and 75 gates, and
changes the next state of ``result_candidate[0..3]`` and ``ring_out_data[0]``.
Four builds of the stage came before the one that stands. Each failed a check
that the next build fixed.

The first build met hold but missed setup at SS by 11.5 ps. The repair had run
on placement estimates only, and the copied ready decode of ``ready_off`` read
slower once routed::

    u_in_dist.u_frame.tick[1]$_DFFE_PP_/QN ... eco_g8/Y (AND4x1) 102.3 ... eco_g19/Y (OA331x1)
    u_in_dist.u_frame.ready_off$_DFFE_PP_/D   -11.5 ps slack (VIOLATED)

A wider setup margin on the estimates made the repair chase start paths, which
it may not touch. The stage now repairs twice, the second time on wires
extracted from the first route, with the same 10 ps margin, and routes the nets
with new pins again.

A sign-off run on the second build (``--only logic,timing,layout``) failed four
checks:

- ``grid``: 405,942 supply pins of fill and new cells on no net. The stage held
  every start net dont_touch, VDD and VSS too, so ``global_connect`` skipped
  them. Only signal nets are held now, and the hold is lifted before fill.
- ``parasitics`` and ``power``: the pin buffer and its net were named after
  ``west_data[95]``, and the brackets broke the SPEF. They are named
  ``eco_port_buffer_west_data_95_`` now.
- ``clocks``: the clock slew at ``u_in_dist.port_data[95]/CLK`` was 71.5 ps at
  TT against 60. The register had been placed at the mean of its loads, 135 um
  from the port band, on a leaf of the port registers. It now starts beside its
  pin buffer in the port band, and its leaf is sought near it.
- ``crossings``: the synchronizer's second stage was listed as a destination.
  The entry now names the source alone, as the 1.0 entries do.

============================================  ============  ============
figure                                        build 1       run 14
============================================  ============  ============
setup at SS, top's own paths                  -11.5 ps      +44.5 ps
hold at FF                                    +9.0 ps       +9.0 ps
clock slew at the new port register, TT       71.5 ps       passes
supply pins on no net                         405,942       0
cells added, removed, moved, resized          108, 0, 0, 0  124, 0, 0, 0
nets routed again                             213           229
router violations                             0             0
============================================  ============  ============

The run of ``--only logic,timing,layout`` on run 14 passed every check it ran,
``frozen`` with 7 of 7 items. Not checked in this run: DRC and LVS, which the
sign-off of run 16 covers.
