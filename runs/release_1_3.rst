.. ===========================================================================
.. release_1_3.rst    Release run of the sampler, version 1.3
.. ===========================================================================

=================
Release 1.3 Run
=================

1 Runs
======

Release 1.3 recovers power and cell area on the routed 1.2 database by a
change of all layers that keeps the function, the floorplan, the pins and
the clock tree. No source changes, so ID still reads 0x59530102 and the
1.3 configuration signs off against the 1.2 functional netlist and the
1.2 testbench.

The release run was a clean clone of main (design commit c900320) placed
beside the working copy, built with ``make signoff JOBS=8 LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record``: the frozen 1.0 sources to GDS, the changes of
1.1 and 1.2 on copies of the sources, the 1.3 stages on the 1.2 database,
the views of 1.3, the sign-off command on the four configurations and
the own checks of each release. It took 46 minutes 38 seconds, and the four ``--release`` runs 18 to 24 minutes. The release bars were then
run with ``signoff run CONFIG --release`` on each configuration, four side
by side with ``-j 4`` each. ``make signoff`` ended with exit status 0. ``runs/signoff.csv`` is copied from the run,
with a new row for ``yuv_sampler-1.3``. The verdicts are listed below.

.. table::

   =============  =======================================  =========================================
   Release        ``make signoff`` (``--record``)          ``--release``
   =============  =======================================  =========================================
   1.0            PASS, 28 passed                          PASS, 29 passed, record 16 of 16
   1.1            PASS, 30 passed                          PASS, 31 passed, record 17 of 17
   1.2            PASS, 30 passed                          PASS, 31 passed, record 19 of 19
   1.3            OPEN, 30 passed, open: ``goals``         FAIL, 31 passed, failed: ``goals``,
                                                           record 19 of 19
   =============  =======================================  =========================================

Release 1.3 passes every check but ``goals``, whose power and cell area
items are open in ``signoff/pending``. The release bars allow no open
item, so its ``--release`` run fails on them; 1.3 is not signed off. The
1.3 final DEF of the release run equals that of the working copy byte
for byte (SHA-256 ef5c147e), and ``make release-defs`` held the 1.0, 1.1
and 1.2 DEFs to their release digests. The 1.2 configuration no longer
holds the views, so it passes 30 checks where it passed 31.

2 Power before the change
=========================

The breakdown below is of the 1.2 final database with the sign-off
parasitics and the workload activity of the 1.2 sign-off run that the
release 1.3 work started from (run signoff-1.2-base-1.3, main at
390ffd5, SIGNOFF PASS). ``make power-breakdown`` reads the sign-off's
table of each instance's power at TT, groups the cells, and times the
registers again with only their clock pins toggling to split their power.
Each group holds the whole power of its cells, leakage included, and the
groups add up to the sign-off's power_mw within 0.001 % (the check fails
at 1 %). A gate counts to the unit of the registers or bank pins that its
output reaches first.

.. table::

   =========================  ========  =========  ==========  ========  ========  =======
   Group                      Cells     Internal   Switching   Leakage   Total     Share
                                        (mW)       (mW)        (mW)      (mW)
   =========================  ========  =========  ==========  ========  ========  =======
   Clock network               395      1.497      1.424       0.017     2.937     4.3 %
   Register clock pins         4,355    2.672      0           0         2.672     3.9 %
   Register data               4,355    1.397      0.783       0.012     2.193     3.2 %
   Lane rotator logic          3,266    0.434      0.778       0.004     1.216     1.8 %
   Row filter logic            3,313    0.492      0.627       0.011     1.130     1.6 %
   Fill writer logic           2,027    0.176      0.756       0.002     0.934     1.4 %
   Plane accumulator logic     2,721    0.256      0.354       0.006     0.616     0.9 %
   Normalizer logic            1,679    0.223      0.277       0.003     0.504     0.7 %
   Sequencer logic             1,667    0.084      0.200       0.002     0.286     0.4 %
   Other logic                 2,689    0.028      0.067       0.000     0.097     0.1 %
   Hold cells                  2,800    0.120      0.202       0.001     0.323     0.5 %
   Bank views (estimate)       10       33.737     0.901       1.289     35.927    52.2 %
   Bank allowance              10       0          0           0         20.000    29.1 %
   Sum                                                                   68.833
   Sign-off power_mw                                                     68.833
   =========================  ========  =========  ==========  ========  ========  =======

The clock network's switching power includes the clock wires and the
clock pin capacitance of every register and bank that it drives. Other
logic is the probe queue, staging buffer, output queue, register block
and spare cells. Leakage by flavor, at TT and at the slow corner (SS,
100 C), is listed below. The banks have a typical view only, so their SS
figure is their typical one.

