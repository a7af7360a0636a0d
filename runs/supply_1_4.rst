.. ===========================================================================
.. supply_1_4.rst    Drop of the 1.125 GHz block over the bump period
.. ===========================================================================

==================================
Release 1.4 Supply Runs
==================================

1 Drop of 1.3 over the array's period
=====================================

The bump array is a checkerboard of 16 um pads at a 40 um pitch, so the
pads of one rail repeat every 80 um in x and 40 um in y. The sign-off
``ir`` check was run on the 1.3 final database (DEF digest ef5c147e, equal
to the release) at the 32 shifts of the array on a 10 um lattice over that
period, each with the feed points of its placement, six side by side (run
bump-lattice-1.3, commit 3af10f4 with the working copy's build).

.. code-block:: text

   make bump-placements BUMP_CONFIG=signoff/yuv_sampler_1_3.toml BUMP_DEF=build/eco_1_3/final.def \
        BUMP_LATTICE=10 BUMP_SIDE=6 BUMP_OUT=build/bump_placements/eco_1_3_lattice

The drop of each rail in percent of the supply is listed below, with the
shift in x across and the shift in y down, both in um from the placement
as signed off.

.. table::

   ====  =====  =====  =====  =====  =====  =====  =====  =====
   VDD   0      10     20     30     40     50     60     70
   ====  =====  =====  =====  =====  =====  =====  =====  =====
   0     1.49   1.37   1.45   1.56   1.53   1.42   1.53   1.54
   10    1.48   1.41   1.42   1.45   1.37   1.36   1.40   1.52
   20    1.71   1.60   1.85   1.74   1.41   1.42   1.61   1.75
   30    1.59   1.43   1.59   1.61   1.55   1.41   1.67   1.64
   ====  =====  =====  =====  =====  =====  =====  =====  =====

.. table::

   ====  =====  =====  =====  =====  =====  =====  =====  =====
   VSS   0      10     20     30     40     50     60     70
   ====  =====  =====  =====  =====  =====  =====  =====  =====
   0     1.44   1.43   1.28   1.33   1.33   1.39   1.32   1.33
   10    2.04   2.03   2.00   2.13   2.08   2.14   2.07   2.14
   20    1.66   1.71   1.71   1.80   1.80   1.84   1.70   1.80
   30    1.43   1.48   1.49   1.53   1.58   1.61   1.43   1.52
   ====  =====  =====  =====  =====  =====  =====  =====  =====

Eight of the 32 placements miss 2 %, all on VSS and all at a shift of
10 um in y (2.00 to 2.14 %, at banks 1 to 4 of the upper tier). The worst
VDD figure is 1.85 % at (20, 20) um. The figures are those of 1.2 within
0.02 points, since 1.3 has the grid of 1.2 and 0.55 mW less power. Each
run took 480 to 590 s.

2 Where the drop is lost
========================

The die is 137.376 by 87.48 um with the core 2.16 um inside each edge.
The M8 straps run east and west, the last VSS strap at y 80.16 to
82.16 um and the last VDD strap at 83.16 to 85.16 um. A feed point is a
crossing of a rail's M8 and M9 straps wholly under one of that rail's pads
and on the die. At a shift of 10 um in y the top row of pads is centred
at y = 90 um and covers the die from 82 to 87.48 um. Only the VDD strap
lies wholly in that band, so the row's VSS pads feed nothing, and the
upper tier takes its VSS from the row at y = 50 um, 18 to 35 um below
the banks (4 VSS pads in place of 6).

Each edge has such a window of pad positions in which a partial pad of
one rail feeds nothing. The table gives the windows as the pad centre's
distance beyond the die edge, for 1.3 and for the chosen grid of 1.4
(Section 4). A pad centred more than 8 um beyond an edge misses the die.

.. table::

   =====  ====  ==============  ==============
   Edge   Rail  1.3 (um)        1.4 (um)
   =====  ====  ==============  ==============
   North  VDD   3.68 to 8       3.68 to 8
   North  VSS   0.68 to 8       6.75 to 8
   South  VDD   0.84 to 8       6.75 to 8
   South  VSS   3.84 to 8       3.84 to 8
   East   VDD   1.78 to 8       6.75 to 8
   East   VSS   4.78 to 8       4.78 to 8
   West   VDD   0.84 to 8       6.75 to 8
   West   VSS   3.84 to 8       3.84 to 8
   =====  ====  ==============  ==============

The own estimate (``make ir-lattice``, run ir-lattice-1.3) was run on the
same database at the 128 shifts of a 5 um lattice. It fails 37 of them,
and 11 of the 32 on the 10 um lattice where sign-off fails 8. Off the
10 um lattice it finds a second kind of miss: at y shifts of 15 um the top
row lies 7 um beyond the north edge and feeds neither rail, and VDD reads
2.45 % at (25, 15) um, where the east column of pads also lies 7.6 um
beyond the east edge.

The share of each layer and via level in the drop of the worst macro
(run ir-shares-1.3, ``LATTICE_SHARES=1``) is listed below in mV for the
worst shift of each kind. A run at the placement as signed off was
stopped by the estimate's own check, since its VSS shares added up to
4.4 % less than the drop (the worst pin moved between banks).

.. table::

   ==============  ==========  ==========  ==========
   Layer or via    (65, 10)    (25, 15)    (20, 20)
   --------------  ----------  ----------  ----------
   \               VSS         VDD         VDD
   ==============  ==========  ==========  ==========
   M9              7.25        5.15        3.95
   V8              0.80        0.75        0.65
   M8              4.00        5.05        4.95
   V7              0.20        0.15        0.15
   M7              1.65        1.20        1.00
   V6              0.20        0.20        0.25
   M6              1.35        1.65        1.65
   V5              0.15        0.20        0.25
   M5              1.20        1.60        1.50
   V4 to M1        0.75        0.75        0.80
   Drop            17.63       17.13       15.36
   Bank            3           4           4
   ==============  ==========  ==========  ==========

The top mesh (M8, V8 and M9) takes 64 to 68 % of the drop and the layers
from M7 down to the banks' pins about 5 mV. The drop is lost in the
spreading from the few pads that still feed to the east banks of the
upper tier.

3 Candidates of M8 and M9
=========================

The mesh already gives each rail a third of M8 and M9 at the widest strap
that the LEF and the layout deck allow, so a change of these layers can
only add feed points: a narrow strap of the other rail between the
outermost strap and the die edge, 0.75 um wide and 0.5 um inside the
edge, where a partial pad then covers a strap of each rail. The supply
stage (``eco/1.4/supply.tcl``) reads the die and every M7, M8 and M9 strap
by query, takes out the M8 and M9 straps and the V7 and V8 arrays of both
rails, adds the edge straps, narrows the outermost strap where the space
to the new one would be under 1 um, draws the crossing straps of the new
strap's rail out over it and writes straps, arrays and supply pins back.
With no edge named it rewrites the 1.3 grid exactly (wires and vias of
both rails compared on the DEF). Three grids were compared with the own
estimate at the 128 shifts (``make supply14-candidate``, runs
supply-candidates-1.4).

.. table::

   ===================  ==========  =====  ================  ================
   Edges                Over 2 %    Of 32  Worst VDD (%)     Worst VSS (%)
   ===================  ==========  =====  ================  ================
   None (1.3)           37 of 128   11     2.45 (25, 15)     2.52 (65, 10)
   North                21 of 128   3      2.45 (25, 15)     2.16 (65, 15)
   North and south      16 of 128   3      2.44 (20, 15)     2.16 (65, 15)
   All four             9 of 128    0      2.43 (25, 15)     2.18 (65, 15)
   ===================  ==========  =====  ================  ================

The north strap takes the lattice misses of VSS. The south, east and west
straps take the misses where the south row or an end column is partial.
No strap can be fed by a pad centred more than 6.75 um beyond the die
edge, so at y shifts from 14.23 to 20 um the highest row that feeds
stands at y = 54 to 60 um, 25 to 31 um below the top of the upper tier,
whatever the straps. Nor does a rail gain at an edge whose new strap is
of the other rail (VDD at the north edge from a shift of 11.16 um, VSS
at the south, east and west edges). The grid with all four edges is
release 1.4 (Section 4).

4 Grid of release 1.4
=====================

Release 1.4 is the 1.3 database with edge straps at all four edges, built
by ``make eco-1.4`` (supply and finish stages, build/eco_1_4).

.. table::

   =====  ==========================  =====================================  ===============================
   Edge   New strap (um)              Outermost strap of the start (um)      Drawn out to cross it
   =====  ==========================  =====================================  ===============================
   North  VSS M8, y 86.23 to 86.98    VDD 83.16 to 85.16, unchanged          23 VSS M9 straps, to y 86.98
   South  VDD M8, y 0.50 to 1.25      VSS 2.16 to 4.16, now from 2.25        24 VDD M9 straps, to y 0.50
   East   VDD M9, x 136.13 to 136.88  VSS 134.16 to 136.16, now to 135.13    14 VDD M8 straps, to x 136.88
   West   VDD M9, x 0.50 to 1.25      VSS 2.16 to 4.16, now from 2.25        14 VDD M8 straps, to x 0.50
   =====  ==========================  =====================================  ===============================

The grid holds 434 V7 and 705 V8 arrays (1.3: 434 and 653). The supply
pins are the M9 straps, 24 of VDD and 23 of VSS. The finish stage found
no router violation (the same five uncounted ones as 1.3, at cells and
pads) and slack of +14.9 ps setup and +10.7 ps hold at its own
extraction.

5 Supply on M6 and M7 over the upper tier
=========================================

Since no grid of M8 and M9 meets 2 % at every shift, supply was added on
M6 and M7 over the upper tier of banks, the change that the layer shares
point at next. The stage ``eco/1.4/bank_straps.tcl`` puts a strap of the
start's width (0.288 um on M6, 0.544 um on M7) in the middle of each gap
between straps of the two rails, alternately of each rail, over the box
of the five upper banks (tier) or over each bank's own box (banks), with
V5, V6 and V7 arrays of the start's patterns at every whole crossing. The
own estimate with the straps alone, before any signal is routed around
them, is listed below in percent for the worst shifts of Section 3 and
the VDD crossing at (30, 11.21) um (``make bank14-candidate``, runs
bank-candidates-1.4).

.. table::

   ==============================  ===============  ===============  =================
   Straps                          (25, 15) VDD     (30, 11.21) VDD  (65, 15) VSS
   ==============================  ===============  ===============  =================
   None (release 1.4)              2.43             2.48             2.18
   M7 over the tier                2.29             2.32             2.06
   M6 over the tier                2.14             2.22             2.07
   M6 and M7 over each bank        2.14             2.19             2.00
   M6 and M7 over the tier         2.04             2.09             1.95
   ==============================  ===============  ===============  =================

The straps over the tier cross 426 signal nets on M6 and M7, which were
tried three ways.

- Incremental route of the 426 nets (with an earlier state of the stage,
  which marked them for the router). The global router left an overflow
  of 6,027 to 11,637 and rerouted the nets around the congestion as well,
  so that detailed routing took up some 26,000 nets and ended its three
  calls with 52,324 markers. Over each bank (287 nets) it stood at 13,618
  to 32,242 markers over seven passes when the run was stopped. The
  router's own message named more room as the cure.
- Straps fitted between the signal wires, each cut into pieces kept
  0.15 um clear of every signal shape on its layer (``BANK_STRAP_FIT=1``).
  Only 235 of 1,557 um of strap fit, and the estimate fell from 2.48 to
  2.39 % at (30, 11.21) um.
- Every signal routed anew around the tier straps, placement, netlist and
  clock tree kept (``eco/1.4/reroute.tcl``). The route ends clean in
  67 s, but the stage's extraction gives -11.8 ps setup (a fill writer
  register to the write gate of bank 8) and -9.7 ps hold, and no cell may
  change. The same route with no straps gives -17.4 ps setup and -1.2 ps
  hold, so the timing of 1.3 rests on the routing that its changes grew
  on, and a route anew cannot keep it without repair.

