.. ===========================================================================
.. releases.rst    Releases, targets and status of the sampler
.. ===========================================================================

=======================
YUV Sampler Releases
=======================

1 Design
========

The ``yuv_sampler`` block is the footprint-assembly texture sampler of one
texture unit, hardened as one flat ASAP7 block with ten SRAM banks. It is
routed, streamed to GDS and handed off in four product lines. The
1.125 GHz line holds releases 1.0 to 1.5, releases 2.0 and 2.1 are the
1.2 GHz grade, releases 3.0 to 3.2 are the tall derivative, and releases
4.0 and 4.1 are the register-file derivative, whose banks are each built
from two 64-word macros. Releases 1.5, 2.1, 3.2 and 4.1 are the layouts
of 1.4, 2.0, 3.1 and 4.0 without change, signed off with a phase
tolerance of 20 ps between the two clock pins.

The repository holds the frozen design of release 1.0 and, under
``eco/``, the changes of releases 1.1 to 1.4. Release 1.1 adds an
ID register and spare cells by an engineering change on the routed 1.0
database. Release 1.2 adds a STATUS register and revision 1.2 by a change
of metal alone on the spare cells of 1.1. Release 1.3 recovers power and
area on the routed 1.2 database by removing hold cells by cause and by
threshold voltage moves, with the function unchanged. Release 1.4 adds
edge straps to M8 and M9 of the routed 1.3 database, so that a bump pad
overhanging an edge of the die feeds its rail. Release 2.0 is the
1.2 RTL laid out anew at 833.3 ps from synthesis on, in the outline, pins
and bank placement of 1.2 (``grade/1200``). Release 3.0 is the 1.2 RTL at
888.9 ps laid out anew in a tall outline of 1:1.6 with its own floorplan,
pins, feed points, spare centres and tree (``tall/``). Release 3.1 is 3.0
laid out again from its netlist in its outline and pins, with the bank
tiers lowered and a grid whose drop meets the limit at every placement of
the bump array (``tall_3_1/``). Release 4.0 is the
1.2 RTL with the bank wrapper of ``rf64/`` at 888.9 ps, laid out anew in
a core of 153.792 x 96.12 um with twenty macros and its own floorplan,
pins, grid, feed points, spare centres and tree. ``make signoff`` builds
and signs off all thirteen, side by side.

2 Releases
==========

Each release is named by commit. The design commit holds the sources,
constraints, flow, changes and sign-off configurations of the release run,
and the record commit adds the run's records and documents only. Each
release run is a ``make signoff`` on a clean clone placed beside the
working copy, followed by ``signoff run CONFIG --release`` on each
configuration.

From release 1.2 on, one checkout builds every release. Release 1.0 is
built from the frozen sources, 1.1 and 1.2 from their patches under
``eco/`` on copies of them, and 1.3 and 1.4 by their stages alone, each
on the database of the release before it. Releases 2.0 and 3.0 are built from
the 1.2 copy by layouts of their own (``grade/1200``, ``tall/``), and 4.0
from a copy of it with its own bank (``rf64/``).

The releases are listed below.

.. table::

   =======  =============  =============  ==========================  ===============================================
   Version  Design commit  Record commit  Run record                  What changed
   =======  =============  =============  ==========================  ===============================================
   1.0      ef225e4        3b645e2        ``runs/release_1_0.rst``    first release
   1.1      dfdad89        a221199        ``runs/release_1_1.rst``    ID register at 0x0C and 297 spare cells, made
                                                                      as an engineering change on the 1.0 database
   1.2      782915c        002621e        ``runs/release_1_2.rst``    STATUS register at 0x10 and ID 0x59530102,
                                                                      made by metal alone on 21 spare cells of 1.1.
                                                                      The repository was restructured with the
                                                                      changes under ``eco/``, and sign-off compares
                                                                      with the change's functional netlist
                                                                      (Section 3.1). The first run, from f07cff1
                                                                      (record 71d020a), left ``equiv`` open.
   1.3      c900320        f26126f        ``runs/release_1_3.rst``    power and area recovery on the 1.2 database
                                                                      with 1,541 hold cells (2,800 before), RVT
                                                                      registers and gates, 68.29 mW and 3,660.9 um2.
                                                                      Not signed off, since the power and cell area
                                                                      goals are missed.
   1.4      e014f01        a6eac9f        ``runs/release_1_4.rst``    edge straps of M8 and M9 on the 1.3 database,
                                                                      0.5 um inside each die edge, so that a pad
                                                                      overhanging an edge feeds its rail; 2 % met at
                                                                      the 32 lattice shifts of the bump array, missed
                                                                      at three shifts between them (2.08 % at worst,
                                                                      pending). Views shared with 1.5 but for the
                                                                      constraints, under ``views/1_4``
   2.0      7c81aa8        c68fcce        ``runs/release_2_0.rst``    the 1.2 GHz grade, the 1.2 RTL laid out anew
                                                                      at 833.3 ps in the 1.2 slot, with 71.56 mW,
                                                                      3,702.7 um2, 1,586 hold cells and 5.7 % SLVT
   3.0      289d717        a99962a        ``runs/release_3_0.rst``    the tall derivative, the 1.2 RTL at 888.9 ps
                                                                      laid out anew in a core of 82.944 x 132.84 um,
                                                                      with 67.95 mW, 3,673.9 um2, 1,582 hold cells
                                                                      and 4.4 % SLVT
   3.1      5806ddb        78f7505        ``runs/release_3_1.rst``    3.0 laid out again in its outline and pins
                                                                      with the bank tiers 16.2 um lower, M6 and M7
                                                                      straps of a fifth a rail and narrow edge
                                                                      straps, meeting the drop limit at all 32
                                                                      placements of the bump array (1.26 %), with
                                                                      67.75 mW, 3,645.7 um2, 1,148 hold cells and
                                                                      4.2 % SLVT
   4.0      1b9eeaf        d1612f8        ``runs/release_4_0.rst``    the register-file derivative, the 1.2 RTL
                                                                      with each bank of two 64-word macros, laid
                                                                      out anew at 888.9 ps in a core of 153.792 x
                                                                      96.12 um, with 75.13 mW, 3,808.9 um2, 1,416
                                                                      hold cells and 5.7 % SLVT
   1.5      a3d7f24        5e75a57        ``runs/release_1_5.rst``    the 1.4 database timed with a phase tolerance
                                                                      of 20 ps between the clock pins; views at the
                                                                      root of ``views/``, those of 1.4's constraints
                                                                      under ``views/1_4``. The record commit also
                                                                      changes the layout deck windows script
   2.1      a3d7f24        5e75a57        ``runs/release_1_5.rst``    the 2.0 database with the same tolerance
   3.2      a3d7f24        5e75a57        ``runs/release_1_5.rst``    the 3.1 database with the same tolerance, whose
                                                                      worst hold at FF (6.5 ps) now lies between the
                                                                      clocks
   4.1      a3d7f24        5e75a57        ``runs/release_1_5.rst``    the 4.0 database with the same tolerance
   =======  =============  =============  ==========================  ===============================================