.. table::

   ==========  ======  =========  ==========
   Flavor      Cells   TT (mW)    SS (mW)
   ==========  ======  =========  ==========
   LVT         22,619  0.025      0.241
   SLVT        2,293   0.034      0.214
   Banks       10      1.289      1.289
   Total               1.348      1.744
   ==========  ======  =========  ==========

The standard cells leak 0.059 mW at TT, so threshold voltage moves save
dynamic power (slower edges and lower internal energy) far more than
leakage there; at SS the cells leak 0.455 mW. Of the 68.8 mW, 55.9 mW
are the banks and 2.9 mW the clock network, which this change may not
touch, and the datapath's activity is set by the RTL and the workload.
Those items need a new layout (a gated or lower-swing bank clock, a
different tree) or a new RTL, and hold 85.5 % of the power. That list is
the input of a later job.

The cells by flavor and drive, with the worst setup slack through each at
SS in both modes (``flow/vt_slack.tcl``, one cell at a time, the added
delay estimated from the Liberty tables), are summarized below.

.. table::

   ======  ======  ===========  ================  =================
   Flavor  Cells   Worst slack  Slower flavor     Next smaller
                   (ps)         keeps 15 ps       drive keeps 15 ps
   ======  ======  ===========  ================  =================
   SLVT    1,995   22.7         1,995 of 1,995    942 of 942
   LVT     21,539  22.7         21,530 of 21,539  4,973 of 4,973
   ======  ======  ===========  ================  =================

The estimate judges each cell alone, so it bounds what the moves can
reach rather than predicting it. The savings that Section 1's figures
predict for the items done are: the hold cells' 0.323 mW scaled by the
cells removed (about 0.15 mW for 1,300 fewer cells), and at most the
cells' 0.059 mW of leakage at TT. The dynamic saving of the moves cannot
be read from the breakdown. With these the goal stays at 68.0 mW, the
lower of 68.0 and 68.83 less 0.21 mW.

3 Hold cells by class
=====================

The hold report (``make hold-report`` with the sign-off parasitics) before
and after the change is listed below. A chain is the hold cells between a
driver and its ends; need is the hold slack an end would have at FF
without its chain, negated, and it counts from the pin that drives the
chain, so a port's own buffer is left in.

.. table::

   ====================  =========  ========  ===========  ===========  =========  ========  ===========  ===========
   Class                 1.2 cells  1.2 ends  1.2 median   1.2 90th     1.3 cells  1.3 ends  1.3 median   1.3 90th
                                              need (ps)    need (ps)                         need (ps)    need (ps)
   ====================  =========  ========  ===========  ===========  =========  ========  ===========  ===========
   Bank inputs           926        791       7.6          15.4         644        632       0.7          7.9
   Inputs, fill          804        268       26.9         34.2         503        265       19.8         31.1
   Inputs, probe         407        281       23.0         27.2         278        326       19.2         22.6
   Inputs, AXI           50         25        16.7         17.7         10         10        10.8         11.5
   Inputs, scan          36         16        13.4         18.1         18         14        14.3         19.9
   Inputs, resets        2          2         -9.0         -9.0         1          1         -4.3         -4.3
   Internal paths        456        375       -12.6        -4.5         78         82        -18.7        -4.4
   Scan connections      119        109       -9.6         -4.4         9          7         -9.7         24.5
   Total                 2,800                                          1,541
   ====================  =========  ========  ===========  ===========  =========  ========  ===========  ===========

The bank inputs' need fell with the slower launch (their registers moved
to RVT, 6.3 ps more clock-to-output at FF). The 1.3 ends of a class count
the ends that still have a chain; the probe class gained ends because a
single delay cell now serves several ends of one port. 144 port buffers
are now the largest RVT delay cell, whose delay the report counts in the
driver and not in the chain.

4 The change
============

The change is three stages under ``eco/1.3``, run by ``make eco-final``
after 1.2, each saving its database, with one extraction of the kit's
rules and cut resistances read into the slow and fast corners, at 8
threads. A second build from the same commit gave the same final DEF.

