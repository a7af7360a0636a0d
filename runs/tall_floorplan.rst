.. ===========================================================================
.. tall_floorplan.rst    Bank arrangement runs of the tall derivative
.. ===========================================================================

==============================
Tall Derivative Floorplan Runs
==============================

1 Arrangements
==============

The tall derivative keeps the two tiers of five banks against the north
edge, where the fill port enters, because the 68 um bank block still fits
the 82.944 um core. What the data flow leaves open is where the block
stands across the core, and so where the probe-side logic and the
datapath bands go. Three arrangements of ``tall/floorplan.tcl`` were laid
out with the same netlist, settings and stages (``make tall-compare``):

- west: the block against the west edge, nearest the probe pins, with the
  lone bank of each tier at the east end facing east into a 15 um column
- centred: the block in the middle, a column of 7.5 um on each side, the
  lone bank at the east end
- east: the block against the east edge, the lone bank at the west end
  facing west into a 15 um column along the probe edge

In each, the lane array lies under the lower tier and the row filter,
plane accumulator, normalizer and output queue follow it south as bands
across the block's width. ``tall/compare.py`` reads each folder's logs and
DEF.

2 First comparison
==================

The first comparison (run tall-compare-first) took each arrangement
through placement and a global route. Setup and hold are at SS with ideal
clocks and placement parasitics. Read wires are the half perimeters of the
640 bank read data nets, and the sequencer distances are the mean
Manhattan distance from its registers to the banks' pin edges and to the
centre of the row filter's band.

.. table::

   ===========  ======  =====  ======  ========  =======  ========  ========  =========  ==========
   Arrangement  WNS     TNS    Hold    Overflow  Wire     Read      Read      Sequencer  Sequencer
                (ps)    (ps)   (ps)              (um)     mean      longest   to banks   to filter
                                                          (um)      (um)      (um)       (um)
   ===========  ======  =====  ======  ========  =======  ========  ========  =========  ==========
   west         +14.9   0      +13.9   0         238,969  39.9      118.2     93.4       49.6
   centred      +22.2   0      +13.9   0         229,737  40.4      118.3     79.2       47.6
   east         +31.9   0      +13.9   0         224,483  38.3      107.8     85.0       51.3
   ===========  ======  =====  ======  ========  =======  ========  ========  =========  ==========

East was taken forward. The west arrangement first stopped in the slice
stage: with the block flush against the core edge, the tap at the start of
each row stood inside the lane array and pushed the packed word slots of
bit 0 out of reach ("no free site near 51.624 in row ROW_235"). The block
was moved in by the halo's width, so that no row fits between it and the
edge and the tap stands outside the array. The table was written empty by
the make target, because the script had stopped on a parse error of the
DEF reader on the first try, and the figures above were read by running
the script again by hand (review finding R51).

3 Review fixes and the tree
===========================

The review of the plan (findings R48 to R53) changed three things before
the first full run. The sequencer's spare clusters now stand where they
reach the most of its registers that the other nine clusters leave out,
and the stage fails under 75 %. The halves of the first version reached
61.7 % on the east database, and the best two centres of the sequencer
alone 64.0 %, since its registers spread from y 14 to 128 um. The datapath
bands stop 3.24 um short of the core's east edge, for the sample pins'
port buffers. The comparison now runs the spare stage and the clock tree
as well, and no arrangement is judged on setup with ideal clocks alone.

In the final database of the chosen layout, 33 of the 48 cells on the
sample port nets stand within 15 um of their pin (median 9.5 um), but 14
stay more than 30 um away, the farthest 82.9 um (``sample_tag[14]``), so
the free column moved most port buffers to their pins and not all. The
sample outputs keep +20.4 ps of setup in the layout session.

The first full run of east then failed in its hold repair after detailed
routing, with 47 spacing markers on M4 at the pin edges of the two banks
that face east in each tier (x 33.85 and 63.66 um). The bank block stood
at 17.118 um, 0.27 um past a step of 0.432 um from the core edge, which
puts the bank pin edges midway between two M5 tracks. In the 1.125 GHz
layout the offset is 0.162 um past a step, and no hold buffer there ever
left a marker. The floorplan now keeps that offset in every arrangement.
Against the west edge, the first two steps that keep it put a tap of the
row checkerboard into the packed word row of bit 0, so the block stands
two steps further in (x 4.05 um).

The comparison with both changes (run tall-compare-second) is listed
below. The tree rows are the clock tree stage's own, after its repair,
with propagated clocks and placement parasitics.

