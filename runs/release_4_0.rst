.. ===========================================================================
.. release_4_0.rst    Release run of the sampler, version 4.0
.. ===========================================================================

=================
Release 4.0 Run
=================

1 Runs
======

Release 4.0 is the register-file derivative: the 1.2 RTL (ID 0x59530102)
with each of its ten banks built from two 64-word register files
(``rf64/bank_sram.sv``), synthesized at 888.9 ps and laid out anew in a
core of 153.792 x 96.12 um with its own floorplan, pins, grid, feed
points, spare centres and tree, and the hold and flavor stages of 1.3 on
its routed database.

The release run was a clean clone of main at 93a02ad (design commit
1b9eeaf; the commits after it change records, documents, the tools'
README and the layout picture only) placed beside the working copy, whose ``signoff lock`` gave
LOCK PASS. It was built with ``make signoff JOBS=8 LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record``: the frozen 1.0 sources to GDS, the changes of
1.1 to 1.3, the 1.2 GHz grade and both derivatives from synthesis to GDS,
the views of 1.3, of the grade and of the derivatives, the sign-off
command on the seven configurations and the own checks of each release.
It took 161 minutes 36 seconds and ended with exit status 0. The release
bars were run with ``signoff run CONFIG --release -j 3 --out ...`` on each
configuration, two side by side, each started once the main run's verdict
on it was out. ``runs/signoff.csv`` is copied from the run, with a new row
for ``yuv_sampler-4.0``; the rows of the other six equal the committed
ones. The verdicts are listed below.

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
   4.0            PASS, 31 passed                          PASS, 32 passed, record 19 of 19
   =============  =======================================  =========================================

``lock``, ``frozen``, ``rebuilt``, ``faults`` and ``goals`` pass on 4.0.
Release 1.3 stays open on its power and cell area goals, as before. ``make
release-defs`` held the 1.0 to 1.3, 2.0 and 3.0 final DEFs to their
release digests, and the derivative's final DEF equals that of the working
run (signoff-4.0-working) byte for byte (SHA-256 0093a0ca), which ``make
release-defs`` now holds it to.

A first release run, on a clean clone of 1b9eeaf, was ended by a restart
of the machine while the ``--release`` runs of 1.1 and 1.2 were under way
(run release-4.0-cut). It had built all seven releases, with final DEFs
equal to the release digests and to the working run's 4.0 DEF, and had
given SIGNOFF PASS on 1.0, 1.1 and 1.2 and ``--release`` PASS on 1.0. Its
build folder was lost with the restart, and the run above was made anew
from the start.

2 Stage times
=============