.. table::

   =========  ========  ===============================================================================
   Stage      Time (s)  Result
   =========  ========  ===============================================================================
   unpad      37        4,311 of 4,332 registers moved to RVT where every path keeps 15 ps at SS; hold
                        chains judged by the 6 ps guard: 801 cells of needless chains removed, 1,536
                        cells of needed chains of two or more removed to be padded again, 463 single
                        cells kept; 144 of 323 port buffers of padded port chains made
                        HB4xp67_ASAP7_75t_R at their own lower left corner; 1,333 nets routed again,
                        router violations 0
   recover    86        1,078 RVT delay cells padded at the ends under 7 ps (732 HB1, 69 HB2, 153 HB3,
                        124 HB4), base cells locked; 932 cells moved SLVT to LVT, 260 SLVT to RVT, 11,949
                        LVT to RVT, and 32 moves taken back on 7 paths under the floor; router violations
                        0; setup +15.0 ps and hold +10.7 ps in the stage's own timing
   finish     5         801 start fillers replaced, the rest put back under their names, new fillers in
                        the freed sites; rows, cell area and routing checked; setup +15.0 ps, hold +10.7 ps
   =========  ========  ===============================================================================

The flavors of a cell share one layout, so a threshold move changes no
wire; the GDS takes the RVT layouts. The removed and padded cells' nets
and the port buffers' nets are routed again and every other wire stays.
The sign-off ``frozen`` check read the change against the 1.2 DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   cells_added 1078  cells_removed 2337  cells_resized 17585  cells_moved 0  nets_rerouted 4860
   note: placement: frozen.except allows 2337 changes

The 2,337 removed cells are the hold cells that the removal stage took
out, listed under ``except`` by ``make frozen-exceptions-1.3`` from its
report. Resized cells keep their lower left corner and are not moved; the
kept items are the ports, pins, pin order, outline, placement and clock
tree.

5 Targets
=========

The targets of the job against the sign-off run of 1.3 are listed below.

.. table::

   ============================  ==========  ==============  =============  =======
   Figure                        1.2         Target          1.3            Result
   ============================  ==========  ==============  =============  =======
   power_mw (TT, workload)       68.833      68.0 at most    68.286         missed
   cell_area_um2                 3,738.6     3,660 at most   3,660.9        missed
   Hold cells (own report)       2,800       1,600 at most   1,541          met
   setup_slack_ns (SS)           +0.0399     0.015 at least  +0.0159        met
   hold_slack_ns (FF)            +0.0079     0.006 at least  +0.0102        met
   cells_moved                   0           0               0              met
   SLVT share (own check)        9.48 %      no higher       4.80 %         met
   Spare cells unused            276         276             276            met
   ============================  ==========  ==============  =============  =======

The skew and insertion delay are unchanged (30.3 ps and 238.0 ps at SS,
19.5 ps and 160.0 ps at FF for ``clk``, against 30.3 and 238.3 in 1.2),
since the tree's cells and wires stay, though the clock pins of the RVT
registers load it a little less (review finding R38). The slice placement is 320 of 320, IR drop
1.49 % (1.50 % in 1.2), and scan shift and the four-state reset run pass.

The power goal is missed by 0.29 mW and the cell area goal by 0.9 um2.
Both stand in ``signoff/pending``. The attempts on them are listed
below.

.. table::

   =============================================  ==========  ========  ===========================================
   Attempt                                        Power (mW)  Area      Result
                                                              (um2)
   =============================================  ==========  ========  ===========================================
   Needless chains removed, padded with HB3 and   68.282      3,673.4   sign-off run signoff-1.3-working-1; two
   HB4, data and register moves after padding                           cells shifted by the padding
   Registers moved first, so the chain rule sees  68.286      3,660.9   release configuration: 202 more bank cells
   the slower launch; padding with all four                             removed; all four sizes save 3.1 um2
   sizes; base cells locked during padding                              against HB3 and HB4 alone
   Next smaller drive for 812 or 813 data cells   n/a         n/a       the router left 48,391 markers (recovery
   with 20 ps of setup, pins moved, nets routed                         stage), 43,637 (removal window), 37,903
   again                                                                (before the removal window), and 29,589 when
                                                                        stopped (nets connected anew)
   =============================================  ==========  ========  ===========================================

The size changes would have taken about 12 um2 and part of the
combinational power out, and they are where the remaining saving lies.
Each try left the router with tens of thousands of markers over the lane
rotator's mux field (x 40 to 90 um, y 40 to 60 um), where the new pins of
the smaller cells meet wires that were kept. A size change with its
neighbours' wires routed again was not tried.

6 Own checks
============

``make signoff`` ran every own check of each release, and all passed. The
1.3 checks new in this job were each seen to fail once on a bad input
(``runs/own_checks.rst``): the hold report with a limit of 1,500 stops at
1,541 hold cells; the SLVT check against a reference fails where the share
rose; and the power breakdown fails when power_mw is 2 % off.

