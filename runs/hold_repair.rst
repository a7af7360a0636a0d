.. ===========================================================================
.. hold_repair.rst    Hold repair by cause at the 52 % outline
.. ===========================================================================

=====================
Hold Repair by Cause
=====================

1 Starting point
================

The hold-margin run (commit 827ff54, first outline) placed 5,058 hold
buffers, 19 % of its 26,954 placed cells. Its final database was read
with the sign-off parasitics by the new hold report (``make hold-report``),
which follows each chain of hold buffers from its source to its loads and
counts it to the input port group that it starts at, or else to the class
of its loads. Need is the hold slack that an endpoint would have at FF
without its chain, negated. The same report on the final database of the
outline-52 run (commit e4aa164) gives the second table.

.. table::

   ======================  ============  =============  =============  ===========  ============  ============
   Class                   Cells before  Ends before    Need before    Cells after  Ends after    Need after
   ======================  ============  =============  =============  ===========  ============  ============
   Scan connections        2,006         1,637          -5.8 ps        80           71            -9.1 ps
   Inputs, fill            1,542         269            52.1 ps        891          268           48.2 ps
   Internal paths          799           725            -10.5 ps       508          447           -10.8 ps
   Inputs, probe           586           179            30.9 ps        364          266           38.6 ps
   Inputs, AXI             75            25             33.8 ps        49           25            31.8 ps
   Inputs, scan            39            16             38.5 ps        39           16            38.8 ps
   Bank inputs             9             9              1.0 ps         668          497           1.2 ps
   Other                   2             2                             0            0
   Total                   5,058                                       2,599
   ======================  ============  =============  =============  ===========  ============  ============

Need is the median over the class's endpoints.
A negative median need means that most endpoints of the class met hold
without their cells and were padded only to reach the repair margin.

2 Causes and fixes
==================

2.1 Scan connections
--------------------

The chains were stitched by location alone, so neighbours often sat on
different clock gates. The worst sign-off hold path of the hold-margin run
was such a link, from a register of the fill writer's bank 0 to one of
bank 1, whose clocks arrived 24 ps apart at FF. The scan stage now keeps
the flops of each clock gate together on the stitching path (79 groups),
so neighbours share a branch of the tree. Scan connections fell from
2,006 cells to 80.

2.2 Inputs
----------

An input's minimum delay is 0 from the mean clock arrival, which the
constraints give as the latency of a reference register. At FF the
reference latency is taken early (derated by 0.95) and the capture
register's late (1.05), with no pessimism removed along their common
trunk, which costs about 15 ps at a latency of 150 ps. With the hold
uncertainty of 8 ps and a library hold time of about 5 ps, every input
register needs about 28 ps of data delay even when its clock arrives
exactly at the mean. Registers later than the mean need more: the fill
registers stand at the north edge, on the latest branches of the tree,
and needed 48 to 52 ps. The repair could use only buffers of 10 to 14 ps
each at FF, because the platform's don't-use list bars the kit's hold
delay cells (HB1 to HB4) with the other xp cells. The flow now frees the
LVT delay cells for hold repair, and each fill input now gets 3.3 cells
where it got 5.7 buffers. Every hold cell of the final database is a
delay cell: 1,991 HB1, 173 HB2, 261 HB3 and 174 HB4. The repair takes
HB1 most often, so a larger share of HB3 and HB4 on the inputs would save
more cells, which was not tried.

The part of the need that comes from the budget's convention is not ours
to remove. The part from the late fill leaves could be removed by clocking
the fill capture registers early, but their loads are the 640 bank write
registers, which would then need the delay instead. That was not done.

2.3 Bank inputs
---------------

The bank inputs need hold delay where their registers' clocks arrive late
against the bank clock's lead of 40 ps. The ECO stage works to 8 ps on the
extracted wires, and most of its 681 cells went to bank inputs that met
hold with less than 8 ps. This class grew from 9 to 668 cells. The bank
clock lead could be raised by a few ps to cover it, which was not tried.

2.4 Repair margin
-----------------

The hold-margin run repaired hold to 12 ps before routing, and sign-off
found 6.3 ps. Its route stage had reached only 9.9 ps on global-route
estimates, and the extracted routed wires took another 2.9 ps. To find
whether the flow's corners, parasitics or clock setup differed from the
sign-off's, the outline-52 routed database was timed at SS, TT and FF,
each in a session with that corner's libraries alone, once with the
flow's own extraction and once with the sign-off parasitics
(``make corner-compare``). The ten worst ends of each agree within 0.5 ps
for hold at every corner and within 7 ps for setup at SS, where the flow
reads slower.

.. code-block:: text

   FF hold, ten worst ends of each reading
   Endpoint                                                   Sign-off       Flow
   u_lane_rotator.word_texel_q[1][12][9]$_DFF_P_/SI               10.8       11.1
   u_lane_rotator.word_texel_q[1][4][7]$_DFF_P_/SI                10.8       11.2
   u_lane_rotator.word_texel_q[0][11][7]$_DFF_P_/SI               11.0       11.1
   u_assembly_sequencer.luma_row_address_q[4][0]$_DFF_P_/SI       11.1       11.2
   SS setup, ten worst ends of each reading
   u_plane_accumulator.product_odd_q[1][28]$_DFF_P_/D             38.0       31.0
   u_plane_accumulator.product_odd_q[1][27]$_DFF_P_/D             40.2       33.2

So the margin was lost to the estimates of the repair before routing, not
to a fault of the flow's corner set-up or extraction. Hold repair before
routing now works to 6 ps, and a new ECO stage repairs setup and hold on
the extracted routed database, with both corners annotated from one
extraction, to 8 ps at FF, and routes the changes incrementally. The
sign-off then found 10.8 ps at FF, which leaves the 4 to 6 ps that flat
timing at the top can take.

3 Result
========

.. table::

   =================================  ================  ================
   Figure                             Hold-margin run   Outline-52 run
   =================================  ================  ================
   Hold cells                         5,058             2,599
   Placed cells                       26,954            24,354
   Cell area (um2)                    3,939             3,684
   Hold slack at FF, sign-off (ps)    6.3               10.8
   Setup slack at SS, sign-off (ps)   50.3              41.0
   =================================  ================  ================

The counts of the first table come from the hold report on the two final
databases, each with its sign-off parasitics. After the review fixes the
release run holds 2,691 hold cells: the bank inputs took 838, 170 more,
when the bank clock lead was cut from 40 to 30 ps, and its hold slack at
FF is 7.9 ps.
