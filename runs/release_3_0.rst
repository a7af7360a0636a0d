.. ===========================================================================
.. release_3_0.rst    Release run of the sampler, version 3.0
.. ===========================================================================

=================
Release 3.0 Run
=================

1 Runs
======

Release 3.0 is the tall derivative: the 1.2 RTL (ID 0x59530102)
synthesized at 888.9 ps and laid out anew in a core of 82.944 x 132.84 um
with its own floorplan, pins, feed points, spare centres and tree, and
the hold and flavor stages of 1.3 on its routed database.

The release run was a clean clone of main (design commit 289d717) placed
beside the working copy, whose ``signoff lock`` gave LOCK PASS. It was
built with ``make signoff JOBS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``:
the frozen 1.0 sources to GDS, the changes of 1.1 to 1.3, the 1.2 GHz
grade and the tall derivative from synthesis to GDS, the views of 1.3, of
the grade and of the derivative, the sign-off command on the six
configurations and the own checks of each release. It took 72 minutes 56
seconds and ended with exit status 0. The release bars were then run with
``signoff run CONFIG --release -j 3 --out ...`` on each configuration, two
or three side by side as the main run freed each configuration.
``runs/signoff.csv`` as the run recorded it equals the committed file, row
for row. The verdicts are listed below.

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
   3.0            PASS, 31 passed                          PASS, 32 passed, record 19 of 19
   =============  =======================================  =========================================

``lock``, ``frozen``, ``rebuilt``, ``faults`` and ``goals`` pass on 3.0.
Release 1.3 stays open on its power and cell area goals, as before. ``make
release-defs`` held the 1.0 to 1.3 and 2.0 final DEFs to their release
digests, and the derivative's final DEF equals that of the working run
byte for byte (SHA-256 3d5392a8), which ``make release-defs`` now holds it
to.

2 Stage times
=============

The layout stages of the derivative in the release run are listed below,
in seconds, beside those of 1.0 and of the grade in the same run.

.. table::

   =================  =====  =====  =====
   Stage              1.0    2.0    3.0
   =================  =====  =====  =====
   floorplan          1      0      0
   pins               0      1      1
   power_grid         1      0      1
   slice_placement    0      0      0
   scan               1      1      1
   place              8      7      8
   spares             n/a    0      1
   clock_tree         11     13     11
   route              19     17     11
   eco                5      4      4
   finish             2      1      2
   recovery unpad     n/a    36     28
   recovery recover   n/a    75     78
   recovery finish    n/a    4      3
   =================  =====  =====  =====

The sign-off command took 6 to 10 minutes a configuration at ``-j 8``,
the longer ones while the ``--release`` runs shared the machine.

3 Sign-off excerpts of 3.0
==========================

.. code-block:: text

   PASS  frozen       1 of 1 items passed
         ports 0 changes
   PASS  goals        19 of 19 items passed
         die_area_um2 11969 (11000 to 12650)
         core_width_um 82.944 (82.94 to 82.95)
         core_height_um 132.84 (132.83 to 132.85)
         hold_slack_ns 0.011672 (at least 0.006)
         power_mw 67.945 (at most 69.5)
         cell_area_um2 3673.9 (at most 3850)
         bench_probe_latency_cycles 19 (at most 23), /min 19, /max 19
         bench_id_revision 258
   PASS  faults       2 of 2 items passed
         sample_pins_west: the command exited with 1 and printed 'pins misplaced'
         renamed_port: caught by frozen:ports: 2 changes: sample_valid (removed),
         sample_valid_renamed (added)
   PASS  rebuilt      8 views under views/tall equal the ones just built
   PASS  ir           drop/VDD 1.693 %, 11.9 mV at g_bank[4] (73.03, 118.32);
                      drop/VSS 1.6284 %, 11.4 mV at g_bank[2] (43.222, 117.936)
   SIGNOFF PASS yuv_sampler-3.0: 31 passed; not applicable: antenna, levels, record

The worst path of each mode and corner is listed below.

.. code-block:: text

   setup/func/SS          +0.019636 ns  u_lane_rotator.lane_q[17][2] to
                                        u_row_filter.left_odd_q[1][17]/D
   output_setup/func/SS   +0.050967 ns  rst_n to fill_ready
   hold/func/FF           +0.011672 ns  fill_data[144] to
                                        u_fill_writer.fill_data_q[2][16]/D
   output_hold/func/FF    +0.034738 ns  aresetn to axi_awready
   setup/shift/SS         +1.8746 ns    axi_araddr[3] to u_reg_block.rdata_q[1]/D
   hold/shift/FF          +0.011672 ns  fill_data[144] to
                                        u_fill_writer.fill_data_q[2][16]/D

4 Classes
=========

