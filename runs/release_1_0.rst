.. ===========================================================================
.. release_1_0.rst    Release run of the sampler, version 1.0
.. ===========================================================================

=================
Release 1.0 Run
=================

1 Run
=====

Commit ef225e4 was cloned into an empty folder outside the working copy,
with no link to an earlier build, and built with
``make signoff JOBS=6 SIGNOFF_FLAGS=--record``: synthesis, the ten layout
stages to GDS, the views, the sign-off command and the own checks. The
release bars were then run on that result with
``signoff run signoff/yuv_sampler.toml --release -j 6``. The first took
about 17 minutes and the second 8. ``runs/signoff.csv`` and the layout
pictures are copied from that run.

A first clean-checkout run, of commit 8527805, was stopped by hand in its
sign-off command when the review of the new floorplan found faults R9 to
R12, and gave no verdict. Before the release run, the sign-off ``power``
and ``ir`` checks alone were run on the layout with the new M8 and M9
straps and the regenerated feed points, one at the centre of each strap
crossing under a bump (19 for VDD, 24 for VSS). They gave 1.51 % and
1.44 %, so that feed-point model was kept.

2 Sign-off
==========

Both runs gave SIGNOFF PASS. In the first, ``record`` was not applicable
because it wrote the record; in the release run it compared all 16 figures
with that record and passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 235 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  ir           2 of 2 items passed, 457 s
   PASS  drc          3 of 3 items passed, 474 s
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
           note: 55810 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS yuv_sampler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   setup/func/SS  0.039852 ns, fill_plane to u_fill_writer.fill_layout_q[1]$_DFF_P_/D
   hold/func/FF   0.007931 ns, u_output_queue.g_entry[0].entry_q[29]$_DFF_P_/QN
                  to u_output_queue.g_entry[1].entry_q[13]$_DFF_P_/SI
   drop/VDD 1.5066 % (at most 2), 10.5 mV at u_staging_buffer.g_bank[7].u_bank.u_macro
   drop/VSS 1.4441 % (at most 2), 10.1 mV at u_staging_buffer.g_bank[3].u_bank.u_macro

``lock`` was not applicable because the clean folder has no copy of the
locked limits beside it to compare with. The markers of M8.S.6, M8.S.8,
M9.S.6 and M9.S.8, 623 in the outline-52 run, are gone from the checked
windows, and no marker of M6.W.3 or M7.W.3 was found. The deck ran on 36
of the 126 windows. Two more draws on the same GDS
(``signoff run ... --only drc --seed 2`` and ``--seed 3``) also passed,
with no marker of those six rules, so at most 108 windows were checked;
the draws may overlap, and which windows they took was not read.

3 Own checks
============

.. code-block:: text

   FLOORPLAN CHECK PASS   52.5 %, aspect 1.600, two tiers, 4 channels of 13.02 um
   SLICE PLACEMENT PASS   320 of 320 registers within 2.0 um of their slot (100.0 %)
   VT SHARE PASS          SLVT 9.6 % of 23772 cells (limit 28.0 %)
   clk   slow  4230 pins  208.0 to 238.3 ps, skew 30.3 ps
   clk   fast  4230 pins  140.8 to 160.2 ps, skew 19.4 ps
   Bank pins slow  183.0 to 188.2 ps; with the registers 183.0 to 238.3 ps, spread 55.3 ps
   PASS skew within 80.0 ps and insertion within 350.0 ps at both corners
   SCAN SHIFT PASS        16 chains of 270 or 271 flops, no mismatch
   xprop: no control output unknown after reset
   views read-back        setup +58.2/+85.3/+100.0 ps, hold +62.1/+40.4/+24.7 ps (SS/TT/FF),
                          0 unconstrained, 26,975 nets annotated in each SPEF,
                          GDS agrees with the LEF abstract

4 Views
=======

``make views`` wrote every hand-off view into ``build/views`` of the clean
folder: ``yuv_sampler.gds`` (banks as empty cells named
``fakeregfile_128x64``), ``yuv_sampler.lef``, ``yuv_sampler_SS.lib``,
``_TT.lib`` and ``_FF.lib``, ``yuv_sampler.v`` and ``yuv_sampler.pg.v``,
the SPEF of each corner, ``func.sdc``, ``shift.sdc``,
``slice_placement.tcl`` and ``slice_slots.txt``. Each corner's views were
written in a session of its own. The read-back read the abstract and each
Liberty view in a top of its own, the netlist with each SPEF, and the GDS
against the abstract. It did not route a top to the block's pins, compare
the Liberty supply pins, or read ``shift.sdc``.

5 Against the outline-52 run
============================

.. table::

   =================================  ================  ================
   Figure                             Outline-52 run    Release run
   =================================  ================  ================
   Placed cells                       24,354            24,438
   Hold cells                         2,599             2,691
   Setup slack, SS (ps)               41.0              39.9
   Hold slack, FF (ps)                10.8              7.9
   Register skew, SS (ps)             36.5              30.3
   Spread with bank clock pins, SS    87.9 ps           55.3 ps
   Insertion, SS (ps)                 253.3             238.3
   SLVT share                         15.1 %            9.6 %
   Worst static drop                  1.18 %            1.51 %
   Power, workload at TT (mW)         69.4              69.0
   =================================  ================  ================

The review fixes cost 3 ps of hold at FF, where the bank inputs took 170
more hold cells after the bank lead was cut from 40 to 30 ps, and 0.3
points of drop, since the wider M8 and M9 straps meet under each bump in 1
to 6 crossings instead of up to 196. The hold slack of 7.9 ps keeps the
6 ps asked for integration, and leaves 1.9 to 3.9 ps once flat timing at
the top reads 4 to 6 ps worse.

6 Not checked
=============

The windows of the die that none of the three draws took (at least 18 of
126), the routing of a top to the block's pins, and the bank's behaviour
at SS and FF, which rests on its typical-only view, were not checked.