3 Build
=======

3.1 Sources and changes
-----------------------

The frozen sources (``rtl/``, ``tb/``, ``model/``, ``tests/``,
``constraints/``, the layout stages in ``flow/`` and ``tools/``) are those
of release 1.0, and ``make layout-final`` builds the 1.0 database from
them. Each later release is a folder under ``eco/`` with the patch of its
RTL, model and testbench, its stage scripts and its sign-off design file.

``make eco-final`` applies the 1.1 patch to a copy of the sources under
``build/eco_1_1/src`` and synthesizes it, and runs the 1.1 stages on the
1.0 database. It then applies the 1.2 patch to a copy of that copy and
runs the 1.2 metal change on the 1.1 database, each to GDS (YUV Sampler
Floorplan, Sections 13 and 14). It also writes the functional netlist of
1.2 with ``flow/eco_netlist.py``. That netlist is the 1.0 synthesis, in
whose form the layout still is, with the cones of the 25 endpoints whose
function changed since 1.0 taken from the 1.2 synthesis. The 1.2 sign-off
compares the final netlist with it, and its RTL check compares it with
the 1.2 RTL, which is a proof but for the points that Section 6.3 names.

Release 1.3 then runs its three stages on the 1.2 database (``eco/1.3``,
YUV Sampler Floorplan, Section 15). Hold chains are removed where their
ends hold by 6 ps at FF without them, the rest are padded again with RVT
delay cells, and cells are moved to a higher threshold voltage where
setup keeps 15 ps at SS. The change alters no source, so its
configuration signs off against the 1.2 functional netlist.

``make grade-2.0`` builds the 1.2 GHz grade under ``build/grade_2_0``. The
1.2 copy is synthesized with the grade's constraints, the 1.0 layout
stages run on that netlist with the grade's spare stage before the tree,
and the 1.3 stages run on its routed database (YUV Sampler Floorplan,
Section 16). No history is needed.

``make tall-3.0`` builds the tall derivative under ``build/tall_3_0``. The
1.2 copy's own synthesis at 888.9 ps is laid out by the stages of 1.0,
with the floorplan, pins and spare stages of ``tall/`` in their place, and
the 1.3 stages with the grade's recovery stage run on its routed database
(YUV Sampler Floorplan, Section 17).

``make tall-3.1`` builds release 3.1 under ``build/tall_3_1`` from the
same netlist with the floorplan, pins and power grid of ``tall_3_1/`` and
the other stages of 3.0 (YUV Sampler Floorplan, Section 19).

Releases 1.5, 2.1, 3.2 and 4.1 build nothing of their own. Their
configurations name the final DEF and GDS of 1.4, 2.0, 3.1 and 4.0 and
read ``constraints/clock_phase.sdc`` after each mode's constraints, and
``make views`` and the views targets of each line write their
constraint views with it and those of the release before without it.
``constraints/func.sdc`` and ``constraints/shift.sdc`` stay as they were,
since every earlier release is built from them.

``make rf64-4.0`` builds the register-file derivative under
``build/rf64_4_0``. A copy of the 1.2 sources with the bank wrapper of
``rf64/`` is synthesized with the 64-word macro, the stages of 1.0 lay it
out with the floorplan, pins, power grid and spare stages of ``rf64/`` in
their place, and the 1.3 stages with the grade's recovery stage run on its
routed database (YUV Sampler Floorplan, Section 18). ``make
rf64-sources-check`` holds every other source file to that of 1.2, byte
for byte.

3.2 Test command
----------------

The test command ``make ci`` makes the patched copies of the sources of
1.1 and 1.2 and runs the following steps:

- the reference model's self-check on the frozen sources and on each copy
- the testbench on each of the seven configurations (sign-off ``lock``,
  ``design`` and ``bench``)
- mutants and coverage on 1.3, whose RTL is that of 1.2, which 2.0 also
  takes unchanged