.. table::

   ===========  ======  ======  =======  ========  ========  =========  ======  ======  =====  ======
   Arrangement  Place   Place   Wire     Read      Read      Sequencer  Tree    Tree    Hold   Skew
                WNS     hold    (um)     mean      longest   to banks   WNS     hold    cells  (ps)
                (ps)    (ps)             (um)      (um)      (um)       (ps)    (ps)
   ===========  ======  ======  =======  ========  ========  =========  ======  ======  =====  ======
   west         +6.2    +14.0   233,643  39.3      117.2     88.3       +20.3   +6.6    1,355  26.9
   centred      +30.1   +14.2   231,715  39.0      118.6     78.3       +19.9   +7.0    1,385  22.3
   east         +24.5   +13.9   222,890  35.3      97.4      79.0       +15.9   +6.1    1,416  22.9
   ===========  ======  ======  =======  ========  ========  =========  ======  ======  =====  ======

``make tall-compare`` at commit 9c4b40a (the chosen arrangement as the
floorplan's default) reproduced this table exactly.

Setup with ideal clocks moved by up to 18 ps between the two comparisons
for the same arrangement, while the tree's slack stayed between 16 and
21 ps, so the tree figures and the wires are what separate the
arrangements. TNS and overflow were 0 in every run. The spare stage
reached 83.8 % (centred), 89.7 % (west) and 91.6 % (east) of the
sequencer's registers.

4 Static drop
=============

East went through routing, recovery and sign-off (run signoff-3.0-east).
Everything but the drop passed, with setup at +19.4 ps, hold at +13.5 ps,
67.72 mW and 3,650.7 um2, while ``ir`` failed on VDD.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.2127 % (at most 2), 15.5 mV at
         u_staging_buffer.g_bank[4].u_bank.u_macro (80.806, 118.32)

The bank in the north-east corner read 15.5 mV, the next worst bank
10.6 mV and the other eight 6.6 to 9.3 mV. That bank stands in the die's
corner, 40 um from the VDD bumps at (80, 80) and (40, 120) um, and is fed
from two sides only. The banks draw 55.8 of the 67.7 mW, so their place
decides the drop. The other two arrangements were routed the same way and
judged by the sign-off command's drop and slack checks alone, from
scratch configurations that differ from 3.0's only in their layout files
(runs ir-3.0-west and ir-3.0-centred).

.. table::

   ===========  ========  ========  ========  ========
   Arrangement  VDD       VSS       Setup     Hold
                (%)       (%)       (ps)      (ps)
   ===========  ========  ========  ========  ========
   west         1.46      1.66      +20.7     +14.5
   centred      1.69      1.63      +19.6     +11.7
   east         2.21      1.65      +19.4     +13.5
   ===========  ========  ========  ========  ========

Centred was chosen. It keeps every bank within about 33 um of a VDD bump
and none in a corner, meets the drop with 0.31 points to spare, and has
shorter wires and a shorter sequencer to bank distance than west at the
same slack. East's 4 % shorter wires are given up (review finding R54).
The drop of the chosen layout is judged again by the whole sign-off run.

The project's own drop analysis (``make tall-ir``) had passed the placed
east layout at 2.06 % on VDD. It spreads 80 mW of logic power by area and
gives each bank 2 mW, so it misses the banks' own 5.6 mW each. On the
placed 1.0 layout of the wide die the same analysis reads 2.10 % where
sign-off read about 1.5 %. It ranks logic hot spots, not banks, and the
decision above rests on the sign-off figures.

5 Other failures
================

A call of the drop analysis target of the layout make include with only
the derivative's layout folder given laid out the 1.0 netlist in the wide
outline in the derivative's folder, and then failed on feed points that
lay on no strap. The folder was emptied and rebuilt, and the derivative's
own ``tall-ir`` target now passes every setting, as the grade's targets
do.

6 Bump placements
=================

The sign-off feed points assume a VDD bump centred on the die's lower-left
corner, as for every release. Two other placements of the 40 um array
were tried on the chosen layout with the sign-off command's drop check
alone, from scratch configurations whose feed points
``flow/bump_sources.py`` wrote with ``--first VSS`` and with ``--origin 20
20`` (runs ir-3.0-vss-first and ir-3.0-shift-20).

.. table::

   ===============================  ======  ======  ========  ========
   Placement                        VDD     VSS     VDD       VSS
                                    pads    pads    (%)       (%)
   ===============================  ======  ======  ========  ========
   VDD bump at (0, 0), sign-off     6       6       1.69      1.63
   VSS bump at (0, 0)               6       6       1.53      1.63
   Array shifted by (20, 20) um     3       3       2.92      2.39
   ===============================  ======  ======  ========  ========

With the shift only three pads of each rail fall fully on the tall die,
and both rails miss the 2 % limit. On the wide die the same shift moved
the drop of the own analysis by less than 1.3 mV. The grid cannot make up
for half the pads, so the chip must keep a bump centred on the
derivative's lower-left corner, which the integration notes state. This
is a limit of the derivative, not closed.

7 Not checked
=============

The fourth placement of the 1.125 GHz grade's comparison (the array
shifted with VSS first) was not run. The arrangements were compared with
one netlist and one set of stage settings, and not at the sign-off's
parasitics except for the drop and slack runs above.
