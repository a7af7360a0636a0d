.. ===========================================================================
.. rf64_floorplan.rst    Floorplan runs of the register-file derivative
.. ===========================================================================

========================================
Register-File Derivative Floorplan Runs
========================================

1 Arrangements
==============

The derivative's twenty 64-word macros stand in two tiers of ten against
the north edge, where the fill port enters. A tier of five facing pairs is
148.976 um wide, which the 153.792 um core holds with about 2.4 um to
each side, so the places of the macros are set and the data flow leaves
open which half of which bank takes each place. Two arrangements of
``rf64/floorplan.tcl`` were laid out with the same netlist, settings and
stages (``make rf64-compare``):

- stacked: the two halves of a bank one above the other, so that each
  channel serves two banks
- facing: the two halves of a bank facing each other across a channel,
  banks 0 to 4 in the upper tier

In both, the lane array lies under the lower tier and the datapath units
follow it south as bands. ``rf64/compare.py`` reads each folder's logs and
DEF, the read path logs of ``flow/read_path.tcl`` (the worst setup path
through a macro's read data at SS) and the own drop estimate.

One placement of the stacked arrangement ran before the review of the
plan (findings R58 to R65), to try the stage scripts. Its figures were not
used.

2 First comparison
==================

The first comparison (run rf64-compare-first, scripts as later committed
in 7a48020 but with the tiers 24 nm apart and the mesh starting with VSS)
took both arrangements through placement, global route, the spare stage
and the tree.

.. table::

   ===========  =========  =========  ========  =======  ==========  ==========  ========  ========
   Arrangement  WNS place  WNS tree   Hold      Wire     Read place  Read tree   Hold      Drop VDD
                (ps)       (ps)       tree      (um)     (ps)        (ps)        cells     (%)
                                      (ps)
   ===========  =========  =========  ========  =======  ==========  ==========  ========  ========
   stacked      +52.5      +9.6       +6.6      305,601  +128.1      +173.9      1,435     2.04
   facing       +36.6      +16.4      +4.4      316,777  +150.0      +197.9      1,511     2.04
   ===========  =========  =========  ========  =======  ==========  ==========  ========  ========

Neither overflowed. Both arrangements use the same places, so the read
distance (29.8 um from a pin edge down to the lane array, on average) and
the drop are the same. The worst setup path after the tree was the AXI4-
Lite outputs in both (``axi_rvalid``), and the worst internal path had
+17.4 ps in stacked and +30.7 ps in facing. Facing was chosen for its
slack after the tree and on the read paths.

3 Drop and the mesh
===================

The own drop estimate read 2.04 % on VDD at the macro of the north-east
corner, (149.28, 84.19) um, in both arrangements. With the mesh starting
with VSS at the west core edge, the 25 and a third pitches of 6 um end
with a VSS strap under the east edge, and the VDD pads that overhang the
east edge of the die, at x 160 um, have no VDD strap under them. The
nearest VDD pad wholly on the die is then about 50 um from that macro.
The M8 and M9 straps are at the width and spacing that the LEF and the
layout deck allow (2 um, 1 um), so the mesh cannot be made denser.

The mesh was built again on the stacked placement with both layers
starting with VDD, and the estimate was run at the four placements of the
bump array (scratch runs grid-trial-vss-first and grid-trial-vdd-first).

.. table::

   ================  =========  =========  =========  =========
   Bump origin       VSS first  VSS first  VDD first  VDD first
   (um)              VDD (%)    VSS (%)    VDD (%)    VSS (%)
   ================  =========  =========  =========  =========
   (0, 0)            2.04       1.22       1.35       1.24
   (20, 0)           1.58       1.46       1.49       1.45
   (0, 20)           1.34       1.13       1.24       1.37
   (20, 20)          1.14       1.15       1.24       1.10
   ================  =========  =========  =========  =========

The derivative's grid starts with VDD (``rf64/power_grid.tcl``). The
estimate reads up to 0.06 points high on VDD and 0.2 points high on VSS
against sign-off (``runs/ir_estimate.rst``).

4 First full runs
=================

The first full run of facing (run rf64-full-first) stopped in detailed
routing with 10 M4 spacing faults, one between each macro of the lower
tier and the macro above it. The lower tier stood 24 nm under the upper
one, as in the 128-word layouts, where the router did not count the
facing obstructions. The 28 um macro is not a whole number of M4 pitches,
so the lower tier now stands 72 nm under the upper one, one pitch lower,
where its pins keep the upper tier's track phase. The second run (run
rf64-full-second) routed without a fault.

Its final DEF had 59 pins more than 30 um from their first or last cell
(``checks/port_distances.py``). The output queue's band reached across
the block's 149 um, so 28 of the 48 sample pins were 50 to 131 um from
their registers, and the fill handshake pins stood at the west end of the
north edge, 67 to 98 um from the fill register in the middle channel. The
output queue now takes a block of 29.8 x 4.32 um at the east end under the
normalizer's band, and the fill handshake and address pins stand in the
middle of the north edge with the data bits on both sides (run
rf64-full-third). The pins over 30 um and their reasons are in the YUV
Sampler Floorplan, Section 18.5.

A sign-off run on the second layout (signoff-4.0-first) was stopped when
a report target rebuilt the layout under it, and none of its verdicts is
used.

5 Final comparison
==================

The comparison was run again with the final scripts (run
rf64-compare-second, scripts of commit bd449fa): the tiers 72 nm apart,
the mesh starting with VDD, the output queue block and the fill pins in
the middle.

.. table::

   ===========  =========  =========  ========  =======  ==========  ==========  ========  ========  ========
   Arrangement  WNS place  WNS tree   Hold      Wire     Read place  Read tree   Hold      Drop VDD  Drop VSS
                (ps)       (ps)       tree      (um)     (ps)        (ps)        cells     (%)       (%)
                                      (ps)
   ===========  =========  =========  ========  =======  ==========  ==========  ========  ========  ========
   stacked      +23.6      +16.8      +6.2      304,895  +85.7       +170.9      1,517     1.35      1.23
   facing       +50.8      +17.9      +6.9      298,109  +140.0      +185.2      1,518     1.35      1.23
   ===========  =========  =========  ========  =======  ==========  ==========  ========  ========  ========

Facing leads on setup after the tree, on the read paths and on wire
length, so the choice stands.