None of the three gives a database that keeps the netlist and meets
timing and the drop together, so release 1.4 stays the grid of Section 4
and the drop target at every shift stays open (signoff/pending).

6 Sign-off of release 1.4
=========================

The working copy's build of the design commit e014f01 (DEF digest
4602530e) was signed off with ``signoff run signoff/yuv_sampler_1_4.toml
--record`` (run signoff-1.4-working): SIGNOFF PASS, 31 checks passed,
antenna and levels not applicable, record written. A first run of the
same layout (run signoff-1.4-first) failed ``frozen``, ``goals`` and
``record``: the exception named VDD, which changed nothing that the
check compares, VSS changed on M7 through the shorter V7 pads under the
narrowed first strap, the goal of no rerouted net counted VDD and VSS,
and no record row existed yet (R97). The figures are those of 1.3: setup
+15.9 ps at SS, hold +10.2 ps at FF, 68.29 mW, 3,660.9 um2, and no cell
added, removed, moved or resized. The own checks (floorplan, slice
placement 320 of 320, SLVT 4.8 %, clock report with skew 30.3 ps and
insertion 238.0 ps at SS, scan shift, four-state run, hold report, power
breakdown, views read-back of 1.4 and of 1.3) passed on the same build.

The sign-off ``ir`` check was run at the 32 lattice shifts, five side by
side (run bump-lattice-1.4).

