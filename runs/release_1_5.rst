.. ===========================================================================
.. release_1_5.rst    Release run of the sampler, versions 1.5, 2.1, 3.2, 4.1
.. ===========================================================================

=====================================
Releases 1.5, 2.1, 3.2 and 4.1 Run
=====================================

1 Cause
=======

The block takes ``clk`` and ``aclk`` on two pins and times every transfer
between them as a synchronous path. The functional and shift constraints
create both clocks at their pins at time 0, so every release up to 1.4,
2.0, 3.1 and 4.0 was signed off with the pins exactly in phase. The
integration notes tell the chip to advance each clock by the block's own
mean insertion delay of that clock, and the means differ, so a chip that
follows them puts ``aclk`` at its pin before or after ``clk``. The means
of the timing views (``views_CORNER.log`` of each line's views run) give
the offsets below, as ``aclk`` minus ``clk``.

.. table::

   ======  ===========  ===========  ===========  ===========
   Corner  1.4 (ps)     2.0 (ps)     3.1 (ps)     4.0 (ps)
   ======  ===========  ===========  ===========  ===========
   SS      -3.4         +8.5         -8.9         +1.6
   TT      -7.1         +1.8         -10.8        -2.9
   FF      -9.7         -2.3         -12.2        -5.7
   ======  ===========  ===========  ===========  ===========

A late ``aclk`` takes its offset from the hold of every path from ``clk``
to ``aclk`` and from the setup of every path back, and an early one the
other way round. The timing views hold no check between the two clock
pins, so no top timed with them sees these paths.

2 Change
========

``constraints/clock_phase.sdc`` adds a tolerance of 20 ps to the
uncertainty between the two clocks in both directions, 50 ps of setup and
28 ps of hold against 30 ps and 8 ps within each clock, and is read after
the constraints of each mode. The tolerance covers the largest offset of
the table, 12.2 ps, and leaves 7.8 ps for the mismatch of the chip's own
spine. A first draft of 15 ps, with which the views were first written,
would have left 2.8 ps in 3.1, and was dropped once the 3.1 views gave
their means, before any sign-off run. Releases 1.5, 2.1, 3.2 and 4.1 are
the final databases of 1.4, 2.0, 3.1 and 4.0 without any change, each
signed off with its own configuration (the limits and goals of the release
before, the grade's modes with the tolerance, and two faults that widen
the hold tolerance of one direction each to 60 ps and must fail
``slack``). Their constraint views carry the tolerance, and those of the
releases before move to subfolders (``views/1_4``, ``views/1200/2_0``,
``views/tall_3_1/3_1``, ``views/rf64/4_0``). The tolerance was fixed at 20
ps before the first sign-off of the four. ``make crossing-report`` reports
the worst slack of the paths between the clocks in each direction, their
endpoints by register group and the clock arrival behind each pin.

3 Paths between the clocks
==========================

The table below gives the worst slack between the clocks on each final
database with the sign-off parasitics, without the tolerance (runs
crossing-before-1.5 to 4.1, parasitics of the working runs) and with it
(the release run's own checks, equal to runs crossings-1.5 to 4.1 of the
working copy), in the functional mode. The shift mode reads the
same hold or more, and several ns of setup.

.. table::

   =======  ====================  ====================  ====================  ====================
   Release  ``clk`` to ``aclk``   ``clk`` to ``aclk``   ``aclk`` to ``clk``   ``aclk`` to ``clk``
            setup SS (ps)         hold FF (ps)          setup SS (ps)         hold FF (ps)
   =======  ====================  ====================  ====================  ====================
   1.4      +221.2                +41.6                 +107.8                +31.0
   1.5      +201.2                +21.6                 +87.8                 +11.0
   2.0      +180.1                +43.8                 +43.1                 +28.2
   2.1      +160.1                +23.8                 +23.1                 +8.2
   3.1      +238.3                +39.2                 +119.3                +26.6
   3.2      +218.3                +19.2                 +99.3                 +6.6
   4.0      +225.5                +39.9                 +75.5                 +29.6
   4.1      +205.5                +19.9                 +55.5                 +9.6
   =======  ====================  ====================  ====================  ====================

Hold between the clocks at SS is +67.0 ps or more with the tolerance.
Every path falls by exactly the 20 ps, and none fails. Three endpoints
lie in ``aclk`` registers and 149 in ``clk`` registers or outputs, the
same groups in every release (1.5 at FF):

.. code-block:: text

   clk>aclk         1  u_reg_block.control_q[*]/SI
   clk>aclk         2  u_reg_block.rdata_q[*]/D
   aclk>clk       120  u_probe_queue.g_entry[*].stored_q[*]/D
   aclk>clk         1  u_probe_queue.g_entry[*].stored_q[*]/SI
   aclk>clk        14  u_fill_writer.fill_layout_q[*]/D
   aclk>clk         1  probe_ready
   aclk>clk         3  u_probe_queue.count_q[*]/D
   aclk>clk         1  fill_ready
   aclk>clk         2  u_probe_queue.write_pointer_q[*]/D
   aclk>clk         1  u_probe_queue.probe_ready_q/D
   aclk>clk         1  u_fill_writer.fill_valid_q/D
   aclk>clk         4  u_probe_queue.g_entry[*].u_entry_gate.u_cell/ENA
   aclk>clk         1  u_fill_writer.u_fill_gate.u_cell/ENA

The scan input of the register block is that of a different register in
each layout (``control_q``, ``aw_address_q``, ``w_data_q``), where a chain
passes from a ``clk`` flop into it. The arrival behind the two clock pins
differs by 0.07 ps or less in the four, so the pins stand in phase as the
constraints drive them (1.5 at FF: 2.09 and 2.08 ps early, 2.79 ps late
for both).

4 Release run
=============

The release run was a clean clone of main at the design commit a3d7f24,
placed beside the working copy, whose ``signoff lock`` gave LOCK PASS. It
was built with ``make signoff JOBS=6 LAYOUT_THREADS=6 SIGNOFF_SIDE=7
SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--record``: the frozen 1.0 sources to GDS,
the changes of 1.1 to 1.4, the 1.2 GHz grade and the three derivative
layouts from synthesis to GDS, their views with those of 1.3 and of the
releases before in their subfolders, the sign-off command on the thirteen
configurations seven at a time, and the own checks. The build took 19
minutes (13:03 to 13:22), and the thirteen sign-off runs 1 h 15 min
(13:22 to 14:37), each 1,471 to 2,500 s, with no run killed. The
``--release`` bars of 1.5, 2.1, 3.2 and 4.1 were run in the same clone
with ``signoff run CONFIG --release -j 3 --out ...``, two of them beside
the last sign-off runs and two after them. The verdicts are listed below.

.. table::

   =============  ==========================================  ===================================
   Release        Sign-off with ``--record``                  ``--release``
   =============  ==========================================  ===================================
   1.0            PASS, 28 passed                             not run
   1.1            PASS, 30 passed                             not run
   1.2            PASS, 30 passed                             not run
   1.3            OPEN, 30 passed, open: ``goals``            not run
   1.4            PASS, 31 passed                             not run
   2.0            PASS, 31 passed                             not run
   3.0            PASS, 31 passed                             not run
   3.1            PASS, 31 passed                             not run
   4.0            PASS, 31 passed                             not run
   1.5            PASS, 30 passed                             PASS, 31 passed, 2,007 s
   2.1            PASS, 30 passed                             PASS, 31 passed, 2,006 s
   3.2            PASS, 30 passed                             PASS, 31 passed, 1,913 s
   4.1            PASS, 30 passed                             PASS, 31 passed, 1,986 s
   =============  ==========================================  ===================================

``make release-defs`` in the run held all nine final DEFs to their
digests (1.4, and so 1.5: 4602530e). Every own check of the run's ``make
final-checks`` passed, the views read-back of each line and the report
of the paths between the clocks of 1.5, 2.1, 3.2 and 4.1 included, whose
figures equal those of Section 3. The target ended with exit 0 after
6,398 s. ``runs/signoff.csv`` of the clone is unchanged by the thirteen
runs with ``--record``, so the rows committed from the working runs hold,
and ``record`` passed in each ``--release`` run (19 of 19).

5 Sign-off excerpts of 1.5
==========================

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
         views/func.sdc equals build/views/func.sdc
         views/shift.sdc equals build/views/shift.sdc
         views/yuv_sampler_SS.lib 0 entries differ (TT and FF the same)
   PASS  slack        36 of 36 items passed
         setup/func/SS   +0.015932 ns  u_lane_rotator.lane_q[4][9] to
                                       u_row_filter.last_even_q[0][17]/D
         hold/func/FF    +0.010241 ns  u_normalizer.partial_q[0][2] to
                                       u_normalizer.product_q[2]/D
         hold/shift/FF   +0.010241 ns  the same path
   PASS  drc          deck: ran 258 rules on 36 of the die's 126 windows
   PASS  goals        19 of 19 items passed
         setup_slack_ns 0.015932 (at least 0.013), hold_slack_ns 0.010241
         (at least 0.006), power_mw 68.286 (at most 68.5)
   PASS  faults       2 of 2 items passed
         wide_phase_to_aclk: caught by slack:hold/func/FF: -0.013195 ns,
         scan_in[0] to u_reg_block.control_q[2]/SI; 1 of 9542 endpoints miss
         wide_phase_to_clk: caught by slack:hold/func/TT: -0.003349 ns,
         u_reg_block.chroma_layout_q[12] to
         u_probe_queue.g_entry[0].stored_q[145]/D; 11 of 9542 endpoints miss
   SIGNOFF PASS yuv_sampler-1.5: 30 passed; not applicable: frozen, antenna, levels, record

The worst paths of 1.5 are those of 1.4, since none of them runs between
the clocks. The worst hold at FF of the other three releases is listed
below with its path.

.. code-block:: text

   2.1  hold/func/FF  +0.006966 ns  u_output_queue.head_q[41] to
                                    u_output_queue.g_entry[0].entry_q[12]/SI
   3.2  hold/func/FF  +0.006519 ns  scan_lockup_0/Q to
                                    u_probe_queue.g_entry[1].stored_q[173]/SI
   4.1  hold/func/FF  +0.009578 ns  u_reg_block.chroma_layout_q[6] to
                                    u_probe_queue.g_entry[3].stored_q[139]/D

In 3.2 and 4.1 the worst hold now lies between the clocks (in 3.2 through
the lockup latch of the one chain that passes from ``aclk`` to ``clk``),
and in 2.1 it stays that of 2.0. Each fault of the four releases was
caught by ``slack``.

6 Layout deck windows
=====================

The deck of ``drc`` runs on 36 of the die's 126 windows of 10 um, and
its note says that ``--seed`` draws others. Releases 1.5 to 4.1 change no
shape, so the only change to look for is the supply change of 1.4 (edge
straps of M8 and M9, the straps drawn out over them, the narrowed
outermost straps, and the V7 and V8 arrays written anew), which 1.5
carries. ``make drc-windows-1.4`` takes it as the difference of the 1.3
and 1.4 GDS on M7 to M9, V7 and V8 and looks for the added metal in each
window's GDS, which holds the cells that touch the window and the wires
that cross it whole. Besides the release run's draw, the ``drc`` check
of 1.5 was run with ``--seed`` 1 to 6 in the working copy on the same GDS
(runs drc-seed-1 to 6), each drawing 36 windows and passing.

The table below gives what the change added and took away on each layer,
and how much of the added metal lies in a window's GDS in the release
run's draw and in any of the seven draws.

.. table::

   =====  ==========  ==========  ==================  ==================
   Layer  Added       Removed     In the release      In any of the
          (um2)       (um2)       run's draw (um2)    seven draws (um2)
   =====  ==========  ==========  ==================  ==================
   M8     436.47      11.98       436.47              436.47
   M9     270.90      90.67       264.30              270.90
   V7     2.75        2.98        1.03                2.24
   V8     19.02       7.29        3.67                12.17
   M7     0           0           0                   0
   =====  ==========  ==========  ==================  ==================

All the M8 and M9 that the change added lies in some window's GDS, taken
here as drawn by the deck, since each strap crosses a window and comes
whole (in the release run's draw all of M8 and 264.30 of 270.90 um2 of
M9). The vias do not: a window holds only those inside it. The parts not
found in any of the seven draws are the V7 and V8 cuts listed in
``build/eco_1_4/reports/drc_windows.txt`` (504 pieces of V7, 0.52 um2, and
6,864 of V8, 6.85 um2). Of these, the V7 and V8 arrays within 10 um of the
south-west corner (168 and 957 pieces) and the V8 arrays within 10 um of
the north-west corner (704) lie where an M8 edge strap, an M9 edge strap
and a narrowed strap meet, and no draw held them. The south-east and
north-east corners were held by some draw, and the rest lies along the
edge straps (3,703 pieces) and inside the die (1,836). The metal that the
change took away (the 0.09 um strip of the first VSS M8 strap, the strips
of the narrowed outermost M9 straps) is in no GDS and is not looked for.
These parts are not checked for the deck's rules. The sign-off ``routing``
check (the technology LEF's rules over the whole database, supply wires
included) and ``lvs`` (every pin traced through the GDS's metal and vias)
passed on the whole die, and are what covers them. The record of 1.4 gave
the count of windows but not which of them held the change; the record of
1.3 said that the command had no setting for another draw, which
``--seed`` is.

7 CI
====

``.ci/run`` with an empty HOME on a clean clone of commit 244d532 passed
in 419 s (7 min), while two ``--release`` runs and two ``drc`` draws
shared the machine (run ci-1.5). On a clean clone of a4786b4, which adds
the records, documents and the windows script after it, it passed in
294 s (4 min 54 s) with the machine idle (run ci-1.5-final).

After the release, commit 69cef11 changed the text of Ports and Registers
Section 2.1 alone (the sample payload after a core reset is no longer
stated). No sign-off or layout run was made for it, since no design file
changed. ``.ci/run`` with an empty HOME on a clean clone of 69cef11
passed in 379 s (6 min 19 s) with the machine idle (run ci-text-2.1).

8 What was not run
==================

The ``--release`` bars of the releases other than 1.5, 2.1, 3.2 and 4.1
were not run. The TT corner is not timed by sign-off, and the tolerance
at TT rests on the SS and FF runs. The chip's spine, the place of its
divider and flat timing of the crossings with the chip were not run, and
the integration notes leave the check of the pin phase to the chip. The
views of 1.3 and of 3.0, which no chip is to take, keep constraints
without the tolerance. The review came after the first sign-off runs of
the four had started.

9 Working runs
==============

The runs before the release run are listed below, failed ones too.

.. table::

   ==================================  ====================================================  ====================================================
   Run                                 What it did                                           Result
   ==================================  ====================================================  ====================================================
   crossing-flow-1.4 to 4.0            the report of the paths between the clocks on the     hold at FF +27.6 ps (2.0) to +32.0 ps (1.4), setup
                                       four final databases with the flow's own extraction   at SS +37.7 ps (2.0, ``fill_ready``) and more; on
                                       and the constraints of 1.4 to 4.0, before the         1.4 with 20 ps, hold +12.0 ps at FF
                                       tolerance was chosen, and on 1.4 with 20 ps (script
                                       not yet committed)
   signoff-phase-first                 the four configurations at their first draft, with a  stopped by hand after ``frozen`` (ERROR, the start
                                       frozen section whose start was the final DEF itself,  is the final layout itself) and, in 1.5, ``size``
                                       in the working copy                                   (ERROR, the 1.2 functional netlist not built)
   signoff-1.5-working to 4.1-working  the four with the frozen section and its goals taken  29 passed each. ``faults`` ERROR, since the
                                       out, in the working copy, with ``--record``           configurations read at the start named one fault,
                                                                                             whose patch was replaced by the two of one direction
                                                                                             during the run; setup and hold as in Section 4
   faults-1.5                          ``--only faults`` of 1.5 at 4aa2a72                   PASS, both faults caught by ``slack`` (588 s)
   crossing-before-1.5 to 4.1          the report without the tolerance, with the sign-off   Section 3
                                       parasitics of the working runs
   crossings-1.5 to 4.1                the report with the tolerance, with the same          Section 3
                                       parasitics
   views-check-new                     the read-back of the four lines' views with the new   passed; hold of the constraints against the netlist
                                       constraint views                                      at FF +10.7, +7.4, +8.5 and +11.2 ps
   ==================================  ====================================================  ====================================================