- synthesis, and the layout of the frozen design through detailed
  placement
- the equivalence proof of the placed netlist against the RTL
- the early sign-off run on the placed DEF
- the own checks of the floorplan, the scan chains, the slice placement,
  the SLVT share and the four-state reset behaviour of each release's RTL,
  and a scan shift simulation of the placed netlist
- synthesis of the 1.2 GHz grade, its placement and spare stage, the early
  sign-off run and the same own checks on its placed DEF (``make
  grade-early``)
- the placement of the tall derivative, its early sign-off run and the
  same own checks, the floorplan check with the derivative's settings
  (``make tall-early``)
- the check of the register-file derivative's sources against those of
  1.2 (``make rf64-sources-check``), its bank testbench (``make
  bank-bench``), and its synthesis, placement, early sign-off run and own
  checks (``make rf64-early``)

CI calls it from ``.ci/run``, which installs what it uses.

3.3 Make targets
----------------

The make targets are listed below. Build results go to ``build/``.

.. table::

   ==============================  ==================================================================
   Target                          Result
   ==============================  ==================================================================
   ``make synth``                  synthesis of the frozen sources
   ``make layout``                 the layout of the frozen design through detailed placement
   ``make layout-final``           a fresh layout to GDS
   ``make eco-final``              releases 1.1 to 1.4 on copies of the sources (Section 3.1)
   ``make eco-1.4``                release 1.4 under ``build/eco_1_4``
   ``make views-1.3``              the views of 1.3 under ``build/eco_1_3/views``
   ``make views-1.3-check``        their read-back
   ``make supply14-candidate``     one set of edge straps on a copy of the 1.3 database
                                   (``SUPPLY_EDGES``), with the own drop estimate at 128 shifts
   ``make bank14-candidate``       straps on M6 and M7 over the upper banks on a copy of the 1.4
                                   supply stage, with the estimate and, with ``BANK_REROUTE=1``,
                                   every signal routed anew
   ``make grade-2.0``              the 1.2 GHz grade under ``build/grade_2_0``
   ``make views``                  the hand-off views of the final database
   ``make views-check``            the read-back of those views
   ``make grade-views``            the hand-off views of the 1.2 GHz grade
   ``make grade-views-check``      their read-back
   ``make clock-report``           skew and insertion delay
   ``make hold-report``            hold cells by class
   ``make port-report``            port slack
   ``make corner-compare``         the flow's slack against the sign-off parasitics, with ``SPEF_DIR``
   ``make crossing-report``        the slack between ``clk`` and ``aclk`` in each direction, at SS
                                   and FF in both modes, with the phase tolerance and ``SPEF_DIR``
   ``make bench``                  the testbench
   ``make mutants``                the mutant runs
   ``make early``                  the early sign-off run on the placed DEF
   ``make release-defs``           the final DEFs of every release against the digests of their
                                   release runs
   ``make drc-windows``            which layout deck windows of the 1.2 sign-off held the cells of
                                   the change
   ``make cones-1.2``              every cone of the 1.2 final netlist but the three patched ones
                                   equal in form to that of 1.1
   ``make drc-windows-1.3``        the same as ``drc-windows`` for the cells that 1.3 changed, which
                                   lie over the whole die
   ``make drc-windows-1.4``        the parts of the 1.4 supply change, the difference of the 1.3
                                   and 1.4 GDS on M7 to M9, that the windows of the 1.5 sign-off
                                   held
   ``make equivalence-1.2``        the 1.2 final netlist against the 1.2 RTL with the equivalence
                                   tool, inconclusive in the first 1.2 release run
   ``make frozen-exceptions-1.1``  the frozen section of the 1.1 configuration, from the change's
                                   reports
   ``make frozen-exceptions-1.3``  the same for 1.3
   ``make power-breakdown``        power by group and cells by flavor and drive from a release's
                                   sign-off run, with ``FINAL_DIR`` and ``POWER_RUN``
   ``make grade-measure``          the 1.2 database timed at the grade's constraints, with its
                                   endpoints by class
   ``make grade-classes``          the same classes on the grade
   ``make tall-3.0``               the tall derivative under ``build/tall_3_0``
   ``make tall-views``             the hand-off views of the tall derivative
   ``make tall-views-check``       their read-back
   ``make tall-compare``           the three bank arrangements of the derivative through the tree,
                                   with their table
   ``make tall-ir``                the project's own drop analysis of the derivative's placement
   ``make tall-classes``           the derivative's endpoints by class
   ``make tall-3.1``               release 3.1 under ``build/tall_3_1``
   ``make tall31-views``           its hand-off views
   ``make tall31-views-check``     their read-back
   ``make tall31-candidate``       one candidate of its tier and grid comparison through the tree,
                                   with the own drop estimate at the 32 placements
   ``make ir-lattice``             the own drop estimate of a database at the 32 placements, or on
                                   another lattice (``LATTICE_STEP``) or at listed shifts
                                   (``LATTICE_SHIFTS``)
   ``make rf64-4.0``               the register-file derivative under ``build/rf64_4_0``
   ``make rf64-views``             its hand-off views
   ``make rf64-views-check``       their read-back
   ``make rf64-compare``           its two macro arrangements through the tree, with read paths,
                                   drop estimates and their table
   ``make rf64-sources-check``     its sources against those of 1.2
   ``make bank-bench``             the 4.0 bank against the 1.2 bank on every cycle
   ``make bump-placements``        the sign-off drop at four placements of the bump array, with
                                   ``BUMP_CONFIG`` and ``BUMP_DEF``, or on a lattice
                                   (``BUMP_LATTICE``) or at listed shifts (``BUMP_SHIFTS``)
   ``make hold-trace``             the bank input hold of a stage database
   ``make signoff``                every result rebuilt from the committed files, the sign-off
                                   command run on each release's configuration, side by side
                                   (``SIGNOFF_SIDE``, ``SIGNOFF_JOBS``), and the own checks
   ==============================  ==================================================================