In the release run the floorplan check, slice placement (320 of 320),
SLVT share, scan shift of every chain and the four-state reset run passed
on each release; the spare report passed on 1.1, 1.2 and 1.3 (21 of 297
spares used, 276 unused); the hold report passed its limit (1,541 of at
most 1,600); both power breakdowns passed their sum check; the cone
comparison of 1.1 and 1.2, the release DEF digests and the views
read-back passed. The read-back of the 1.3 views gave setup +53.1, +82.1
and +98.1 ps and hold +73.3, +43.5 and +29.5 ps at SS, TT and FF, with 0
unconstrained endpoints and the GDS agreeing with the abstract.

7 Layout deck windows
=====================

The change touches cells over the whole die: 21,000 of them (1,078
added, 144 resized, 17,441 that changed flavor and the sites of the 2,337
removed ones). The sign-off ``drc`` of the release run and of its
``--release`` run each checked 36 windows and passed, and ``make
drc-windows-1.3`` read both draws.

.. code-block:: text

   drc (make signoff):  36 windows, 11352 of 21000 cells of the change inside
   drc (--release):     36 windows, 11352 of 21000 cells of the change inside
   All draws: 11352 of 21000 cells of the change inside a window

Both draws chose the same 36 windows, since the command draws them from
the layout it reads. Another draw needs ``--seed``, which was not used
here (``runs/release_1_5.rst``, Section 6). 9,648 cells lie outside them. On a grid of
10 um squares from the die's lower left corner, 108 squares hold changed
cells and 86 of them hold unchecked ones. These are not checked for the
deck's rules, and the router's own check of every wire and the sign-off
``routing`` and ``lvs`` checks of the whole die (both passed) are what
covers them.

8 Working runs
==============

The runs of the job before the release run are listed below, failed ones
too.

.. table::

   ==============================  =============================================  =========================================
   Run                             What it did                                    Result
   ==============================  =============================================  =========================================
   signoff-1.2-base-1.3            whole 1.2 sign-off on main at 390ffd5          SIGNOFF PASS, 12 min 22 s; the breakdown
                                                                                  and hold classes of Sections 2 and 3
   ref-1.2-def                     ``make synth layout-final eco-1.2`` on a       final DEF digest bdb7656a, equal to the
                                   clean clone of 782915c                         working copy's, now in ``release-defs``
   eco-1.3-trial-route             first removal stages with port buffers         511, then 134 and 122 markers: the resize
                                   resized at their origin                        kept the origin, so flipped buffers grew
                                                                                  to the left over their neighbours
   eco-1.3-trial-moves             data moves before the padding route            20,213 markers: the incremental route took
                                                                                  the moved cells' nets up
   eco-1.3-trial-slew              moves without a slew bound                     slew 342 ps against 320 at
                                                                                  ``rebuffer2142``
   signoff-1.3-working-1           first whole 1.3 sign-off                       FAIL: ``frozen`` (2 cells shifted), goals
                                                                                  power 68.282, area 3,673.4; setup +18.8,
                                                                                  hold +10.2, fault caught by ``slack``
   eco-1.3-trial-removal           second removal pass in the recovery stage      1,336 markers in the mux field
   eco-1.3-trial-sizes             Section 5's size changes, four ways            no route closed
   eco-1.3-trial-ports             port buffers resized only where one cell       140 markers in the mux field
                                   would not cover the need                       
   signoff-1.3-working-2           whole 1.3 sign-off of the release change       FAIL only ``goals`` (power 68.286, area
                                                                                  3,660.9) and ``record`` (no row yet);
                                                                                  setup +15.9, hold +10.2
   ==============================  =============================================  =========================================

The trials of the padding cells gave 3,660.9, 3,661.4 and 3,662.0 um2 with
all four sizes, without HB2, and without HB1. The trial moves also showed
that the flow's own timing needs its wires read again after a round of
moves, and that names read back from a report must not be parsed as Tcl
lists, which dropped the database's escapes and kept 11 register moves
from being taken back.

9 Picture
=========

``runs/final.png`` is the final database of the release run, with the
1,078 delay cells of the padding drawn large in orange. The 144 resized
port buffers and the 17,441 cells that changed flavor are drawn as they
are, since they cover the whole die.

10 Not checked
==============

The breakdown's register clock pin power is the registers' internal
power with their data pins held still, a model of the split rather than a
measurement. The banks' power, timing and leakage rest on their typical
view. A slower launch by a smaller register was not tried (every register
is already x1), and neither was a size change with its neighbours' wires
routed again. The ``rtl`` check rests 486 of 14,567 points on random
cycles, as in every configuration.
