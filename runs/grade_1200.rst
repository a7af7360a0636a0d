.. ===========================================================================
.. grade_1200.rst    Runs of the 1.2 GHz grade before its release run
.. ===========================================================================

=======================
1.2 GHz Grade Closure
=======================

1 Measurement of the 1.2 database
=================================

Before any change, the 1.2 final database was timed against the grade's
constraints (833.3 and 1666.6 ps, the grade's port budgets) by the
sign-off command's own slack and clock checks, from
``grade/1200/measure_1_2.toml`` (run measure-1.2-at-1200, ``make
grade-measure``). Only setup at SS in the functional mode fails. Shift
mode, hold at SS and FF, and the clock checks pass.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.008369 ns (at least 0),
         u_assembly_sequencer.final_chroma_recip_q[12]$_DFF_P_/QN to
         u_normalizer.partial_q[3][22]$_DFF_P_/D; 8 of 9542 endpoints miss,
         by 0.03565 ns in all
   PASS  clocks       16 of 16 items passed
   output_setup/func/SS  0.041726 ns, aresetn to axi_rvalid
   hold/func/FF          0.007923 ns, u_output_queue.g_entry[0].entry_q[29] to
                         u_output_queue.g_entry[1].entry_q[13]/SI

``grade/1200/measure.tcl`` then sorts every endpoint under 30 ps at SS by
class, with the parasitics of that run, one corner a session. For the
worst path of each class it gives the logic depth, the largest fanout on
the path, the cells by flavor, the distance from start to end, and the
capture clock's arrival less the launch clock's (skew, negative where the
capture register is clocked first). The table below lists the classes of
the functional mode at SS. The lane rotator, scan, the sample outputs and
the sequencer's own loop have no end under 30 ps and are left out.

.. table::

   ===========================  ========  =====  =====  ========  =====  ======  ===========  ======  ========
   Class                        WNS       Ends   Ends   TNS       Depth  Fanout  LVT / SLVT   Dist    Skew
                                (ps)      < 0    < 30   (ps)                                  (um)    (ps)
   ===========================  ========  =====  =====  ========  =====  ======  ===========  ======  ========
   Sequencer to normalizer      -8.4      5      52     -23.1     19     34      7 / 13       84.2    -51.6
   Row filter                   -6.0      2      37     -9.4      27     3       5 / 23       8.5     -54.7
   Normalizer                   -4.8      1      8      -4.8      24     4       17 / 8       22.9    -26.2
   AXI ports and aresetn        +11.5     0      5      0         3      5       1 / 3        9.1     port
   Probe and fill inputs        +11.7     0      1      0         8      15      9 / 0        44.5    port
   Plane accumulator            +14.7     0      8      0         22     19      10 / 13      8.8     -15.7
   Fill writer and bank inputs  +24.7     0      1      0         16     29      5 / 12       45.4    -38.7
   ===========================  ========  =====  =====  ========  =====  ======  ===========  ======  ========

The layout session reads 37.3 ps of TNS where sign-off reads 35.65 ps.
It also reads output paths about 30 ps tighter than sign-off, because it
takes the output's required time from the reference register's early
arrival: ``aresetn`` to ``axi_rvalid`` is +11.5 ps here and +41.7 ps at
sign-off (review finding R47). Port decisions below rest on the sign-off
figures.

2 Causes and decision
=====================

The three failing classes miss by 4.8 to 8.4 ps, and each worst path has
its capture register clocked 26 to 55 ps before its launch register. Had
both ends been clocked alike, they would pass by 8 to 36 ps (review
finding R42). The sequencer path also crosses 84 um, from the reciprocal
register at the west edge to the normalizer at the east edge, and the
normalizer path still runs through 17 LVT cells. These are causes of
clock arrival, distance and flavor, which placement, sizing, flavor and
the tree can take, so the grade takes no RTL change. The sequencer's
one-cycle loop and its fanout to the rotator selects and bank addresses
have no end under 30 ps, and the known weak spots of the 1.125 GHz grade
(the fill layout register, the AXI outputs) keep 11.7 ps and 41.7 ps.

3 First layout
==============

The 1.2 RTL was synthesized at 833.3 ps (19,964 cells, 3,006.5 um2,
8.6 % SLVT) and taken through the 1.0 layout stages unchanged but for the
revision tie cells (below), with the spare stage between placement and
the tree (run grade-first-layout). The flow read +4.2 ps of setup and
+8.8 ps of hold on its own extraction. Sign-off on that database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        19 of 19 items passed
   figures: cell_area_um2=3770.5 power_mw=72.113 setup_slack_ns=0.011062
            hold_slack_ns=0.010757
   SIGNOFF FAIL yuv_sampler-2.0: 29 passed; failed: faults, record

``faults`` failed on the patch's missing first line and ``record`` on the
missing row, both mended. The tree had 31.4 ps of skew and 253.1 ps of
insertion at SS, and the SLVT share was 10.3 %. The hold report counted
2,680 hold cells against the limit of 1,600:

.. code-block:: text

   Class                     Buffers Endpoints   Per end  Median need
   bank inputs                   820       763      1.07       4.2 ps
   inputs, fill                  770       267      2.88      29.0 ps
   inputs, probe                 509       303      1.68      27.0 ps
   internal paths                368       333      1.11     -14.3 ps
   scan connections              133       122      1.09      -9.8 ps
   Error: hold_report.tcl, 237 2680 hold buffers, over the limit of 1600

The flow's repair pads on estimated wires at the tree stage and again
after routing, so about 500 chains on internal paths and scan connections
hold without their cells, and the port chains take up to three cells an
end.

4 Hold by need and flavor recovery
==================================

The three stages of release 1.3 were then run on the grade's routed
database (``eco/1.3/unpad.tcl``, a grade copy of ``recover.tcl``,
``eco/1.3/finish.tcl``). In the first try (run grade-recovery-first) the
recovery stage stopped on its own check:

.. code-block:: text

   Error: recover.tcl, 158 setup 4.1 ps or hold 7.4 ps misses the floor or the guard

The 1.3 stage requires 15 ps of setup after the change, which the 1.2
database had, but the grade starts at 4.2 ps on the flow's extraction.
The grade's copy (``grade/1200/recover.tcl``) keeps the 15 ps floor for
every flavor move and fails when the worst setup falls more than 1 ps
under where the stage started, so paths already under the floor may not
get worse. The second try went through, and its sign-off run is
signoff-2.0-working:

.. code-block:: text

   Threshold moves  4019 of 4332 registers from L to R
   Port buffers     144 of 329 made the largest RVT delay cell
   Hold padding     1153 delay cells
   Threshold moves  1215 of 2171 cells from SL to L
   Threshold moves  12035 of 15751 cells from L to R
   worst slack max 4.1
   worst slack min 7.4
   Hold buffers of the final database: 1586 of 166554 instances
   SLVT 5.7 % of 23435 cells (limit 28.0 %)

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        19 of 19 items passed
   PASS  faults       1 of 1 items passed
   ERROR record       runs/signoff.csv has no row for yuv_sampler-2.0
   figures: cell_area_um2=3702.7 power_mw=71.559 setup_slack_ns=0.013287
            hold_slack_ns=0.006966
   SIGNOFF FAIL yuv_sampler-2.0: 30 passed; failed: record

The table below compares the two runs and 1.2.

.. table::

   ========================  ============  ==============  ==============
   Figure                    1.2           first layout    recovery
   ========================  ============  ==============  ==============
   Setup slack, SS           -8.4 ps at    +11.1 ps        +13.3 ps
                             833.3 ps
   Hold slack, FF            +7.9 ps       +10.8 ps        +7.0 ps
   Power (TT, workload)      68.83 mW at   72.11 mW        71.56 mW
                             888.9 ps
   Cell area                 3,738.6 um2   3,770.5 um2     3,702.7 um2
   Hold cells                2,800         2,680           1,586
   SLVT share                9.5 %         10.3 %          5.7 %
   ========================  ============  ==============  ==============

The power goal was then set to 72.0 mW, equal energy a cycle with 1.2
(review finding R43), which the recovery meets and the first layout
missed by 0.11 mW. The hold slack of 7.0 ps at FF leaves 1 to 3 ps for
flat timing at the top, against 4.2 ps or more in 1.3.

The measured classes on the grade's final database are read by ``make
grade-classes`` in the release run (``runs/release_2_0.rst``).

5 Faults met on the way
=======================

- The first grade placement lost all 32 revision tie cells: the scan
  stage deletes tie cells without loads, and the placement's tie repair
  replaces each tie by one a load. Release 1.1 had added these cells after
  routing, so the 1.0 stages had never met them. Placement now marks them
  do-not-touch and the scan stage skips them. The 1.0 netlist has no such
  cell, and ``make release-defs`` holds the 1.0 to 1.3 DEFs to their
  release digests after the change.
- A sub-make of the views target left out the grade's netlist and stage
  order, so it laid out the 1.0 netlist in the grade's layout folder (run
  grade-views-mixup). It
  was stopped before it reached the grade's final folder, every grade
  sub-make now gets the same full list of settings, and the grade's
  layout was built again from an empty folder.