The derivative's endpoints by class at SS in the functional mode, with
the parasitics of its sign-off run (``make tall-classes`` on the working
build, whose final database equals the release run's), are listed below
beside the 2.0 figures of ``runs/release_2_0.rst``, Section 4. The 2.0
column is at 833.3 ps, the 3.0 column at 888.9 ps.

.. table::

   ===========================  ============  ============  ==========================================
   Class                        2.0 (ps)      3.0 (ps)      Worst path of 3.0
   ===========================  ============  ============  ==========================================
   Sequencer                    +13.0         +20.4         ``sum_row_weight_q`` to the accumulator's
                                                            product register, 18 cells, skew -33.6 ps
   Row filter                   +14.4         +19.3         lane register to ``left_odd_q``, 20
                                                            cells, skew -44.9 ps
   Normalizer                   +17.1         +22.5         23 cells, 17 SLVT, skew -27.0 ps
   AXI ports and aresetn        +4.7          +18.0         ``aresetn`` to ``axi_wready``
   Probe and fill inputs        +23.7         +22.7         ``fill_plane`` to the fill layout
                                                            register, 62.8 um
   Plane accumulator            +20.6         +22.3         19 cells, skew -31.7 ps
   Fill writer and bank inputs  +22.9         +24.5         16 cells, fanout 33, 84.2 um
   Core reset                   n/a           +14.4         ``rst_n`` to ``fill_ready``, 136.9 um
   ===========================  ============  ============  ==========================================

No endpoint fails at SS or FF in either mode. The layout session reads
``rst_n`` to ``fill_ready`` at +14.4 ps, where sign-off reads +51.0 ps,
for the reason of review finding R47. At FF the worst hold class is the
row filter's scan connection (+13.3 ps).

5 Hold cells
============

The hold cells of the derivative by class, with the sign-off parasitics
(``make hold-report``), are listed below beside those of 2.0.

.. table::

   ====================  =====  =====
   Class                 2.0    3.0
   ====================  =====  =====
   Bank inputs           582    764
   Inputs, fill          448    244
   Inputs, probe         412    281
   Inputs, AXI           13     22
   Inputs, scan          22     18
   Inputs, sample        1      0
   Internal paths        97     237
   Scan connections      11     16
   Total                 1,586  1,582
   ====================  =====  =====

6 Own checks
============

Every own check of the six releases passed in the run: the floorplan
(with the derivative's settings for 3.0), slice placement, SLVT share,
spare report, clock report, scan shift of all 16 chains, the four-state
reset run, the hold reports (1,541 hold cells in 1.3, 1,586 in 2.0 and
1,582 in 3.0, against 1,600), the power breakdowns of 1.2, 1.3, 2.0 and
3.0 (each within 1 % of the sign-off's figure), the views read-back of
1.3, of the grade and of the derivative, with the resolved constraints
read on each block netlist, the cone comparison of 1.2 and the release
DEF digests.

.. table::

   ==========================  ======================  ==========================
   Figure                      3.0                     Source
   ==========================  ======================  ==========================
   Skew, insertion (SS)        26.2 ps, 257.5 ps       ``make clock-report``
   Skew, insertion (FF)        20.0 ps, 172.4 ps       ``make clock-report``
   SLVT share                  4.4 % of 23,057 cells   ``checks/vt_share.py``
   Slice placement             320 of 320 within 2 um  ``checks/slice_placement.py``
   Hold cells                  1,582                   ``make hold-report``
   Spare cells                 297, sequencer 83.3 %   ``checks/spare_report.py``
                               within 15 um
   Outline, pins               1:1.6016, 52.9 %,       ``checks/floorplan_check.py``
                               604 pins on their       with ``tall/settings.json``
                               edges
   ==========================  ======================  ==========================

7 Not checked
=============

The layout deck checked 36 of the die's 126 windows in the derivative's
run, as in every run, and no other draw was made. The sign-off ``rtl``
check of 3.0 rests 199 of its 14,567 compare points (the row filter's
``last_even_q``) on 20,000 random cycles, not on a proof. The power and drop rest on the banks' typical-only view
and are estimates, and the drop holds only for a bump centred on the
die's lower-left corner (``runs/tall_floorplan.rst``, Section 6).

8 Picture
=========

``runs/final_3_0.png`` is the derivative's final database from the
release run: banks in grey, registers in blue, the scripted lane registers
in red, clock gates in yellow, and the pins and the M9 supply pins in
black. ``runs/tall_arrangement_west.png``, ``tall_arrangement_centred.png``
and ``tall_arrangement_east.png`` are the three placements of the second
comparison (``runs/tall_floorplan.rst``, Section 3).

9 Continuous integration
========================

``.ci/run`` passed on a clean clone of f22d15a (the records and the
releases document) in 5 minutes 17 seconds, with the derivative's
placement, early sign-off run and own checks on its placed DEF, and on a
clean clone of 15248c9 in 6 minutes 13 seconds, and on a clean clone of
84a9e12 in 5 minutes 24 seconds.
