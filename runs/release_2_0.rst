.. ===========================================================================
.. release_2_0.rst    Release run of the sampler, version 2.0
.. ===========================================================================

=================
Release 2.0 Run
=================

1 Runs
======

Release 2.0 is the 1.2 GHz grade: the 1.2 RTL synthesized at 833.3 ps and
laid out anew in the outline, pins and bank placement of 1.2, with the
hold and flavor stages of 1.3 on its routed database. ID reads
0x59530102, as in 1.2.

The release run was a clean clone of main (design commit 7c81aa8) placed
beside the working copy, built with ``make signoff JOBS=8 LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record``: the frozen 1.0 sources to GDS, the changes of
1.1 to 1.3, the grade from synthesis to GDS, the views of 1.3 and of the
grade, the sign-off command on the five configurations and the own checks
of each release. It took 58 minutes 40 seconds and ended with exit status
0. The release bars were then run with ``signoff run CONFIG --release -j
3 --out ...`` on each configuration, five side by side, in 20 to 25
minutes. ``runs/signoff.csv`` is
copied from the run, with a new row for ``yuv_sampler-2.0``. The verdicts
are listed below.

.. table::

   =============  =======================================  =========================================
   Release        ``make signoff`` (``--record``)          ``--release``
   =============  =======================================  =========================================
   1.0            PASS, 28 passed                          PASS, 29 passed, record 16 of 16
   1.1            PASS, 30 passed                          PASS, 31 passed, record 17 of 17
   1.2            PASS, 30 passed                          PASS, 31 passed, record 19 of 19
   1.3            OPEN, 30 passed, open: ``goals``         FAIL, 31 passed, failed: ``goals``,
                                                           record 19 of 19
   2.0            PASS, 31 passed                          PASS, 32 passed, record 19 of 19
   =============  =======================================  =========================================