4 Sign-off
==========

The sign-off is the machine's ``signoff`` command. Only a SIGNOFF PASS
verdict counts as signed off. An item that stands in ``signoff/pending``
gives SIGNOFF OPEN, and the ``--release`` run fails on it, because the
release bars allow no open item.

The configuration of each release is listed below. Every configuration
shares ``signoff/yuv_sampler.common.toml``, takes the modes and budgets of
its grade from the grade file, and includes the locked limits of its
grade unchanged, 4.0 those of the 64-word derivative
(``signoff/yuv_sampler_rf64.limits.toml``). The outline goals of the
1.6:1 slot stand in ``signoff/yuv_sampler.outline_wide.toml`` for 1.0 to
2.1, and 3.0 to 4.1 hold their own. The grade files of 1.5, 2.1, 3.2 and
4.1 read ``constraints/clock_phase.sdc`` after each mode's constraints.
Their configurations have no frozen section, since each names the very
files of the release before, which the command refuses as a start of
itself.

.. table::

   =======  ==================================  ==============================================
   Release  Configuration                       Grade file
   =======  ==================================  ==============================================
   1.0      ``signoff/yuv_sampler.toml``        ``signoff/yuv_sampler.grade_1125.toml``
   1.1      ``signoff/yuv_sampler_1_1.toml``    ``signoff/yuv_sampler.grade_1125.toml``
   1.2      ``signoff/yuv_sampler_1_2.toml``    ``signoff/yuv_sampler.grade_1125.toml``
   1.3      ``signoff/yuv_sampler_1_3.toml``    ``signoff/yuv_sampler.grade_1125.toml``
   2.0      ``signoff/yuv_sampler_2_0.toml``    ``signoff/yuv_sampler.grade_1200.toml``
   3.0      ``signoff/yuv_sampler_3_0.toml``    ``signoff/yuv_sampler.grade_1125.toml``
   3.1      ``signoff/yuv_sampler_3_1.toml``    ``signoff/yuv_sampler.grade_1125.toml``
   4.0      ``signoff/yuv_sampler_4_0.toml``    ``signoff/yuv_sampler.grade_1125.toml``
   1.5      ``signoff/yuv_sampler_1_5.toml``    ``signoff/yuv_sampler.grade_1125_phase.toml``
   2.1      ``signoff/yuv_sampler_2_1.toml``    ``signoff/yuv_sampler.grade_1200_phase.toml``
   3.2      ``signoff/yuv_sampler_3_2.toml``    ``signoff/yuv_sampler.grade_1125_phase.toml``
   4.1      ``signoff/yuv_sampler_4_1.toml``    ``signoff/yuv_sampler.grade_1125_phase.toml``
   =======  ==================================  ==============================================

5 Targets
=========

5.1 The 1.125 GHz line
----------------------

The table below gives each target of the requirements against the figure
measured on the final database of the 1.4 release run (clean clone of
main, design commit e014f01, ``runs/release_1_4.rst``). Release 1.4 has
the cells, wires and timing of 1.3, whose release run gave the same
figures but for the drop. Release 1.5 is that database, and the release
run of 1.5 (design commit a3d7f24, ``runs/release_1_5.rst``) gave the
same figures with the phase tolerance between the clocks.

.. table::

   ===============================  ==================  ======================  ==================================
   Target                           Requirement         Measured                Source
   ===============================  ==================  ======================  ==================================
   Clock                            1.125 GHz at SS     +15.9 ps setup (SS),    sign-off ``slack``, both modes,
                                                        +10.2 ps hold (FF)      SS, TT and FF
   Probe interval                   6 cycles            6.0                     bench ``test=workload``
   Probe accepted to sample valid   23 cycles at most   19                      bench ``test=latency``
   Sequencer next state             one cycle           one cycle               RTL, timed in sign-off ``slack``
   Core skew                        80 ps at most       30.3 ps (SS),           ``make clock-report``
                                                        19.5 ps (FF)
   Core insertion delay             350 ps at most      238.0 ps (SS),          ``make clock-report``, from the
                                                        160.0 ps (FF)           corner pin
   SLVT share                       28 % at most        4.8 % of cells          ``checks/vt_share.py``
   Starting utilization             52 %                52.5 %                  ``checks/floorplan_check.py``
   Aspect                           1.6:1               1.600                   ``checks/floorplan_check.py``
   Die area (locked goal)           11,000 to 12,650    12,018 um2              sign-off ``goals``
                                    um2
   Layers                           M1-M7 signal,       M2-M7 signal and        sign-off ``routing``, floorplan
                                    M8-M9 power         clock, M8-M9 mesh       check
   Static IR drop                   2 % per rail        1.47 % (estimate),      sign-off ``ir`` at 68.3 mW
                                                        1.82 % at 32 shifts,    (workload, TT); bump-lattice-1.4
                                                        2.08 % between them     and bump-band-1.4 (missed)
   Slice placement                  95 % within 2 um    100 % (320 of 320)      ``checks/slice_placement.py`` on
                                                                                the final DEF
   Scan                             16 balanced chains  16 of 270 or 271 flops  ``make scan-shift``, every chain
                                                                                shifted without a mismatch
   Reset                            no unknown control  none unknown            ``make xprop``
                                    output after reset
   ===============================  ==================  ======================  ==================================