.. table::

   ====  =====  =====  =====  =====  =====  =====  =====  =====
   VDD   0      10     20     30     40     50     60     70
   ====  =====  =====  =====  =====  =====  =====  =====  =====
   0     1.47   1.36   1.38   1.56   1.52   1.42   1.36   1.52
   10    1.47   1.39   1.30   1.43   1.35   1.34   1.34   1.51
   20    1.70   1.59   1.47   1.73   1.39   1.41   1.58   1.75
   30    1.58   1.42   1.43   1.60   1.53   1.40   1.44   1.64
   ====  =====  =====  =====  =====  =====  =====  =====  =====

.. table::

   ====  =====  =====  =====  =====  =====  =====  =====  =====
   VSS   0      10     20     30     40     50     60     70
   ====  =====  =====  =====  =====  =====  =====  =====  =====
   0     1.40   1.38   1.26   1.30   1.30   1.35   1.28   1.29
   10    1.51   1.55   1.42   1.46   1.56   1.56   1.37   1.46
   20    1.67   1.69   1.68   1.77   1.77   1.82   1.72   1.79
   30    1.42   1.45   1.45   1.49   1.55   1.57   1.41   1.50
   ====  =====  =====  =====  =====  =====  =====  =====  =====

Every lattice shift meets 2 %, the worst being 1.75 % on VDD at (70, 20)
um and 1.82 % on VSS at (50, 20) um, against 8 misses of 1.3.