``lock``, ``frozen``, ``rebuilt``, ``faults`` and ``goals`` pass on 2.0.
Release 1.3 stays open on its power and cell area goals, as before. ``make
release-defs`` held the 1.0 to 1.3 final DEFs to their release digests
(1.3: SHA-256 ef5c147e, the 1.3 release run's), and the grade's final DEF
equals that of the working run (SHA-256 95e2fe6d). The 1.3 configuration
no longer holds the only views: both it and 2.0 rebuild their own.

2 Stage times
=============

The layout stages of the grade in the release run are listed below, in
seconds, beside those of the 1.0 layout in the same run.

.. table::

   =================  =====  =====
   Stage              1.0    2.0
   =================  =====  =====
   floorplan          1      1
   pins               0      1
   power_grid         1      0
   slice_placement    0      1
   scan               1      0
   place              6      8
   spares             n/a    1
   clock_tree         10     12
   route              18     19
   eco                5      6
   finish             2      3
   recovery unpad     n/a    43
   recovery recover   n/a    94
   recovery finish    n/a    4
   =================  =====  =====

The sign-off command took about 10 minutes a configuration at ``-j 8``.

3 Sign-off excerpts of 2.0
==========================

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   PASS  goals        19 of 19 items passed
         hold_slack_ns 0.006966 (at least 0.006)
         power_mw 71.559 (at most 72)
         cell_area_um2 3702.7 (at most 3925)
         bench_probe_latency_cycles 19 (at most 23), /min 19, /max 19
         bench_id_revision 258
   PASS  faults       1 of 1 items passed
         cut_period caught by slack: setup/func/SS -0.006713 ns, 14 of 9542
         endpoints miss
   PASS  rebuilt      8 views under views/1200 equal the ones just built
   PASS  ir           drop/VDD 1.5579 %, drop/VSS 1.5087 % (at most 2)
   SIGNOFF PASS yuv_sampler-2.0: 31 passed; not applicable: antenna, levels, record

The worst path of each mode and corner is listed below.

.. code-block:: text

   setup/func/SS   +0.013287 ns  u_assembly_sequencer.filter_chroma_q to
                                 u_row_filter.even_sum_q[0][21]/D
   output_setup/func/SS  +0.040404 ns  aresetn to axi_rvalid
   hold/func/FF    +0.006966 ns  u_output_queue.head_q[41]/QN to
                                 u_output_queue.g_entry[0].entry_q[12]/SI
   setup/shift/SS  +2.1231 ns    fill_plane to u_fill_writer.fill_layout_q[4]/D
   hold/shift/FF   +0.006966 ns  u_output_queue.head_q[41]/QN to
                                 u_output_queue.g_entry[0].entry_q[12]/SI

4 Classes before and after
==========================

The classes of the measurement (``runs/grade_1200.rst``, Section 1) on
the grade's final database, with the parasitics of the release run's
sign-off (``make grade-classes``), are listed below against the 1.2
database at the same constraints. Setup is at SS in the functional mode.

.. table::

   ===========================  ============  ============  ==========================================
   Class                        1.2 (ps)      2.0 (ps)      Worst path of 2.0
   ===========================  ============  ============  ==========================================
   Sequencer                    -8.4          +13.0         ``filter_chroma_q`` to the row filter's
                                                            sum register, 23 cells, skew -41.0 ps
   Row filter                   -6.0          +14.4         26 cells, 15 SLVT, skew -29.0 ps
   Normalizer                   -4.8          +17.1         22 cells, 11 SLVT, skew -31.5 ps
   AXI ports and aresetn        +11.5         +4.7          ``aresetn`` to ``axi_rvalid``; +40.4 ps
                                                            at sign-off
   Probe and fill inputs        +11.7         +23.7         ``fill_plane`` to the fill layout
                                                            register
   Plane accumulator            +14.7         +20.6         18 cells, skew -45.9 ps
   Fill writer and bank inputs  +24.7         +22.9         17 cells, fanout 49
   ===========================  ============  ============  ==========================================

No endpoint fails at SS or FF in either mode. At FF the worst hold class
is the normalizer's output queue scan connection (+6.9 ps). The header
line of each class report printed the worst slack of the last class
instead of the worst of all until the record commit, which fixed it; the
class rows were not affected.

5 Own checks
============

Every own check of the five releases passed in the run: the floorplan,
slice placement, SLVT share, spare report (2.0 reads ID 0x0102 from its
tie cells, which drive the register block's read logic), clock report,
scan shift of all 16 chains, the four-state reset run, the hold report
(1,541 hold cells in 1.3 and 1,586 in 2.0, against 1,600), the power
breakdowns of 1.2, 1.3 and 2.0 (each within 1 % of the sign-off's
figure), the views read-back of 1.3 and of the grade, the cone comparison
of 1.2 and the release DEF digests.

.. table::

   ==========================  ======================  ==========================
   Figure                      2.0                     Source
   ==========================  ======================  ==========================
   Skew, insertion (SS)        31.3 ps, 253.1 ps       ``make clock-report``
   Skew, insertion (FF)        23.9 ps, 170.2 ps       ``make clock-report``
   SLVT share                  5.7 % of 23,435 cells   ``checks/vt_share.py``
   Slice placement             320 of 320 within 2 um  ``checks/slice_placement.py``
   Hold cells                  1,586                   ``make hold-report``
   Spare cells                 297, sequencer 75.9 %   ``checks/spare_report.py``
                               within 15 um
   ==========================  ======================  ==========================

6 Not checked
=============

The layout deck checked 36 of the die's 126 windows in the grade's run,
as in every run, and no other draw was made. The sign-off ``rtl`` check
of 2.0 rests 357 of its 14,567 compare points on 20,000 random cycles.
The grade's power and drop rest on the banks' typical-only view and are
estimates.

7 Picture
=========

``runs/final_2_0.png`` is the grade's final database from the release run:
banks in grey, registers in blue, the scripted lane registers in red,
clock gates in yellow and the pins in black.

8 Continuous integration
========================

``.ci/run`` passed on a clean clone of c1c2e2c (the record commit and the
README's release row) in 4 minutes 8 seconds, with the grade's synthesis,
placement, early sign-off run and own checks on its placed DEF, and on a
clean clone of 28f1281 in 4 minutes 35 seconds.

