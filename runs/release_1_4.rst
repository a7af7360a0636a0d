.. ===========================================================================
.. release_1_4.rst    Release run of the sampler, version 1.4
.. ===========================================================================

=================
Release 1.4 Run
=================

1 Runs
======

Release 1.4 is the routed 1.3 database with a 0.75 um edge strap of M8 or
M9 at each edge of the die, so that a bump pad overhanging an edge feeds
its rail (``eco/1.4/``, ``runs/supply_1_4.rst``).

The release run was a clean clone of main at the design commit e014f01,
placed beside the working copy, whose ``signoff lock`` gave LOCK PASS. It
was built with ``make signoff JOBS=6 LAYOUT_THREADS=6 SIGNOFF_SIDE=9
SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record``: the frozen 1.0 sources to GDS,
the changes of 1.1 to 1.4, the 1.2 GHz grade and the three tall and
register-file layouts from synthesis to GDS, their views and those of
1.3, the sign-off command on the nine configurations side by side and the
own checks. The build took 40 minutes. Three of the nine sign-off runs
(1.1, 3.1 and 4.0) were killed by the kernel for want of memory 4 to 6
minutes in, since each run takes up to 4.5 GB and nine of them, beside
seven sign-off drop runs of 1.4, exceeded the machine's 47 GB. The make
target therefore failed. The three were run again in the same clone with
the same command (``signoff run CONFIG -j 2 --record``), and the own
checks with ``make final-checks`` once they had finished. The Makefile
now runs five at a time (commit 374d59e), which this run did not test.
The ``--release`` bar of 1.4 was run beside them with ``signoff run
signoff/yuv_sampler_1_4.toml --release -j 3 --out ...``. The verdicts are
listed below.

.. table::

   =============  ==========================================  ===================================
   Release        Sign-off with ``--record``                  ``--release``
   =============  ==========================================  ===================================
   1.0            PASS, 28 passed                             not run
   1.1            killed (memory); rerun PASS, 30 passed      not run
   1.2            PASS, 30 passed                             not run
   1.3            OPEN, 30 passed, open: ``goals``            not run
   1.4            PASS, 31 passed                             PASS, 32 passed, record 19 of 19
   2.0            PASS, 31 passed                             not run
   3.0            PASS, 31 passed                             not run
   3.1            killed (memory); rerun PASS, 31 passed      not run
   4.0            killed (memory); rerun PASS, 31 passed      not run
   =============  ==========================================  ===================================