Off the lattice, the worst shifts of the estimate were signed off first
(run bump-worst-1.4) and then every shift whose estimate lies within 0.15
points of the limit or over it, 62 more, seven side by side with one
thread each, worst estimate first (run bump-band-1.4).

Of the 70 shifts in that band, 56 were signed off: 8 in the first run
and 48 in the second, which was stopped before its last 14 (estimates of
1.86 to 1.90 %) when nine sign-off runs of the release run shared the
machine's memory. Three shifts miss the limit, all on VDD at the east
end of the upper tier. The shifts at 1.90 % or more are listed below in
percent.

.. table::

   ===============  =====  =====  ========  =================
   Shift (um)       VDD    VSS    Bank      Estimate (%)
   ===============  =====  =====  ========  =================
   (30, 11.21)      2.08   1.27   4         2.48 VDD
   (70, 11.21)      2.07   1.31   2         2.28 VDD
   (25, 15)         2.06   1.79   4         2.43 VDD
   (0, 11.21)       1.99   1.35   2         2.22 VDD
   (65, 15)         1.81   1.98   4         2.18 VSS
   (62.21, 20)      1.60   1.96   4         2.09 VSS
   (64.076, 20)     1.66   1.96   4         2.09 VSS
   (64.176, 20)     1.68   1.93   4         2.07 VSS
   (65, 20)         1.68   1.93   4         2.07 VSS
   (10, 11.21)      1.92   1.40   3         2.18 VDD
   ===============  =====  =====  ========  =================

The misses lie where the top row of pads feeds VSS alone (y shifts from
11.16 um on) or neither rail (from 14.23 um), as Section 3 found. The
estimate read 0.21 to 0.40 points above sign-off on VDD and 0.13 to 0.20
on VSS at these shifts. The 14 shifts not run were the last of the band
by their estimate; the worst of them is (20, 14.18) um at 1.90 % VDD
estimated, which the bias seen here puts near 1.6 %. The shifts not in
the band (estimate under 1.85 %) were not signed off.

The own estimate at the crossings of every edge strap, 0.05 um to each
side, with the other shift on the 10 um lattice (128 shifts, run
ir-crossings-1.4, ``flow/bump_placements.py crossings``), failed 19 of
them, all at y shifts of 11.21, 14.18, 14.28 or 33.2 um or x shifts of
24.18, 62.21, 64.08 or 64.18 um, and each of them was signed off in the
band above.

7 The change on release 2.0
===========================

For planning only, the supply stage was run unchanged on a copy of the
routed 2.0 database, which has the outline and grid of 1.2, and the own
estimate was run at the 32 lattice shifts before and after (run
supply-2.0-planning, ``build/supply_1_4/grade_2_0``). Release 2.0 itself
is not changed.

.. table::

   =============  ===========  ================  ================
   Database       Over 2 %     Worst VDD (%)     Worst VSS (%)
   =============  ===========  ================  ================
   2.0            11 of 32     2.30 (20, 20)     2.42 (70, 10)
   2.0 changed    1 of 32      2.09 (30, 20)     1.95 (30, 20)
   =============  ===========  ================  ================

The sign-off drop of 2.0 misses 8 of the 32 (VSS, 2.25 % at worst), so
the estimate reads 0.17 to 0.36 points high here too. The change would take
the VSS misses at a shift of 10 um in y, as on 1.4, and leave 2.0 with the
same misses between the lattice points.