The goals of release 1.3 are listed below against release 1.2, from the
same run.

.. table::

   ==========================  ==========  ==============  ==========  ===========================
   Figure                      1.2         Target          1.3         Source
   ==========================  ==========  ==============  ==========  ===========================
   Power (TT, workload)        68.83 mW    68.0 mW         68.29 mW    sign-off ``goals``, missed
   Cell area                   3,738.6     3,660 um2       3,660.9     sign-off ``goals``, missed
   Hold cells                  2,800       1,600           1,541       ``make hold-report``
   Setup slack (SS)            +39.9 ps    15 ps           +15.9 ps    sign-off ``goals``
   Hold slack (FF)             +7.9 ps     6 ps            +10.2 ps    sign-off ``goals``
   Cells moved                 0           0               0           sign-off ``frozen``
   SLVT share                  9.48 %      no higher       4.80 %      ``checks/vt_share.py``
   Spare cells unused          276         276             276         ``checks/spare_report.py``
   ==========================  ==========  ==============  ==========  ===========================

In the same run the block holds 23,653 placed cells (1,541 of them hold
cells and 297 spare cells, 21 of which release 1.2 wired in) and ten banks
in a die of 137.376 x 87.480 um.

The goals of release 1.4 are listed below against release 1.3.

.. table::

   ==========================  ==========  ==============  ==========  ===========================
   Figure                      1.3         Target          1.4         Source
   ==========================  ==========  ==============  ==========  ===========================
   Drop at 32 lattice shifts   2.14 %      2 %             1.82 %      bump-lattice-1.3 and 1.4
   Drop between them           not run     2 %             2.08 %      bump-band-1.4, missed
   Setup slack (SS)            +15.9 ps    13 ps           +15.9 ps    sign-off ``goals``
   Hold slack (FF)             +10.2 ps    6 ps            +10.2 ps    sign-off ``goals``
   Power (TT, workload)        68.29 mW    68.5 mW         68.29 mW    sign-off ``goals``
   Cells changed               n/a         0               0           sign-off ``frozen``
   M8 and M9 supply pins       45          n/a             47          views check
   ==========================  ==========  ==============  ==========  ===========================

5.2 The 1.2 GHz grade
---------------------

The targets of the 1.2 GHz grade are listed below, from the final
database of the 2.0 release run (clean clone of commit 7c81aa8,
``runs/release_2_0.rst``).

.. table::

   ===============================  ==================  ======================  ==================================
   Figure                           Target              2.0                     Source
   ===============================  ==================  ======================  ==================================
   Setup slack, SS, both modes      0 or more at 833.3  +13.3 ps                sign-off ``slack``
                                    and 1666.6 ps
   Hold slack, FF                   6 ps at least       +7.0 ps                 sign-off goal ``hold_slack_ns``
   Core skew, insertion delay       80 ps, 350 ps at    31.3 ps, 253.1 ps (SS)  ``make clock-report``
                                    most
   SLVT share                       28 % at most        5.7 % of cells          ``checks/vt_share.py``
   Static IR drop                   2 % per rail        1.56 % (estimate)       sign-off ``ir``
   Slice placement                  95 % within 2 um    100 % (320 of 320)      ``checks/slice_placement.py``
   Power (TT, workload, 833.3 ps)   72.0 mW at most     71.56 mW (estimate)     sign-off goal ``power_mw``
   Cell area                        3,925 um2 at most   3,702.7 um2             sign-off goal ``cell_area_um2``
   Hold cells                       1,600 at most       1,586                   ``make hold-report``
   Bench                            interval 6,         6, 19, 258              sign-off ``bench`` and goals
                                    latency 19, ID
                                    revision 258
   Outline, pins, pin order         those of 1.2        equal                   sign-off ``frozen``
   Scan shift, four-state reset     pass                pass                    ``make scan-shift``, ``make xprop``
   ===============================  ==================  ======================  ==================================

The power goal is 72.0 mW, the figure of equal energy a cycle with 1.2.
It lies under the 73.4 mW that scaling all of 1.2's power would give,
because the banks' allowance and the leakage do not scale with the clock
(``doc/design_review.rst``, R43).

5.3 The tall derivative
-----------------------

The targets of the tall derivative are listed below, from the final
databases of the 3.0 release run (clean clone of commit 289d717,
``runs/release_3_0.rst``) and the 3.1 release run (clean clone of main,
design commit 5806ddb, ``runs/release_3_1.rst``), with the drop of 3.1 at
the 32 placements of the bump array (bump-lattice-3.1,
``runs/tall_supply.rst``). Release 3.1 has the targets of 3.0 and its
outline and pins.

