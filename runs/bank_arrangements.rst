.. ===========================================================================
.. bank_arrangements.rst    Three bank arrangements at the 52 % outline
.. ===========================================================================

=========================
Bank Arrangement Trials
=========================

1 Cause
=======

The first outline had one row of ten banks with five 13 um channels, 149 um
wide, which set the core width at 159 um and the starting utilization at
36.9 % against the 52 % target. The core that 52 % gives at 1.6:1 with
the synthesized cells (2,974 um2) and the banks (2,809 um2) is
133.056 x 83.16 um, so the banks had to be arranged anew inside it.

2 Trials
========

Three arrangements were written into the floorplan script, selected by a
setting, and each was taken from the same netlist through placement, the
clock tree and routing in a folder of its own, at the new core size and
with eight threads:

* ``tiers``: two tiers of five against the north edge, the lower tier
  mirrored about the horizontal axis, the lane array south of both.
* ``row``: one row of ten across the whole core width with channels of
  9.84 um that hold no rows, so the bank input registers sit under the row.
* ``split``: the team's own, from the data flow: the upper tier against
  the north edge and the lower tier, mirrored, against the south edge,
  with the lane array between them, so that the read data pins of both
  tiers face the array.

The trials ran on the floorplan script as first written, before the
datapath regions and the hold changes of the outline-52 run were added;
that form was not committed. The vertical tracks of the channels were
counted against the nets that cross their foot after these runs, on their
placements, not before them.

3 Results
=========

Slack before the tree is with ideal clocks at SS for setup and hold, after
design repair. Routed slack is from the flow's own extraction after
detailed routing, setup at SS and hold at FF. The wire figures are half
perimeters of the 640 nets driven by the banks' read data pins.

.. table::

   ========================================  =========  =========  =========
   Figure                                    tiers      split      row
   ========================================  =========  =========  =========
   Core (um)                                 133 x 83   133 x 83   133 x 83
   Aspect                                    1.60       1.60       1.60
   Starting utilization                      52.3 %     52.3 %     52.3 %
   Channel width (um)                        13.024     13.024     9.838
   Setup at placement (ps)                   +54.6      -30.9      +34.9
   Hold at placement (ps)                    +11.5      +10.2      +11.5
   Global route overflow at placement        0          0          0
   Crowded places (routability check)        none       292        none
   Global route wirelength (mm)              256.3      281.7      277.1
   Read data wire, mean (um)                 35.4       31.8       36.2
   Read data wire, longest (um)              115.3      107.0      103.8
   Nets at a channel foot, most              337        n/a        372
   Vertical tracks of that channel           834        835        630
   Slice registers within 2 um of slot       100 %      100 %      100 %
   Tap reach, worst (um)                     25.0       25.0       25.0
   Routed setup (ps)                         +9.8       +12.3      +7.3
   Routed hold (ps)                          +5.5       +4.8       +1.8
   Hold buffers, routed                      4,271      4,697      4,663
   Router violations                         0          0          0
   ========================================  =========  =========  =========

The pictures below show each placement, with the crowded places of the
routability check drawn in orange. In the split arrangement they gather
at the east end of the lane array, where its outputs leave the space
between the tiers, and over the east pair of banks. Neither of the other
two showed any. The split arrangement has no channel foot under its lower
tier, which stands on the south edge, so its count is left out.

.. figure:: arrangement_tiers.png

   Tiers: placement of the trial, with the lane array (red) south of both
   tiers.

.. figure:: arrangement_split.png

   Split: placement of the trial, with crowded places in orange.

.. figure:: arrangement_row.png

   Row: placement of the trial, with the channel rows removed.

4 Decision
==========

The tiers arrangement was kept. It had the shortest routed wires (9 % less
than the other two), no crowded place, the most setup slack at placement
and the fewest hold buffers, and its routed setup and hold were as good as
the others'. The split arrangement gave the shortest read data wires on
average but crowded the mouth of the array, and the row arrangement used
59 % of its narrow channels' vertical tracks and left the least hold
slack. The longest read data wire is about the same in all three (104 to
115 um), because each crosses the whole bank block and the array.

The outline-52 run then took the tiers arrangement with the datapath
regions and the hold changes to a final database. Its record is
``outline_52.rst``.