The layout stages of the derivative in the release run are listed below,
in seconds, beside those of 1.0 and of the tall derivative in the same run
(the ``done in`` lines of the run's log).

.. table::

   =================  =====  =====  =====
   Stage              1.0    3.0    4.0
   =================  =====  =====  =====
   floorplan          1      1      1
   pins               0      1      0
   power_grid         1      1      0
   slice_placement    0      0      1
   scan               1      2      2
   place              11     14     14
   spares             n/a    1      1
   clock_tree         19     28     30
   route              34     29     30
   eco                9      11     12
   finish             4      6      5
   recovery unpad     n/a    86     86
   recovery recover   n/a    205    278
   recovery finish    n/a    6      11
   =================  =====  =====  =====

Synthesis, the recovery stages of the other releases and the views took
the rest of the 33 minutes of building. The sign-off command took 15 to 21 minutes a configuration at ``-j 8``, while
two ``--release`` runs at ``-j 3`` shared the machine, and each
``--release`` run took from 30 minutes 50 seconds (4.0) to
36 minutes 44 seconds (2.0).

3 Sign-off excerpts of 4.0
==========================

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
         views/rf64/yuv_sampler.lef equals build/rf64_4_0/views/yuv_sampler.lef
         views/rf64/yuv_sampler_SS.lib 0 entries differ (TT and FF the same)
         views/rf64/func.sdc, shift.sdc, slice_placement.tcl, slice_slots.txt
         equal those just built
   PASS  frozen       1 of 1 items passed
         ports 0 changes
   PASS  ir           drop/VDD 1.3246 %, 9.27 mV at
                      u_staging_buffer.g_bank[1].u_bank.g_half[0].u_macro (38.47, 84.192);
                      drop/VSS 1.2979 %, 9.08 mV at
                      u_staging_buffer.g_bank[2].u_bank.g_half[0].u_macro (68.278, 84.192)
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 485 of 16037 compare points rest on 20000
         random cycles (u_normalizer.partial_q[0][10] ... and 482 more)
   PASS  mutants      2 of 2 items passed
         survivor 29 (all): bank_sram.sv:63, g_bank_write[0].data_q[50] stuck
         at 0 at pin wdata_in of g_bank[0].u_bank.g_half[1].u_macro
         survivor 90 (control): normalizer.sv:124, product_valid_q inverted
   PASS  goals        19 of 19 items passed
         bench_probe_latency_cycles 19 (at most 23), /min 19, /max 19
         die_area_um2 15881 (15000 to 16900)
         bench_id_revision 258, bench_status_idle_edges 2,
         bench_status_fill_idle_edges 3
         core_width_um 153.79 (153.79 to 153.8)
         core_height_um 96.12 (96.11 to 96.13)
         hold_slack_ns 0.009685 (at least 0.006)
         power_mw 75.13 (at most 77)
         cell_area_um2 3808.9 (at most 3950)
   PASS  faults       3 of 3 items passed
         select_from_write: the command exited with 2 and printed
         'bank bench: MISMATCH'
         sample_pins_west: the command exited with 1 and printed 'pins misplaced'
         renamed_port: caught by frozen:ports: 2 changes: sample_valid (removed),
         sample_valid_renamed (added)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yuv_sampler-4.0: 31 passed; not applicable: antenna, levels, record

The ``--release`` run of 4.0 compared the figures with the row that the
main run had written (``record`` 19 of 19 items passed).

The worst path of each mode and corner is listed below.

.. code-block:: text

   setup/func/SS          +0.014769 ns  sample_ready to
                                        u_output_queue.ring_count_q[1]/D
   output_setup/func/SS   +0.051714 ns  rst_n to fill_ready
   hold/func/FF           +0.009685 ns  axi_wdata[10] to
                                        u_reg_block.w_data_q[10]/D
   output_hold/func/FF    +0.034245 ns  aresetn to axi_rvalid
   min_period/func/SS     +0.7319 ns    g_bank[0].u_bank.g_half[0].u_macro/rclk
   setup/shift/SS         +2.0677 ns    axi_araddr[3] to u_reg_block.rdata_q[1]/D
   hold/shift/FF          +0.009685 ns  axi_wdata[10] to
                                        u_reg_block.w_data_q[10]/D

The worst setup path runs from an input port, ``sample_ready``, through
the output queue's credit logic; the worst path through a macro's read
data is not among the worst of any mode.

4 Hold cells
============

The hold cells of the derivative by class, with the sign-off parasitics
(``make hold-report`` in the run's own checks), are listed below beside
those of 1.3 (on the 1.2 database) and 3.0 from the same run. The 1.2
figures (2,800 cells) are in ``doc/floorplan.rst``, Section 18.6, with the
trace of the bank input class.

.. table::

   ====================  =====  =====  =====
   Class                 1.3    3.0    4.0
   ====================  =====  =====  =====
   Bank inputs           644    764    414
   Inputs, fill          503    244    342
   Inputs, probe         278    281    359
   Inputs, AXI           10     22     19
   Inputs, scan          18     18     20
   Inputs, sample        0      0      1
   Inputs, resets        1      0      0
   Internal paths        78     237    252
   Scan connections      9      16     9
   Total                 1,541  1,582  1,416
   ====================  =====  =====  =====

The 414 cells at the bank inputs serve 793 ends, against 764 cells at 740
ends in 3.0, though the derivative has twice the macro input pins.

5 Own checks
============

Every own check of the seven releases passed in the run: the floorplan
(with the derivatives' settings for 3.0 and 4.0), slice placement, SLVT
share, spare report, clock report, scan shift of all 16 chains, the
four-state reset run, the hold reports (1,541 hold cells in 1.3, 1,586 in
2.0 and 1,582 in 3.0 against 1,600, and 1,416 in 4.0 against 2,000), the
power breakdowns of 1.2, 1.3, 2.0, 3.0 and 4.0 (each within 1 % of the
sign-off's figure), the views read-back of 1.3, of the grade and of both
derivatives, with the resolved constraints read on each block netlist,
the cone comparison of 1.2 and the release DEF digests. For 4.0 they also
ran the check of the unchanged sources (33 files equal to 1.2, one
changed as given), the bank bench (21,854 cycles compared, 13,594 reads)
and the port distance check.

.. table::

   ==========================  ======================  ==========================
   Figure                      4.0                     Source
   ==========================  ======================  ==========================
   Skew, insertion (SS)        25.2 ps, 259.1 ps       ``make clock-report``
   Skew, insertion (FF)        19.7 ps, 173.1 ps       ``make clock-report``
   Bank clock lead             44.5 to 56.1 ps (SS),   ``make clock-report``
                               28.5 to 36.1 ps (FF)
   SLVT share                  5.7 % of 23,879 cells   ``checks/vt_share.py``
   Slice placement             320 of 320 within 2 um  ``checks/slice_placement.py``
   Hold cells                  1,416                   ``make hold-report``
   Spare cells                 297 in 11 clusters      ``checks/spare_report.py``
   Outline, pins               1.600, 52.5 % on the    ``checks/floorplan_check.py``
                               final cells, 15,881     with ``rf64/settings.json``
                               um2, 604 pins on their
                               edges, 20 macros in
                               two tiers
   Pin distances               32 pins over 30 um,     ``checks/port_distances.py``
                               each explained          with the floorplan
                                                       document's list
   Power by group              bank views 36.45 mW,    ``make power-breakdown``
                               allowance 24.00 mW,
                               sum 75.13 mW
   ==========================  ======================  ==========================

The floorplan check reads 52.5 % from the final database's cells, where
the outline was derived for 52.2 % from the synthesis (specification,
Section 13.2); both lie within the point.

6 Not checked
=============

The layout deck checked 36 of the die's 176 windows in the derivative's
run, as in every run, and no other draw was made; the deck's note leaves
51,814 markers in 15 rules that stock blocks break too unjudged. The
sign-off ``rtl``
check of 4.0 rests 485 of its 16,037 compare points on 20,000
random cycles, not on a proof. The power and the drop rest on the
macros' typical-only views and on the 1.2 mW allowance of each 64-word
macro, and are estimates. The drop at the three shifted bump placements
is that of the bump-placements-4.0 run on the working database, whose
final DEF equals this run's byte for byte; it was not run again here.

7 Picture
=========

``runs/final_4_0.png`` is the derivative's final database as the release
run drew it (``final.png`` of its build folder, equal byte for byte to the
picture of the working run): the twenty macros in grey, registers in
blue, the scripted lane registers in red, clock gates in yellow, and the
pins and the M9 supply pins in black.

8 Continuous integration
========================

``.ci/run`` passed on a clean clone of 64d7cd3 (run ci-4.0-first) in 8
minutes 5 seconds and on a clean clone of the design commit 1b9eeaf (run
ci-4.0) in 7 minutes 57 seconds, each with the derivative's placement,
early sign-off run and own checks on its placed DEF, the check of the
unchanged sources and the bank bench. It passed again on a clean clone of
1385918 (the records of this run and the record commit in the releases
document, run ci-4.0-records) in 15 minutes 46 seconds, with the machine
otherwise idle. The locked bench of the seven configurations took 80 to
99 seconds a run. The runs overlap, as the ``bench`` target starts them
together: in the ci-4.0-final run all seven started within the same
second and ended within 25 seconds of each other, and the target prints
their logs one after the other only once all have ended. This section
first said that they ran one after the other. A later trial that shared
the cores among the runs instead of giving each ``-j 4`` (run
bench-split, on 19df30c) was not faster: 130 s against 124 s for
``make bench`` with the seven configurations on an idle machine, and
169 s against 129 s with an eighth. It was not applied. The parts of CI
that run one after the other are the mutant run and the four placements
with their early checks, each 68 to 79 s in an idle run of ``.ci/run``
that took 11 minutes 12 seconds. On a clean clone of 7573c76,
which adds the CI rows, it passed in 14 minutes 18 seconds (run
ci-4.0-final).