.. table::

   ===============================  ==================  ==================  ======================  ==================================
   Figure                           Target              3.0                 3.1                     Source
   ===============================  ==================  ==================  ======================  ==================================
   Setup slack, SS, both modes      0 or more at 888.9  +19.6 ps            +21.6 ps                sign-off ``slack``
                                    and 1777.8 ps
   Hold slack, FF                   6 ps at least       +11.7 ps            +12.9 ps                sign-off goal ``hold_slack_ns``
   Core skew, insertion delay       80 ps, 350 ps at    26.2 ps, 257.5 ps   19.0 ps, 238.9 ps       ``make clock-report``
   (SS)                             most
   SLVT share                       28 % at most        4.4 % of cells      4.2 % of cells          ``checks/vt_share.py``
   Static IR drop (estimate)        2 % per rail, for   1.69 % as           0.90 % as configured,   sign-off ``ir``, ``make
                                    3.1 at all 32       configured, 3.54 %  1.26 % at worst of 32   bump-placements``
                                    placements          at worst of 32
   Slice placement                  95 % within 2 um    100 % (320 of 320)  100 % (320 of 320)      ``checks/slice_placement.py``
   Outline                          1:1.6 within 1 %,   1:1.6016, 52.6 %,   that of 3.0             floorplan check with the
                                    52 % within one     11,969 um2                                  derivative's settings, sign-off
                                    point, 11,000 to                                                goals and ``frozen``
                                    12,650 um2
   Pins                             the sides of the    every pin on its    those of 3.0            floorplan check, sign-off
                                    specification's     edge                                        ``frozen`` (3.1)
                                    Section 12.3
   Interface                        ports of 1.2        equal               equal                   sign-off ``frozen``
   Power (TT, workload, 888.9 ps)   69.5 mW at most     67.95 mW            67.75 mW (estimate)     sign-off goal ``power_mw``
                                                        (estimate)
   Cell area                        3,850 um2 at most   3,673.9 um2         3,645.7 um2             sign-off goal ``cell_area_um2``
   Hold cells                       1,600 at most       1,582               1,148                   ``make hold-report``
   Pins over 30 um                  each explained      47, unchecked in    55, each explained      ``checks/port_distances.py``
                                                        3.0
   Bench                            interval 6,         6, 19, 258          6, 19, 258              sign-off ``bench`` and goals
                                    latency 19, ID
                                    revision 258
   Scan shift, four-state reset     pass                pass                pass                    ``make scan-shift``, ``make xprop``
   ===============================  ==================  ==================  ======================  ==================================

5.4 The register-file derivative
--------------------------------

The targets of the register-file derivative are listed below, from the
final database of the 4.0 release run (clean clone of main, design
commit 1b9eeaf, ``runs/release_4_0.rst``) and the drop runs at the shifted bump
placements (bump-placements-4.0).

.. table::

   ===============================  ==================  ======================  ==================================
   Figure                           Target              4.0                     Source
   ===============================  ==================  ======================  ==================================
   Setup slack, SS, both modes      0 or more at 888.9  +14.8 ps                sign-off ``slack``
                                    and 1777.8 ps
   Hold slack, FF                   6 ps at least       +9.7 ps                 sign-off goal ``hold_slack_ns``
   Core skew, insertion delay       80 ps, 350 ps at    25.2 ps, 259.1 ps (SS)  ``make clock-report``
                                    most
   SLVT share                       28 % at most        5.7 % of cells          ``checks/vt_share.py``
   Static IR drop                   2 % per rail, also  1.32 % as configured,   sign-off ``ir``, ``make
                                    with the bumps      1.49 % at worst         bump-placements``
                                    shifted by 20 um
   Slice placement                  95 % within 2 um    100 % (320 of 320)      ``checks/slice_placement.py``
   Outline                          1.6:1 within 1 %,   1.600, 52.2 %,          floorplan check with the
                                    52 % within one     15,881 um2              derivative's settings, sign-off
                                    point, 15,000 to                            goals
                                    16,900 um2
   Pins, interface                  sides as 1.2,       every pin on its edge,  floorplan check, sign-off
                                    ports of 1.2        ports equal             ``frozen``
   Power (TT, workload, 888.9 ps)   77.0 mW at most     75.13 mW (estimate)     sign-off goal ``power_mw``
   Cell area                        3,950 um2 at most   3,808.9 um2             sign-off goal ``cell_area_um2``
   Hold cells                       2,000 at most       1,416                   ``make hold-report``
   Bench                            interval 6,         6, 19, 258              sign-off ``bench`` and goals
                                    latency 19, ID
                                    revision 258
   Scan shift, four-state reset     pass                pass                    ``make scan-shift``, ``make xprop``
   ===============================  ==================  ======================  ==================================

In every line the drop and the power rest on the memories' typical-only
views and on the allowances of the limits (2.0 mW for each 128-word bank,
1.2 mW for each 64-word macro), so they are estimates.

5.5 Releases 1.5, 2.1, 3.2 and 4.1
----------------------------------

The figures of releases 1.5, 2.1, 3.2 and 4.1 are listed below, from
their release run, each against the release whose database it is and
with the goals of that release. The paths between the clocks carry the
tolerance of 20 ps.

.. table::

   ===================================  ===========  ===========  ===========  ===========
   Figure                               1.5          2.1          3.2          4.1
   ===================================  ===========  ===========  ===========  ===========
   Setup slack, SS                      +15.9 ps     +13.3 ps     +21.6 ps     +14.8 ps
   Hold slack, FF                       +10.2 ps     +7.0 ps      +6.5 ps      +9.6 ps
   Hold of the release before, FF       +10.2 ps     +7.0 ps      +12.9 ps     +9.7 ps
   Between the clocks, setup SS         +87.8 ps     +23.1 ps     +99.3 ps     +55.5 ps
   Between the clocks, hold FF          +11.0 ps     +8.2 ps      +6.6 ps      +9.6 ps
   Power, TT, workload (estimate)       68.29 mW     71.56 mW     67.75 mW     75.13 mW
   Sign-off, ``--release``              PASS, PASS   PASS, PASS   PASS, PASS   PASS, PASS
   ===================================  ===========  ===========  ===========  ===========