``make release-defs`` in the run held all nine final DEFs to their
digests (1.4: 4602530e, equal to the working copy's build). The own checks
of every release passed in the run's ``make final-checks`` but for the
power breakdown of 4.0, which ran before the rerun of 4.0 had written its
report. That breakdown and the 4.0 hold report were run again after the
rerun and passed (75.13 mW, 1,416 hold cells within 2,000).
``runs/signoff.csv`` of the clone is unchanged by the nine runs with
``--record``, so the rows committed for 1.4 from the working run hold.

2 Stage times
=============

The 1.4 stages in the release run took 1 s (supply) and 10 s (finish),
against 52 s for the route of 1.0 in the same run. The sign-off runs took
57 to 74 minutes each with eight side by side at ``-j 2`` (1.0: 3,441 s,
1.4: 3,801 s, 1.3: 4,437 s), against 18 to 26 minutes one at a time at
``-j 8`` in the 3.1 release run. From the end of the build (03:20) to
the end of the last rerun (04:59) the nine took 1 h 39 min, against about
3 h 20 min for nine one at a time. The whole run, reruns and own checks
included, took 2 h 21 min, and the ``--release`` bar of 1.4 1,853 s.

3 Sign-off excerpts of 1.4
==========================

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       21 of 21 items passed
         ports, pins, pin_order, outline, netlist, clock_tree, base_layers,
         layer/M1 to M7 and V1 to V6: 0 changes each
         note: layer/M7: frozen.except allows 1 changes
   PASS  rebuilt      8 of 8 items passed
         views/yuv_sampler.lef equals build/views/yuv_sampler.lef
         views/yuv_sampler_SS.lib 0 entries differ (TT and FF the same)
   PASS  ir           drop/VDD 1.4744 %, 10.3 mV at g_bank[7] (71.734, 34.728);
                      drop/VSS 1.4003 %, 9.8 mV at g_bank[3] (93.118, 68.256)
                      VDD at 26 points, VSS at 29 points of power.sources
   PASS  drc          deck: ran 258 rules on 36 of the die's 126 windows
   PASS  rtl          486 of 14567 compare points rest on 20000 random cycles
   PASS  mutants      all 28 of 30 caught, control 19 of 20 caught
   PASS  goals        24 of 24 items passed
         cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
         nets_rerouted 2 (at most 2), setup_slack_ns 0.015932 (at least 0.013),
         hold_slack_ns 0.010241 (at least 0.006), power_mw 68.286 (at most 68.5)
   PASS  faults       2 of 2 items passed
         signal_wire_dropped: caught by frozen:layer/M7: _00129_ (wire gone
         from 58.832 77.328)
         supply_strap_dropped: caught by frozen:layer/M7: VDD (wire 544 gone
         from 128.44 4.689)
   SIGNOFF PASS yuv_sampler-1.4: 31 passed; not applicable: antenna, levels, record

The worst path of each mode and corner is listed below.

.. code-block:: text

   setup/func/SS          +0.015932 ns  u_lane_rotator.lane_q[4][9] to
                                        u_row_filter.last_even_q[0][17]/D
   output_setup/func/SS   +0.04885 ns   aresetn to axi_rvalid
   hold/func/FF           +0.010241 ns  u_normalizer.partial_q[0][2] to
                                        u_normalizer.product_q[2]/D
   output_hold/func/FF    +0.033832 ns  aresetn to axi_awready
   min_period/func/SS     +0.7319 ns    g_bank[0].u_bank.u_macro/rclk
   setup/shift/SS         +2.101 ns     fill_plane to u_fill_writer.fill_layout_q[6]/D
   hold/shift/SS          +0.036762 ns  u_normalizer.product_q[23] to
                                        u_normalizer.product_q[22]/SI

The paths are those of 1.3 (``runs/release_1_3.rst``), since no signal
wire changed.

4 Before and after
==================

The figures of 1.3 and 1.4 from this run are listed below.

.. table::

   ==========================  ==================  ==================
   Figure                      1.3                 1.4
   ==========================  ==================  ==================
   Verdict                     OPEN (goals)        PASS
   Setup slack, SS             +15.9 ps            +15.9 ps
   Hold slack, FF              +10.2 ps            +10.2 ps
   Power, TT                   68.29 mW            68.29 mW
   Cell area                   3,660.9 um2         3,660.9 um2
   Drop as configured          1.49 / 1.44 %       1.47 / 1.40 %
   Drop at 32 lattice shifts   2.14 % (8 over)     1.82 % (0 over)
   Drop between them           not run             2.08 % (3 over)
   M8 and M9 supply pins       22 VDD, 23 VSS      24 VDD, 23 VSS
   V7 and V8 arrays            434 and 653         434 and 705
   ==========================  ==================  ==================

The drop over the bump array was signed off on the working copy's build,
whose final DEF equals the release run's (SHA-256 4602530e), in runs
bump-lattice-1.4, bump-worst-1.4 and bump-band-1.4
(``runs/supply_1_4.rst``, Section 6). Release 1.4 does not meet the limit
at every shift (``signoff/pending``).

.. image:: final_1_4.png
   :width: 600

The picture is the 1.4 final DEF of this run, with the M8 and M9 straps
of VDD in red and of VSS in blue over the cells. The edge straps lie
along the four sides of the die.

5 What was not run
==================

The ``--release`` bars of the releases other than 1.4 were not run in
this run. The sign-off drop between lattice points was run for 56 of the
70 shifts within 0.15 points of the limit by the estimate, as Section 6
of ``runs/supply_1_4.rst`` gives. ``make signoff`` with five runs at a
time was not run.

6 CI
====

``.ci/run`` with an empty HOME on a clean clone of commit 5ce60c6 passed
in 558 s (9 min 18 s, run ci-1.4), while the reruns, the ``--release``
bar and the own checks of the release run shared the machine. On a clean
clone of 7310d1d, which adds this record, the run table, the README and
the releases table only, it passed in 499 s (8 min 19 s) with the
machine idle (run ci-1.4-final).