6 Status
========

6.1 Signed off
--------------

The specification, the reference model and the RTL at 32 lanes (frozen
with the RTL of commit 8154577) are closed. So are the testbench with its
mutant and coverage bars, the constraints, the floorplan at the 52 %
outline, the hold repair by cause, the layout to GDS, the hand-off views
and their read-back, releases 1.0 to 1.2, 1.4 and 1.5, releases 2.0 and
2.1, releases 3.0 to 3.2, and releases 4.0 and 4.1.

In the release run of 1.5, 2.1, 3.2 and 4.1 (clean clone of main, design
commit a3d7f24, ``runs/release_1_5.rst``) the thirteen configurations
gave SIGNOFF PASS but 1.3 (OPEN on its goals), and ``--release`` passed
on 1.5, 2.1, 3.2 and 4.1, with ``faults``, ``goals`` and ``record``
passing and ``rebuilt`` on every line's views. The nine final DEFs equal
those of their release runs byte for byte (``make release-defs``), and
every own check passed, the report of the paths between the clocks
included.

In the 4.0 release run (clean clone of main, design commit 1b9eeaf,
``runs/release_4_0.rst``) the configurations of 1.0, 1.1, 1.2, 2.0, 3.0
and 4.0 gave SIGNOFF PASS and ``--release`` PASS, with ``lock``,
``frozen``, ``faults``, ``goals`` and ``record`` passing, and ``rebuilt``
on 2.0, 3.0 and 4.0. The final DEFs of 1.0 to 1.3, 2.0 and 3.0 equal those
of their release runs byte for byte (``make release-defs``), the 4.0 DEF
equals that of the working run, and every own check of the seven releases
passed.

In the 3.0 release run (clean clone of commit 289d717) the configurations
of 1.0, 1.1, 1.2, 2.0 and 3.0 gave SIGNOFF PASS and ``--release`` PASS,
with ``lock``, ``frozen``, ``faults``, ``goals`` and ``record`` passing,
and ``rebuilt`` on 2.0 and 3.0. The final DEFs of 1.0 to 1.3 and 2.0
equal those of their release runs byte for byte (``make release-defs``),
and every own check of the six releases passed. The 2.0 release run
(clean clone of commit 7c81aa8) had given the same verdicts on 1.0 to
2.0.

6.2 Not signed off
------------------

Release 1.3 is not signed off. Its sign-off passes every check but
``goals``, which misses two figures, and both stand in
``signoff/pending``, so its verdict is SIGNOFF OPEN and ``--release``
fails. Power is 68.29 mW against 68.0 mW, because the banks (55.9 mW) and
the clock network (2.9 mW) lie outside a change of this kind, and the size
changes that would have taken more out of the logic did not route. Cell
area is 3,660.9 um2 against 3,660 um2, for the same reason.

Its other targets are met, with 1,541 hold cells, +15.9 ps setup at SS,
+10.2 ps hold at FF, no cell moved, 4.8 % SLVT and 276 spare cells unused
(1.3 release run, clean clone of commit c900320, ``runs/release_1_3.rst``,
Section 5). The 2.0 release run gave the same 1.3 figures, from a final
DEF equal to that of the 1.3 release run.

Release 3.0, the tall derivative, is signed off in its release run (clean
clone of commit 289d717, ``runs/release_3_0.rst``). Release 4.0, the
register-file derivative, is signed off in its release run, which gave
the same 1.3 figures.

6.3 Not proved
--------------

In the 4.0 release run, as in the 3.0 and 2.0 release runs, the sign-off
``rtl`` check of 1.0 to 1.3 rests 486 or 487 of its 14,567 compare points
(the normalizer's partial quotients) on 20,000 random cycles, not on a
proof. That of 2.0 rests 357 points (the normalizer's products), that of
3.0 rests 199 points (the row filter's ``last_even_q``) and that of 4.0
rests 485 of its 16,037 points (the normalizer's partial quotients) in
the same way. The equivalence tool, tried
on the 1.2 final netlist against the 1.2 RTL, ended inconclusive after its
hour and is listed as a miss.

7 Known limits
==============

Known weaknesses are listed in ``doc/design_review.rst`` and in the run
records. The figures of the 1.2 GHz grade below are from the 2.0 release
run.

- The grade holds 7.0 ps of hold at FF, so only 1 to 3 ps remain once flat
  timing at the top reads 4 to 6 ps worse.
- Its 1,586 hold cells lie 14 under their limit, and 75.9 % of the
  sequencer's registers lie within 15 um of a spare cluster, against 75 %.
- Its clock insertion is 7 to 22 ps later than that of 1.3 at the timing
  views, so a top that changes grade must move its spine advance
  (``doc/integration.rst``, Section 14.2).
- Its port registers keep as little as 4.7 ps at the AXI4-Lite outputs in
  the layout session (+40.4 ps at sign-off).

The limits of release 1.3 are listed below, from the 1.3 release run, but
for the spare cover, which is from the spare report of 1.2
(``runs/spare_report_1_2.txt``).

- The hold slack of 10.2 ps at FF leaves 4.2 to 6.2 ps once flat timing at
  the top reads 4 to 6 ps worse, but the setup slack at SS is now 15.9 ps.
- The port registers keep as little as 15.7 ps inside the block.
- The fill inputs take 1.9 delay cells an end.
- The fill writer's registers in the bank channels are the least covered
  by spare cells (59.3 % within 15 um), and the register block cluster has
  no NAND2 or NOR2 left after 1.2.
- The sign-off layout deck checks 36 of the die's 126 windows a draw, and
  the 1.3 change touches cells in every window.
- The banks' timing and power rest on a typical-only view.

The limits of release 3.0 are listed below, from the 3.0 release run.

- The static drop on VDD is 1.69 %, so 0.31 % of the chip's 2 % is left
  for the package, the bumps and the chip grid, less than 2.0's 0.44 %.
  The feed points assume a VDD bump centred on the die's lower-left
  corner. With a VSS bump there the drop is 1.53 % and 1.63 %, but with
  the array shifted by (20, 20) um it is 2.92 % on VDD and 2.39 % on VSS,
  so the chip must keep a bump centred on the derivative's lower-left
  corner (integration notes, Section 15.4).
- Its 1,582 hold cells lie 18 under their limit.
- 14 of the 48 cells on the sample port nets stand more than 30 um from
  their pins (the farthest 82.9 um), although the datapath bands leave
  free rows beside the pins (``runs/tall_floorplan.rst``, Section 3).
- The sequencer's worst setup path is captured 33.7 ps before its launch,
  through two clock gates whose branches differ, and keeps +20.4 ps.
- The project's own drop analysis gives each bank 2 mW only, so it missed
  the corner bank that sign-off found at 2.21 % in the first layout
  (``runs/tall_floorplan.rst``, Section 4).

The limits of releases 1.5, 2.1, 3.2 and 4.1 are listed below, from
their release run.

- The chip's spine must hold ``aclk`` within 20 ps of ``clk`` at the pins
  at SS and at FF, and only the chip's own timing can check it, since the
  timing views hold no check between the clock pins. With the advances
  equal to the means at a corner, 7.8 ps or more of it is left for the
  spine.
- In 3.2 the worst hold at FF, 6.5 ps, lies between the clocks, so 0.5
  to 2.5 ps remain once flat timing at the top reads 4 to 6 ps worse.
- TT is not timed, and the tolerance there rests on SS and FF.
- Every limit of 1.4, 2.0, 3.1 and 4.0 holds for the release on its
  database, the drop misses over the bump array included.

8 Hand-off views
================

Release 1.5 hands off the views that ``make views`` builds in
``build/views`` from its final database, that of 1.4. These are the GDS
with empty bank cells, the LEF abstract, the Liberty views at SS, TT and
FF, the netlist with and without supplies, the SPEF of each corner, the
constraints of both modes, and the slice placement script with its slot
table. The abstract, the Liberty views, the constraints and the slice
placement files are also committed under ``views/``. The views hold RVT
cells, so the top reads the RVT Liberty and layouts of the kit as well.

Release 2.1 hands off the views that ``make grade-views`` builds in
``build/grade_2_0/views``, of the same kinds as those of 1.5, and commits
the ones that the top reads under ``views/1200`` (integration notes,
Section 14). Release 3.2 hands off those of ``make tall31-views`` under
``views/tall_3_1`` and release 4.1 those of ``make rf64-views`` under
``views/rf64`` (integration notes, Sections 15 and 17). The constraint
views of these four releases carry the phase tolerance between the
clocks, and those of 1.4, 2.0, 3.1 and 4.0 stay in the subfolders
``1_4``, ``2_0``, ``3_1`` and ``4_0`` beside them. The
constraints of every line's views are written with each port delay
resolved to its clock and reference pin, so the top needs none of the
scripts that the sign-off constraints source. The integration notes are
``doc/integration.rst``, whose Sections 11 to 13 list what changed from
1.0, 1.1 and 1.2.

9 Contents
==========

The folders of the repository are listed below.

.. table::

   ================  ===================================================================
   Folder            Contents
   ================  ===================================================================
   ``rtl/``          SystemVerilog of every unit, one module per file
   ``tb/``           self-checking testbench, SRAM and clock gate simulation models
   ``model/``        bit-exact reference model and its self-check
   ``tests/``        generated vectors (``tests/cases``), the four-state reset run and
                     the scan shift simulation
   ``constraints/``  functional and shift-mode constraints
   ``flow/``         layout stages of 1.0, cone comparison, slice placement script,
                     reports, power breakdown and picture script
   ``eco/``          the changes of 1.1, 1.2 and 1.3, each with the patch of the
                     sources (none for 1.3), stage scripts, sign-off design file and
                     planted faults
   ``grade/1200/``   the 1.2 GHz grade's constraints, design file, spare and recovery
                     stages, measurement by class and planted fault
   ``tall/``         the tall derivative's settings, design file, floorplan, pins and
                     spare stages, arrangement comparison and planted faults
   ``checks/``       own checks of the floorplan, scan, slice placement, Vt share and
                     spare cells
   ``views/``        views that integration reads (abstract, Liberty, constraints, slice
                     placement script and slots) of 1.3, written by ``make views``,
                     of the 1.2 GHz grade under ``views/1200`` and of the tall
                     derivative under ``views/tall``
   ``signoff/``      sign-off configuration, locked limits and open items
   ``doc/``          specification, ports and registers, floorplan, integration notes,
                     review findings and these release notes
   ``runs/``         run table, run records and the layout pictures
   ``tools/``        synthesis script, make rules of the tools, tool versions
   ================  ===================================================================
