.. ===========================================================================
.. floorplan.rst    Floorplan, pins and power grid of the sampler
.. ===========================================================================

=============================
YUV Sampler Floorplan
=============================

1 Design
========

The ``yuv_sampler`` block is laid out as one flat ASAP7 block. Its ten
``fakeregfile_128x64`` banks stand upright in two tiers of five against the
north edge of the core, the lower tier mirrored about the horizontal axis,
and in each tier two pairs of banks face their pins into a shared channel.
The word rotation and lane registers sit in a bit-sliced array directly
south of the bank block. The row filter, plane accumulator, normalizer and
output queue follow the data from the east end of that array to the sample
pins, in regions stacked from the south in the strip east of the banks.
The probe queue, sequencer and register block are placed freely west of
the banks, with the probe pins on the west edge, the fill pins on the
north edge over the bank block, the sample pins on the east edge beside
the output queue, and the clocks, resets, register port and scan ports at
the west end of the south edge.

The layout flow runs in ten stages, each reading the database of the
stage before it: floorplan, pins, power grid, slice placement, scan,
placement, clock tree, route, ECO and finish. Figures in this document
are those of the release run (commit ef225e4) unless another run is
named.

2 Outline
=========

The outline is listed below. The core margin of 2.16 um is kept on all
four sides.

.. table::

   ==========================  ====================  ===================
   Quantity                    Value                 Rule
   ==========================  ====================  ===================
   Die                         137.376 x  87.480 um  core plus margins
   Die area                    12,018 um2            goal 11,000 to 12,650
   Core                        133.056 x  83.160 um  Section 2.1
   Core margin                 2.16 um               eight rows
   Rows                        308 of 0.27 um        ``asap7sc7p5t``
   Standard-cell area          2,973.8 um2           netlist as read
   Macro area                  2,809.0 um2           10 x 8.36 x 33.6 um
   Starting utilization        52.3 %                cells and banks
   ==========================  ====================  ===================

2.1 Sizing
----------

The core area is the standard-cell area and the bank area divided by the
starting utilization of 52 %, at an aspect of 1.6:1 (wide). The height is
rounded to a step of 1.08 um (four rows) and the width to a step of
0.432 um, at the same aspect. 0.432 um is a whole number of sites
(0.054 um), M1 and M3 tracks (0.036 um) and M4 and M5 tracks (0.048 um).
The outline is recorded with the frozen RTL and given to the floorplan
stage as its core size, which it then keeps whatever the netlist. The
checked starting utilization, with the tap cells, is 52.5 %.

3 Bank block
============

3.1 Choice of arrangement
-------------------------

Three arrangements were built from the data flow and taken through
placement, the clock tree and routing on the full netlist. The
floorplan script keeps all three, selected by a setting, and the record
of the bank arrangement trials in ``runs/`` gives their figures. The two
tiers against the north edge gave the lowest routed wirelength
(256 mm against 277 and 282) and the fewest hold cells, with routed
setup and hold as good as the others, and were chosen.

.. table::

   =========  ==================================================================
   Setting    Arrangement
   =========  ==================================================================
   ``tiers``  two tiers of five against the north edge, the lower tier
              mirrored, the lane array south of both (chosen)
   ``split``  the upper tier against the north edge, the lower tier mirrored
              against the south edge, the lane array between them
   ``row``    one row of ten across the core with channels of 9.8 um that
              carry wires only
   =========  ==================================================================

3.2 Placement
-------------

Banks 0 to 4 form the upper tier and banks 5 to 9 the lower one, from
west to east. In each tier the west bank of a pair is mirrored so its
pins face east, the east bank is not, and the two face a shared channel.
The fifth bank stands back to back with the last pair and faces east into
the rows of the datapath strip. The lower tier is the upper one mirrored
about the horizontal axis (MY becomes R180, R0 becomes MX), so every
channel runs through both tiers. Every bank stands on the M4 track pitch
(0.048 um), the mirrored ones half a pitch up, so that all bank pins lie
on M4 tracks. The positions are listed below (lower left corner).

.. table::

   ====================================  ======  ========  =======  =========
   Instance                              Orient  x (um)    y (um)   Pin edge
   ====================================  ======  ========  =======  =========
   ``u_staging_buffer.g_bank[0]...``     MY       37.746   51.696   east
   ``u_staging_buffer.g_bank[1]...``     R0       59.130   51.696   west
   ``u_staging_buffer.g_bank[2]...``     MY       67.554   51.696   east
   ``u_staging_buffer.g_bank[3]...``     R0       88.938   51.696   west
   ``u_staging_buffer.g_bank[4]...``     MY       97.362   51.696   east
   ``u_staging_buffer.g_bank[5]...``     R180     37.746   18.072   east
   ``u_staging_buffer.g_bank[6]...``     MX       59.130   18.072   west
   ``u_staging_buffer.g_bank[7]...``     R180     67.554   18.072   east
   ``u_staging_buffer.g_bank[8]...``     MX       88.938   18.072   west
   ``u_staging_buffer.g_bank[9]...``     R180     97.362   18.072   east
   ====================================  ======  ========  =======  =========

Each instance name ends in ``.u_bank.u_macro``.

3.3 Widths
----------

The widths across the bank block are listed below.

.. table::

   ===========================  ==========  =====================================
   Quantity                          Width  Derivation
   ===========================  ==========  =====================================
   Bank                           8.360 um  LEF
   Pin channel                   13.024 um  396 sites less a bank, nearest 13 um
   Back-to-back gap               0.064 um  a bank and 18 nm of spacing, rounded
                                            up to 156 sites
   Pair pitch                    29.808 um  396 + 156 sites
   Tier                          67.976 um  2 pair pitches and a bank
   West of the block             35.586 um  south pins and clock pins, Section 5
   East of the block (strip)     29.494 um  1.08 um of halo, a column of 3.24 um
                                            of free rows, and the datapath
                                            regions of Section 4 (25.174 um)
   Row halo around banks          1.080 um  20 sites
   Rows in a channel             10.854 um  channel less the halos, on sites
   ===========================  ==========  =====================================

The block starts far enough east to leave the south pins west of it. Rows
are cut 1.08 um from every bank edge, so cells keep clear of the bank pins
and the router has room to leave them on M4. The tiers stand 0.024 um
apart, so no row runs between them.

3.4 Channel tracks
------------------

A channel is 13.024 um wide. Its vertical tracks are 361 on M3
(0.036 um), 271 on M5 (0.048 um) and 203 on M7 (0.064 um), 835 in all.
The supply straps take 60 of them on M5 (12 straps that block 5 tracks
each under the spacing rules) and 33 on M7 (3 straps that block 11), which
leaves 742. The nets that
cross the foot of each channel, with a pin in the channel or on a bank
facing it above the foot and another pin below it, were counted on the
placement of the bank arrangement trials.

.. table::

   ===================================  ====  ==================  =======
   Channel                              Tier  Nets at the foot    Tracks
   ===================================  ====  ==================  =======
   banks 0 and 1, 5 and 6 (x = 46.1)    both  175                 742
   banks 2 and 3, 7 and 8 (x = 75.9)    both  321                 742
   east of banks 4 and 9 (x = 105.7)    both  337                 742
   ===================================  ====  ==================  =======

No channel uses more than 46 % of its free vertical tracks at its foot. M5 and
above also run over the banks, whose obstructions end at M4. The global
route of the placement found no crowded place in the channels or at their
mouths.

3.5 Taps
--------

The tap placer puts ``TAPCELL_ASAP7_75t_L`` cells in a checkerboard with a
distance of 25 um, so each well sees a tap every 25 um and the first one
25 um from the start of a row. Rows that are too short for the pattern,
such as the channel rows, get one tap in their middle (508 of them). The
floorplan script then checks every row piece in both of its wells, which
it shares with the rows above and below, and places taps of its own in any
piece where a point lies more than 28 um from a tap. In this floorplan it
placed none. The worst distance is 25.0 um, against the sign-off rule of
30 um.

4 Datapath regions
==================

The four units after the lane array get one region each, written by the
floorplan script, stacked from the south in the strip east of the bank
block (x = 110.0 to 135.2 um), with a column of 3.24 um of free rows
between them and the banks that face east, for those banks' registers,
hold cells and clock gates. The placer keeps other cells out of a
region. A unit's region therefore holds its registers, found by name, and
every logic cell whose loads are all that unit's registers or its own
logic, found by tracing the netlist. Each region is as tall as its cells'
area needs at 60 % density. Logic shared between units, and the clock and
repair cells that later stages add, stay free.

.. table::

   ========================  ======  ==========  ==============  =====================================
   Unit                      Cells   Area (um2)  y (um)          Reason for its place
   ========================  ======  ==========  ==============  =====================================
   ``u_row_filter``          3,547   480.6       2.2 to 34.0     beside the east end of the lane
                                                                 array, whose 320 lane bits it reads
   ``u_plane_accumulator``   2,926   381.2       34.0 to 59.4    next to the filter, whose row sums it
                                                                 takes each cycle
   ``u_normalizer``          1,904   270.9       59.4 to 77.5    after the accumulator, before the
                                                                 queue
   ``u_output_queue``          411    77.3       77.5 to 82.6    last, beside the sample pins
   ========================  ======  ==========  ==============  =====================================

Without the regions the placer put the filter and accumulator west of the
lane array, near the sequencer that feeds them the row weights, and the
datapath ended about 100 um from the sample pins. With regions that held
only the registers, the logic was kept out of its own region and setup
missed by 178 ps at placement. With the regions above, the routed block
meets setup. The row weights now cross the bank block from the sequencer
to the accumulator, and that path is the worst setup path after routing.

5 Pins
======

The pins are placed by a fixed order, by interface and then by bus bit,
the lowest bit first. They are spread at a whole number of tracks apart
over the span listed. West and east lists run from south to north, north
and south lists from west to east. The probe pins face the sequencer and
probe queue, the fill pins lie over the upper tier of banks, and the sample
pins stand beside the output queue's region.

.. table::

   ======  =====  =====  =================  ========  ====================================
   Edge    Layer  Pins   Span (um)          Pitch     Order
   ======  =====  =====  =================  ========  ====================================
   West    M4     151    4.140 to 83.340    0.528 um  ``probe_valid``, ``probe_ready``,
                                                      ``probe_tag``, ``probe_luma_x``,
                                                      ``_y``, ``_width``, ``_height``,
                                                      ``_frac``, ``_recip``, then the
                                                      same six for chroma
   North   M5     270    39.468 to 104.028  0.240 um  ``fill_valid``, ``fill_ready``,
                                                      ``fill_plane``, ``fill_row``,
                                                      ``fill_word``, ``fill_data``
   East    M4     48     62.028 to 84.588   0.480 um  ``sample_valid``, ``sample_ready``,
                                                      ``sample_y``, ``sample_cb``,
                                                      ``sample_cr``, ``sample_tag``
   South   M7     2      3.216 to 5.200     1.984 um  ``clk``, ``aclk``
   South   M5     133    11.436 to 30.444   0.144 um  ``rst_n``, ``aresetn``, AXI write
                                                      address, write data, response,
                                                      read address and read data
                                                      channels in the order of YUV
                                                      Sampler Ports and Registers,
                                                      ``scan_en``, ``scan_in``,
                                                      ``scan_out``
   ======  =====  =====  =================  ========  ====================================

The clocks stand apart at the southwest corner on M7, the layer of the
clock trunk. Every pin is 0.48 um long, at the layer's least width.

6 Power grid
============

Signals are routed on M2 to M7. M1 carries the cell pins and rails. The
supply grid is listed below. Pitch is that of one net, and the VDD and VSS
straps of a layer are half a pitch apart.

.. table::

   =====  ==========  ========  =======  ========  ======================
   Layer  Direction   Width     Pitch    Per rail  Joined to
   =====  ==========  ========  =======  ========  ======================
   M1     rails       0.018 um  0.54 um  follows   M2
   M2     rails       0.018 um  0.54 um  follows   M5 through V2 to V4
   M5     vertical    0.120 um  2.16 um  5.6 %     M6
   M6     horizontal  0.288 um  4.32 um  6.7 %     M7, cut pitch 0.078 um
   M7     vertical    0.544 um  8.64 um  6.3 %     M8
   M8     horizontal  2.000 um  6.00 um  33.3 %    M9, cut pitch 0.114 um
   M9     vertical    2.000 um  6.00 um  33.3 %    block pins
   =====  ==========  ========  =======  ========  ======================

Over each bank a grid of its own adds M5 straps of 0.120 um at a pitch of
2.16 um, joined by V4 to every horizontal M4 supply stripe of the bank and
by V5 to the core grid's M6 straps. The core M5 straps stop at the bank
edges.

The mesh straps on M8 and M9 are 2 um wide and 1 um apart, because the
layout deck wants 1 um of space beside any edge of 1 um or longer on these
layers, whatever the LEF's spacing table allows. The cut pitches keep the
via arrays of V6 and V8 at the spacing that the layout checks need. Both
supply nets pass the grid's connectivity check after the power grid stage.

7 Slice array
=============

The word rotation registers (``u_lane_rotator.word_texel_q[row][texel][bit]``,
380 flops) and the lane registers (``u_lane_rotator.lane_q[lane][bit]``,
320 flops) are placed at computed slots before any other placement, and
fixed there (FIRM), so later placement and legalization build the rotator
logic around them. Each slot is as wide as the scan flop that the scan
swap puts in its place (SDFHx1), so the swap keeps the slots apart.

7.1 Columns
-----------

The array spans the bank block in 40 columns of 1.699 um from
x = 37.746 um, 20 for each footprint row: one for each texel that a lane
can select, including the last container, which a shift never reaches and
which is not kept. A column c is centred at x = 37.746 + 1.699 (c + 0.5) um.
Word register (row r, texel t) stands in column 20 r + t. Lane l stands in
the middle of the four texels that it selects from, at
x = 37.746 + 1.699 (20 floor(l / 16) + l mod 16 + 2) um, so lane 0 is at
41.145 um and lane 31 at 100.624 um.

7.2 Rows
--------

Each bit has a band of five rows, starting one row below the last full row
under the bank block and running south, with bit 0 nearest the banks. The
script takes four rows a band where the rows are too few for five. The word
registers of a bit stand in the band's second row, its lane registers in
the fourth, and the other rows are left to the rotator logic. The rows of
each bit are listed below (lower edge of the row).

.. table::

   =====  ===========  ===========
   Bit    Word y (um)  Lane y (um)
   =====  ===========  ===========
   0      15.930       15.390
   1      14.580       14.040
   2      13.230       12.690
   3      11.880       11.340
   4      10.530       9.990
   5      9.180        8.640
   6      7.830        7.290
   7      6.480        5.940
   8      5.130        4.590
   9      3.780        3.240
   =====  ===========  ===========

A slot that would overlap a tap moves to the nearest free site. The
placement stage measures each register against its slot, and at least
95 % of them must lie within 2 um of it in the final database.

8 Scan chains
=============

Every flop is replaced by its scan twin (DFFHQNx\ *n* by SDFHx\ *n*) after
the floorplan, with SE on ``scan_en``. After a first global placement the
flops are stitched by location into 16 chains whose lengths differ by one
flop at most. The order runs up and down 16 vertical strips of the core,
with the ``aclk`` flops first, so only the chain that crosses from
``aclk`` to ``clk`` gets a lockup latch (DLLx1, clocked by the flop ahead
of it). The flops behind one clock gate (79 groups) stay together on that
path, at the place of their centre, so that neighbours in a chain share a
branch of the clock tree. Neighbours on different gates differ in arrival
by up to the tree's skew, and in the first floorplan such links were the
largest class of hold buffers (2,006 of 5,058). Each chain runs from
``scan_in[i]`` to ``scan_out[i]``, and its last flop takes the place of the
tie that held the scan output low.

Each flop passes QN to the SI of the next, so every stage inverts. The
chains, their flops in shift order and their lockup latches are written to
``scan_chains.txt`` in the flow's build folder, and the scan stage traces
every chain from input to output before it writes its database.

9 Placement
===========

Placement is timing driven at a target density of 0.65, with ideal clocks
and the functional constraints. Every tie output gets its own tie cell
beside its load, so the write masks, which are tied high, do not share one
net across the bank block. The ports are buffered, the design is repaired
for slew, capacitance and fanout, and the cells are legalized. The
placement stage reports the area, the setup slack, the worst paths, the
slot distances of the slice array and a global route of the placement,
which is not kept in the database.

10 Clock tree
=============

Both clocks enter on M7 at the southwest corner and are built to one
insertion delay, because every transfer between them is timed as a
synchronous path. Each clock pin feeds a root buffer (BUFx24) beside the
pin, and a trunk on M6 and M7 runs from it to a tap buffer at the centre of
the registers and banks of that clock. The trunks carry a non-default rule
of twice the spacing on both layers, at the least width, because twice
the least width is not in the width table of M6 and M7. Below each tap a
balanced tree of BUFx12f buffers is built, with clock wires estimated on M5
and a skew bound of 30 ps. The trees behind the clock gates are built
first, so that the trees from the taps balance gated and free branches
together. The ``aclk`` registers lie near the pins, so BUFx4 buffers ahead
of the ``aclk`` tap bring their mean arrival to that of ``clk`` at the slow
corner.

10.1 Bank clocks
----------------

The bank clock gates (``u_read_gate`` and ``u_write_gate`` of each bank)
are kept out of the register tree and get a tree of their own. A branch of
the ``clk`` trunk feeds a spine buffer at the middle of the bank block,
which drives one buffer for each channel of each tier, at the clock pins
of its banks (the top of an upper bank, the foot of a lower one). Each of
these drives the gates of the banks that face its channel: four for a
pair, two for the east bank of a tier, six buffers in all. The gates are sized to ICGx5,
since each drives a bank clock pin of 25 fF alone. Delay buffers ahead of
the spine and ahead of single gates set the lead of each bank clock pin
over the mean arrival of the registers that drive the bank's inputs to
30 ps, within 5 ps, at the fast corner, where the bank's input hold of
50 ps binds. The lead is kept that small so that the bank clock pins and
the registers together stay within the skew target at SS, where the same
tree leads by about 12 ps more. The bank's hold time comes from its
typical-only view, so the lead and the bank's hold are estimates.

10.2 Figures
------------

The figures of the clock tree stage of the release run are listed below,
on estimated wires. Arrivals are taken at the rising edge from the clock
pin, midway between the early and the late arrival, and skew counts
register clock pins only. The insertion delay is the latest arrival.

.. table::

   =====  ======  ==========  ==============  =========
   Clock  Corner  First (ps)  Insertion (ps)  Skew (ps)
   =====  ======  ==========  ==============  =========
   clk    SS           213.0           239.6       26.6
   clk    FF           143.5           161.8       18.3
   aclk   SS           218.4           225.5        7.1
   aclk   FF           139.9           145.0        5.1
   =====  ======  ==========  ==============  =========

The clock report of the routed database measures the same figures on
extracted wires, and fails where they pass the skew and insertion limits
of the specification, for the registers alone and for the registers and
bank clock pins together. On the release run it gave the figures below.

.. table::

   =====  ======  ==========  ==============  =========
   Clock  Corner  First (ps)  Insertion (ps)  Skew (ps)
   =====  ======  ==========  ==============  =========
   clk    SS           208.0           238.3       30.3
   clk    FF           140.8           160.2       19.4
   aclk   SS           217.5           225.0        7.5
   aclk   FF           138.9           144.1        5.2
   =====  ======  ==========  ==============  =========

The bank clock pins lead their input registers by 37.7 to 49.9 ps at SS
and by 26.7 to 34.8 ps at FF, and arrive at 183.0 to 188.2 ps at SS, so
the spread over the register and bank clock pins together is 55.3 ps at
SS and 38.6 ps at FF. In the outline-52 run, with a lead of 40 ps, that
spread was 87.9 ps at SS.

11 Hold repair and ECO
======================

Hold repair after the tree and on the global routes works to a margin of
6 ps. It may use the kit's LVT hold delay cells (HB1 to HB4), which the
platform's don't-use list bars with the other xp cells, so one delay cell
takes the place of a string of buffers. The ECO stage then extracts the
routed wires once, annotates both corners from that extraction, repairs
setup to 0 and hold to 8 ps at FF with the cells already placed held in
place, and routes the changed nets again. The 8 ps leave the 4 to 6 ps
that flat timing at the top can take from the block's hold. In the
release run the ECO added 423 cells, and the final database holds 2,691
hold cells, all of them delay cells.

12 Spare cells and revision tie cells
=====================================

Release 1.1 adds spare cells in the base layers, so that a later fix can be
built by a change of metal alone. They stand in eleven clusters of 27
cells, 297 in all, which is 1.19 % of the 24,912 placed cells of release
1.1. Each cluster holds the mix below. The library has no 2-to-1 mux, so
an AO22 with an inverter of the cluster stands in for one.

.. table::

   ==================  =====  ==========================================
   Cell                Count  Use in a fix
   ==================  =====  ==========================================
   INVx2, INVx4        2, 1   inversion, mux select
   BUFx2, BUFx4        2, 1   buffering of a moved net, hold delay
   NAND2x1, NOR2x1     3, 3   any two-input function with the inverters
   AOI21x1, OAI21x1    2, 2   gating of an enable or a valid
   AOI22x1, OAI22x1    1, 1   two-way select, inverted
   XOR2x1, XNOR2x1     1, 1   compare, parity, polarity fix
   AO22x1              2      2-to-1 mux with an inverter
   DFFHQNx1            2      a register stage or a pipeline fix
   TIEHIx1, TIELOx1    1, 1   a constant for a changed input
   ==================  =====  ==========================================

Every input of a spare is tied to one tie-low cell of its cluster, and
every output is open. The spares, their tie cells and tie nets are marked
do-not-touch, so neither timing and power repair nor removal of dead
logic can take them. The two flops of a cluster have their clock pins
tied low as well, so they are not sinks of the clock tree. A fix cuts the
needed inputs from the tie net and wires the cell in on the metal layers.

The clusters are placed in free sites of the 1.0 placement, with every
cell of 1.0 locked, as listed below. The datapath regions are fences, so
their clusters join the region's group. The other places were chosen on
the 1.0 placement to put the most registers of the sequencer, the
register block and the probe queue within 15 um of a cluster, and then
the lane array and the bank channels.

.. table::

   ===================  ===============  =========================================
   Cluster              Centre (um)      Serves
   ===================  ===============  =========================================
   register_block       20.0, 8.0        register block, AXI4-Lite pins
   sequencer_west       22.0, 36.0       sequencer and probe queue west of the banks
   sequencer_north      22.0, 56.0       probe queue, sequencer north part
   lane_array_west      52.0, 14.0       lane array, sequencer south part
   lane_array_east      84.0, 18.0       lane array east part, row filter feed
   west_channel         52.0, 70.0       bank registers of the west channels
   east_channel         82.0, 50.0       fill writer and bank registers of the east channels
   row_filter           122.0, 18.0      row filter region
   plane_accumulator    122.0, 47.0      plane accumulator region
   normalizer           122.0, 68.0      normalizer region
   output_queue         122.0, 80.0      output queue region, sample pins
   ===================  ===============  =========================================

The spare report (``checks/spare_report.py``, in ``make final-checks``)
reads the final DEF and gives the mix and centre of each cluster and the
share of each unit's registers within 15 um of a cluster. It fails when a
cluster's mix is short, a spare drives a net or has an input off its tie
net, a datapath region holds no cluster, the sequencer or the register
block has less than three quarters of its registers within 15 um, the
spares lie outside 0.8 to 1.5 % of the cells, or a flop is neither a scan
flop nor a spare. In the release run of 1.1 each region holds its
cluster, and 80.0 % of the sequencer's registers and all of the register
block's lie within 15 um of one. The fill writer's registers in the bank
channels are the least covered (59.3 %), because the channels have little
free space.

Each of the 16 revision bits of ID has two tie cells,
``u_reg_block.g_revision[i].u_tie.u_high`` and ``u_low``, kept by name
from the RTL through synthesis and layout. One drives the bit's gate in
the read logic and the other stands open beside it, at most 3.73 um away.
A later revision moves the bit's net from one tie cell to the other, on
M1 and M2 inside the register block. The spare report also reads the
revision back from these connections (0x0101 in release 1.1) and fails if
a bit has not exactly one tie cell driving the read logic.

13 Engineering change of release 1.1
====================================

Release 1.1 is made on the routed database of release 1.0, which the
frozen sources of the checkout build. Its RTL, model and testbench change
is ``eco/1.1/change.patch``, which the build applies to a copy of the
sources under ``build/eco_1_1/src`` before synthesis of that copy. Three
stages (``eco/1.1``) follow the 1.0 finish stage, each saving its
database.

.. table::

   ===========  =====================================================================
   Stage        Work
   ===========  =====================================================================
   eco_patch    The 1.0 and 1.1 netlists are compared endpoint by endpoint; the
                data pins of the 25 changed read-data and response registers leave
                their old cones, whose dead gates are removed back to registers and
                ports; the gates of the new cones are added, joined to the copy of
                each register or port that the old cone read; the spares are added;
                new cells are legalized into free sites with every 1.0 cell locked;
                the touched nets lose their old wires and are routed again
   eco_repair   The routed wires are extracted, and setup and hold are repaired with
                every existing cell locked and do-not-touch, so only buffers are
                added; the changed nets are routed again
   eco_finish   Each 1.0 filler that no new cell covers is put back under its own
                name, the gaps get new fillers, and the rows, wiring and routing
                are checked
   ===========  =====================================================================

The comparison (``flow/eco_cones.py``) hashes each endpoint's cone by cell
and pin back to ports and register outputs, and runs both cones on the
same 4,096 random vectors. Resynthesis changed the form of 2,492 cones,
but only the 11 listed as changed in function by the change request
differ on the vectors, and the step fails if a cone that differs is not
in the patch list. Fourteen patched cones keep their function in 1.1 and
are patched because they now read a revision tie cell. The sign-off
equivalence then proves the final netlist against the 1.1 synthesis.

14 Metal change of release 1.2
==============================

Release 1.2 is made on the routed database of release 1.1 by metal
alone: every cell of 1.1, fill included, stays the same cell in the same
place, and the STATUS logic is built from spare cells of three clusters.
The 1.2 patch (``eco/1.2/change.patch``) goes onto the copy of the 1.1
sources. The synthesized 1.2 netlist is only the reference for the
equivalence check, since no synthesized gate enters the layout.

The spare cells below are used. Inputs are taken off their cluster's tie
net and wired to the nets listed, and outputs drive new nets. The
registers have only an inverted output, so each count, credit and enable
bit is read as its QN net.

.. table::

   ==========================  =======  ==============================================  =================
   Spare                       Cell     Inputs                                          Output
   ==========================  =======  ==============================================  =================
   spare_sequencer_west_06     NAND2x1  count_q[0] QN, count_q[1] QN                    idle_a
   spare_sequencer_west_07     NAND2x1  count_q[2] QN, credit_count_q[0] QN             idle_b
   spare_sequencer_west_09     NOR2x1   idle_a, idle_b                                  idle_c
   spare_sequencer_west_08     NAND2x1  idle_c, credit_count_q[1] QN                    idle_d
   spare_sequencer_west_10     NOR2x1   idle_d, credit_count_q[2] QN                    status_idle
   spare_west_channel_06       NAND2x1  fill_valid_q QN, write_enable_q[0] QN           fill_a
   spare_west_channel_07       NAND2x1  write_enable_q[2] QN, write_enable_q[6] QN      fill_b
   spare_west_channel_09       NOR2x1   fill_a, fill_b                                  fill_c
   spare_west_channel_05       BUFx4    fill_c                                          status_fill_idle
   spare_register_block_06     NAND2x1  araddr[1:0] zero, not araddr[3]                 select_a
   spare_register_block_07     NAND2x1  not araddr[2], araddr[4]                        select_b
   spare_register_block_09     NOR2x1   select_a, select_b                              select_c
   spare_register_block_10     NOR2x1   araddr[5], araddr[6]                            select_d
   spare_register_block_08     NAND2x1  select_c, select_d                              select_e
   spare_register_block_17     OAI22x1  araddr[7], not aresetn (x2)                     select_f
   spare_register_block_00     INVx2    select_f                                        select_g
   spare_register_block_11     NOR2x1   select_e, select_g                              status_select
   spare_register_block_20     AO22x1   status_select, status_idle,                     rdata_q[0] D
                                        old rdata[0] (x2)
   spare_register_block_21     AO22x1   status_select, status_fill_idle,                rdata_q[1] D
                                        old rdata[1] (x2)
   spare_register_block_01     INVx2    old rresp[1]                                    response_n
   spare_register_block_13     AOI21x1  status_select (x2), response_n                  rresp_q[1] D
   ==========================  =======  ==============================================  =================

The address terms come from nets that the 1.1 read logic already has
(the input buffers of ``axi_araddr[7:4]``, the word-aligned decode, the
inverted bits 2 and 3 and an inverted ``aresetn``), so status_select is
the decode of 0x10 in eight gates. It holds ``aresetn`` because the read
data register also loads at a register reset edge, where its data must be
0. At 0x10 the old read data is 0 and the old response is SLVERR, so the
AO22 adds the status bit and the AOI21 clears the response bit only there
(the old response already holds ``aresetn``). In all 21 spare cells are
used, 5 in sequencer_west, 4 in west_channel and 12 in register_block. Revision bits 0 and 1 move to their
other tie cells (``u_low`` of bit 0, ``u_high`` of bit 1), so ID reads
0x59530102.

The change has two stages (``eco/1.2``), each saving its database.

.. table::

   ============  =====================================================================
   Stage         Work
   ============  =====================================================================
   metal_patch   The connections above are made. Nets that lose a pin (the three tie
                 nets, the three old read nets and the revision nets that the gates
                 leave) lose their wires and are routed again on M2 to M4. Nets
                 that only gain a pin keep their wires and are extended on M2 to
                 M4. Every other net keeps its wires
   metal_finish  Timing, rows, wiring and routing are checked, and the spare report
                 lists the cells used; final.odb, final.def and final.v are written
   ============  =====================================================================

Timing repair may use only spare cells and wiring, on paths through the
change. The sign-off ``frozen`` check starts from the 1.1 final DEF and
keeps ports, pins, pin order, outline, the base layers and the clock tree,
and the layers M6 to M9 and V5 to V8. The change alters M1 to M5 and V1 to
V4, nine masks. New wires stay on M2 to M4, but M1 takes the landings of
the new V1 vias at the spare pins, and the router branches five of the
extended nets off their M5 wires with new V4 vias and reroutes the
revision net of bit 0, whose old route had a short M5 jog. Limiting the
change to M2 and M3 left M5 and V4 changed in the same way.


15 Recovery change of release 1.3
=================================

Release 1.3 is made on the routed database of release 1.2 by a change of
all layers that keeps the function, the outline, the banks, the pins, the
clock tree and the spare cells, and leaves every cell that stays in its
place. Its purpose is power and cell area.

15.1 Power at TT
----------------

The power of the 1.2 database with the workload's activity is listed
below by group (``make power-breakdown``, from the sign-off run of 1.2).
Each group holds the whole power of its cells, and the groups add up to
the sign-off's 68.833 mW. The bank figures are estimates, since the banks
have a typical view only.

.. table::

   ===========================  =========  ========
   Group                        1.2 (mW)   1.3 (mW)
   ===========================  =========  ========
   Banks, view                  35.927     35.914
   Banks, allowance             20.000     20.000
   Clock network                2.937      2.922
   Register clock pins          2.672      2.585
   Register data                2.193      2.079
   Logic, by unit               4.783      4.578
   Hold cells                   0.323      0.208
   Total                        68.833     68.286
   ===========================  =========  ========

The logic splits as lane rotator 1.216 mW, row filter 1.130, fill writer
0.934, plane accumulator 0.616, normalizer 0.504 and sequencer 0.286 in
1.2, the rest under 0.1 mW. The standard cells leak 0.059 mW at TT and
0.455 mW at SS (100 C) in 1.2, and 0.030 and 0.226 mW in 1.3. The banks
and the clock network, 85 % of the power, are outside a change of this
kind.

15.2 Hold cells
---------------

The hold cells by class, with the sign-off parasitics, are listed below.
An end's need is the hold slack that it would have at FF without its
chain, negated, counted from the pin that drives the chain.

.. table::

   ====================  =========  ========  ===========  =========  ========  ===========
   Class                 1.2 cells  1.2 ends  1.2 median   1.3 cells  1.3 ends  1.3 median
                                              need (ps)                         need (ps)
   ====================  =========  ========  ===========  =========  ========  ===========
   Bank inputs           926        791       7.6          644        632       0.7
   Inputs, fill          804        268       26.9         503        265       19.8
   Inputs, probe         407        281       23.0         278        326       19.2
   Inputs, AXI           50         25        16.7         10         10        10.8
   Inputs, scan          36         16        13.4         18         14        14.3
   Inputs, resets        2          2         -9.0         1          1         -4.3
   Internal paths        456        375       -12.6        78         82        -18.7
   Scan connections      119        109       -9.6         9          7         -9.7
   Total                 2,800                             1,541
   ====================  =========  ========  ===========  =========  ========  ===========

15.3 Stages
-----------

The change has three stages (``eco/1.3``), each saving its database.

.. table::

   =======  ==========================================================================
   Stage    Work
   =======  ==========================================================================
   unpad    Registers move from LVT to RVT where every path through them keeps
            15 ps of setup at SS, so that the launch of a short path is slower. Each
            hold chain is judged by its worst end: where the end holds at FF by the
            6 ps guard without it, the chain goes. A needed chain of two or more
            cells goes too, to be padded again with fewer cells, and a needed single
            cell stays. The buffer of a padded port chain becomes
            HB4xp67_ASAP7_75t_R where it fits at its own lower left corner with one
            free site to its right and lies within 20 um of its pin. The nets that
            changed are routed again
   recover  Ends under 7 ps at FF are padded with RVT delay cells of any of the four
            sizes, with 18 ps of setup kept and every other cell locked. Data cells
            then move one flavor up (SLVT to LVT, then LVT to RVT), from the most
            setup slack down, where every path through them keeps 15 ps at SS and
            their output slew stays under 290 ps. Moves on paths that fell under the
            floor are taken back, in rounds that read the wires again
   finish   Start fillers that no cell covers go back under their names, and new
            fillers fill the sites that removed cells left; rows, routing and timing
            are checked and the final files written
   =======  ==========================================================================

Latches, clock gates, the clock tree, the spare cells and their ties keep
their cells. The RVT XOR2 and XNOR2 lack some arcs at FF, so they keep
their flavor. Size changes to a smaller drive were tried and left out,
because the router did not close the nets around the smaller cells
(``runs/release_1_3.rst``, Section 5).

16 The 1.2 GHz grade
====================

Release 2.0 lays out the 1.2 RTL anew at a core clock of 833.3 ps. The
floorplan, pins, bank placement, power grid, slice placement, scan and
placement are the 1.0 stages of Sections 3 to 9 run unchanged on the
grade's netlist, so the outline, pins and banks come out as in 1.2. Three
things differ from the path that 1.2 took, each for a reason given below.
The figures of this section are from the 2.0 release run
(``runs/release_2_0.rst``).

16.1 What differs from 1.2
--------------------------

.. table::

   ==========================  =====================================  ==========================================
   Item                        1.2                                    2.0
   ==========================  =====================================  ==========================================
   Synthesis                   1.0 netlist at 888.9 ps, changed by    1.2 RTL at 833.3 ps (19,964 cells,
                               1.1 and 1.2 on the routed database     8.6 % SLVT before layout)
   Spare cells and revision    added after routing by the 1.1         a stage between placement and the tree
   ties                        change                                 places the 297 spares at the 1.1 cluster
                                                                      centres and each open tie on its partner
   Hold repair                 at the tree, after global route and    the same, then the 1.3 rule: chains only
                               on the extracted routed database       where an end needs them at FF
   Flavor                      LVT with SLVT where timing needs it    registers and data cells one flavor up
                                                                      where setup keeps 15 ps (1.3 stages)
   ==========================  =====================================  ==========================================

The placement stage marks the revision tie cells do-not-touch before its
tie repair, and the scan stage keeps them, because both would otherwise
remove the open cell of each bit. The 1.0 netlist has none of these cells,
so the 1.0 layout is unchanged. The spare stage fails when the two cells
of a revision bit stand more than 5 um apart, and placed them 0.32 um
apart.

16.2 Clock tree
---------------

The tree is built by the stage of Section 10 at the shorter period. It
reads 31.3 ps of skew and 253.1 ps of insertion over both clocks at SS,
and 23.9 ps and 170.2 ps at FF (``make clock-report``), within 80 ps and
350 ps. The banks lead their input registers by 42.6 to 60.9 ps at SS and
29.3 to 45.0 ps at FF. The tree is 9.9 ps later at SS than that of 1.2 on
the mean of ``clk`` at the timing views, which the integration notes give
for the top.

16.3 Flavors by unit
--------------------

The cells of the final database by flavor are listed below, each gate
counted to the unit of the registers or bank pins that its output reaches
first (``make power-breakdown``). SLVT stays where the row filter and the
accumulator need it, and the clock tree keeps its SLVT buffers. Release
1.2 had 90.5 % LVT and 9.5 % SLVT.

.. table::

   ======================  ======  ======  =====  =====  ======
   Group                   Cells   RVT     LVT    SLVT   SLVT %
   ======================  ======  ======  =====  =====  ======
   Row filter logic        3,457   1,544   1,363  550    15.9
   Normalizer logic        1,836   998     709    129    7.0
   Plane accumulator       2,800   1,263   1,349  188    6.7
   logic
   Sequencer logic         1,692   1,418   211    63     3.7
   Lane rotator logic      3,339   3,193   85     61     1.8
   Fill writer logic       2,026   1,651   342    33     1.6
   Other logic             2,382   1,680   693    9      0.4
   Registers               4,355   3,999   356    0      0
   Clock network           406     0       97     309    76.1
   Hold cells              1,586   1,585   1      0      0
   Spare cells             275     0       275    0      0
   Total                   24,154  17,331  5,481  1,342  5.6
   ======================  ======  ======  =====  =====  ======

16.4 Hold cells
---------------

The hold cells of the final database by class, with the sign-off
parasitics, are listed below. The first layout of the grade held 2,680
(``runs/grade_1200.rst``, Section 3).

.. table::

   ====================  =====  =====  ===========
   Class                 Cells  Ends   Median need
                                       (ps)
   ====================  =====  =====  ===========
   Bank inputs           582    582    -2.6
   Inputs, fill          448    264    20.3
   Inputs, probe         412    402    18.5
   Inputs, AXI           13     13     13.5
   Inputs, scan          22     14     13.0
   Inputs, sample        1      1      -4.1
   Internal paths        97     99     -20.1
   Scan connections      11     10     -7.3
   Total                 1,586
   ====================  =====  =====  ===========

16.5 Power
----------

The power of the grade's final database with the workload at 833.3 ps is
listed below by the groups of Section 15.1, beside that of 1.2 at
888.9 ps.

.. table::

   ===========================  =========  ========
   Group                        1.2 (mW)   2.0 (mW)
   ===========================  =========  ========
   Banks, view                  35.927     38.242
   Banks, allowance             20.000     20.000
   Clock network                2.937      3.216
   Register clock pins          2.672      2.772
   Register data                2.193      2.108
   Logic, by unit               4.783      5.005
   Hold cells                   0.323      0.216
   Total                        68.833     71.559
   ===========================  =========  ========

Scaled to the shorter period, 1.2's switched power would give 72.0 mW.
The grade spends less on hold cells, register data and leakage, and more
on the clock network, whose tree is built anew.


17 The tall derivative
======================

Release 3.0 lays out the 1.2 function at 888.9 ps in a core of 82.944 x
132.84 um (YUV Texture Sampler Specification, Section 12). The stages
that differ from the 1.125 GHz layout are the floorplan, the pins and the
spare stage in ``tall/``, and its settings are in ``tall/settings.json``.
The other stages are those of ``flow/`` and of releases 1.3 and 2.0. Every
figure of this section is from the final database of the working run,
built from the design files of commit 2ca26f5, and its sign-off run (run
signoff-3.0-working), unless a run is named.

17.1 Arrangement
----------------

The bank block of two tiers of five stands in the middle of the core
(x 9.234 to 77.210 um), with the upper tier against the north edge. The
lone bank of each tier faces east, as in the 1.125 GHz layout. Three
positions of the block were laid out with the same settings through the
clock tree, and then through routing and the sign-off drop check
(``runs/tall_floorplan.rst``). The table below gives the figures that
decided.

.. table::

   ===========  =======  ========  ========  =========  ========  ========
   Arrangement  Wire     Read      Tree      Sequencer  Drop      Drop
                (um)     longest   WNS       to banks   VDD       VSS
                         (um)      (ps)      (um)       (%)       (%)
   ===========  =======  ========  ========  =========  ========  ========
   west         233,643  117.2     +20.3     88.3       1.46      1.66
   centred      231,715  118.6     +19.9     78.3       1.69      1.63
   east         222,890  97.4      +15.9     79.0       2.21      1.65
   ===========  =======  ========  ========  =========  ========  ========

East has the shortest wires, but its north-east bank stands in the die's
corner, 40 um from the nearest VDD bumps, and misses the 2 % drop limit.
Centred and west both meet it, and centred has the shorter wires and the
shorter distance from the sequencer to the banks. The bank block keeps an
offset from the core edge of 0.162 um past a step of 0.432 um, the phase
of the bank pin edges to the M5 tracks that the 1.125 GHz layout has.

17.2 Regions and slice slots
----------------------------

The datapath units lie in bands across the block's width under the lane
array, each sized for its cells at 60 % density. The bands stop at the
block's east edge, 7.9 um short of the core's, which leaves rows for the
port buffers of the sample pins.

.. table::

   ========================  ======  ==========  ==============
   Region                    Cells   Area (um2)  y (um)
   ========================  ======  ==========  ==============
   Row filter                3,560   480.1       40.8 to 52.6
   Plane accumulator         2,961   380.5       31.3 to 40.8
   Normalizer                1,991   281.3       24.3 to 31.3
   Output queue              412     77.3        22.1 to 24.3
   ========================  ======  ==========  ==============

The lane array takes the 51 rows from y 52.65 to 66.42 um under the lower
tier, 10 bit bands of five rows and 40 columns of 1.699 um from x
9.234 um. The slice stage and the slot table are those of Section 7, and
the slots follow the block, so the hand-off slot table of the derivative
(``views/tall/slice_slots.txt``) differs from that of the 1.125 GHz
layout by the block's offset. In the final database 320 of 320 lane
registers lie within 2 um of their slot.

17.3 Power grid and drop
------------------------

The grid is that of Section 5, unchanged: its straps and mesh are laid
over the whole core by pitch and offset. The bump array of the
specification puts six VDD and six VSS pads over the tall die, with 19 and
24 feed points under them (``signoff/yuv_sampler_3_0.power.toml``, written
by ``flow/bump_sources.py`` from the placed DEF). The sign-off drop is
1.69 % on VDD and 1.63 % on VSS, against 1.56 % and 1.51 % for 2.0 in the
wide die, because the banks of the upper tier stand 20 to 35 um from the
nearest VDD bumps.

17.4 Clock tree
---------------

The trunk of ``clk`` runs from the corner pin to a tap at (36.3, 60.4) um,
under the middle of the lane array, and that of ``aclk`` to the register
block at (24.8, 5.3) um. The bank spine has six buffers, one at the pin
edge of each channel and of each lone bank. The figures below are from
the own clock report on the final database.

.. table::

   ======  ========  ===========  ===========  =================
   Corner  Skew      Insertion    Bank lead    Sequencer path
           (ps)      (ps)         (ps)         launch, capture
   ======  ========  ===========  ===========  =================
   SS      26.2      257.5        36.7 to      262.4, 228.7 ps
                                  54.2
   FF      20.0      172.4        27.7 to      n/a
                                  35.6
   ======  ========  ===========  ===========  =================

The sequencer's worst setup path at SS runs from ``sum_row_weight_q`` to
the plane accumulator's ``product_even_q`` (18 cells, +20.4 ps at
sign-off's parasitics). Its capture register is clocked 33.7 ps before its
launch register. Both are clocked through a clock gate of their own unit
(``u_sum_gate`` and ``u_pair_gate``), and the gate of the accumulator
gets the edge 34.1 ps before that of the sequencer. In 2.0 the worst such
path was captured 41 ps early. The tree was kept,
since every sequencer path meets setup with 20 ps or more.

17.5 Flavors by unit
--------------------

The cells of the final database by flavor are listed below, each gate
counted to the unit of the registers or bank pins that its output reaches
first (``make power-breakdown``).

.. table::

   ======================  ======  ======  =====  =====  ======
   Group                   Cells   RVT     LVT    SLVT   SLVT %
   ======================  ======  ======  =====  =====  ======
   Row filter logic        3,270   1,708   1,222  340    10.4
   Normalizer logic        1,792   995     683    114    6.4
   Plane accumulator       2,761   1,285   1,337  139    5.0
   logic
   Sequencer logic         1,674   1,386   246    42     2.5
   Fill writer logic       2,075   1,918   127    30     1.4
   Lane rotator logic      3,188   3,182   4      2      0.1
   Other logic             2,358   1,662   694    2      0.1
   Registers               4,355   4,252   103    0      0
   Clock network           446     0       97     349    78.3
   Hold cells              1,582   1,582   0      0      0
   Spare cells             275     0       275    0      0
   Total                   23,776  17,970  4,788  1,018  4.3
   ======================  ======  ======  =====  =====  ======

The own check counts 1,018 SLVT cells in 23,057 placed standard cells
(4.4 %), since it leaves out the 719 tie cells that the table counts by
group.

17.6 Hold cells
---------------

The hold cells of the final database by class, with the sign-off
parasitics, are listed below beside those of 2.0 (Section 16.4).

.. table::

   ====================  =====  =====  ===========  =====
   Class                 Cells  Ends   Median need  2.0
                                       (ps)         cells
   ====================  =====  =====  ===========  =====
   Bank inputs           764    740    -1.4         582
   Inputs, fill          244    220    13.7         448
   Inputs, probe         281    310    9.4          412
   Inputs, AXI           22     15     15.3         13
   Inputs, scan          18     13     1.3          22
   Inputs, sample        0      0      n/a          1
   Internal paths        237    247    -15.6        97
   Scan connections      16     12     -7.6         11
   Total                 1,582                      1,586
   ====================  =====  =====  ===========  =====

The derivative has 182 more chains at the bank inputs and 140 more on
internal paths than 2.0, and 335 fewer at the probe and fill inputs. The
causes of these shifts were not traced.

17.7 Spare cells
----------------

The eleven clusters of Section 12 stand at centres that the spare stage
takes from the placed units. Every datapath band holds its cluster at its
middle, and the sequencer's two clusters stand where they reach the most
of its registers that the other clusters leave out. The spare report of
the final database gives 83.3 % of the sequencer's registers and all of
the register block's within 15 um of a cluster.

.. table::

   ===================  ======  ======
   Cluster              x (um)  y (um)
   ===================  ======  ======
   Register block       24.5    5.1
   Sequencer, first     6.9     48.8
   Sequencer, second    78.5    61.9
   Lane array, west     27.4    59.2
   Lane array, east     57.2    59.0
   West channel         24.2    84.5
   East channel         53.7    118.4
   Row filter           43.1    46.7
   Plane accumulator    43.0    36.0
   Normalizer           43.0    27.8
   Output queue         43.1    23.1
   ===================  ======  ======

17.8 Power
----------

The power of the derivative's final database with the workload at
888.9 ps is listed below by the groups of Section 15.1, beside that of
1.2.

.. table::

   ===========================  =========  ========
   Group                        1.2 (mW)   3.0 (mW)
   ===========================  =========  ========
   Banks, view                  35.927     35.864
   Banks, allowance             20.000     20.000
   Clock network                2.937      3.181
   Register clock pins          2.672      2.591
   Register data                2.193      1.993
   Logic, by unit               4.783      4.108
   Hold cells                   0.323      0.209
   Total                        68.833     67.945
   ===========================  =========  ========

The derivative spends less on logic and hold cells, since it was
synthesized and laid out with the flavor recovery of 1.3, and more on the
clock network, whose trunk is longer in the tall die.

18 The register-file derivative
===============================

Release 4.0 lays out the 1.2 function with each bank built from two
64-word macros, twenty in all, in a core of 153.792 x 96.12 um (YUV
Texture Sampler Specification, Section 13). The stages that differ from
the 1.125 GHz layout are the floorplan, the pins, the power grid and the
spare stage in ``rf64/``, and its settings are in ``rf64/settings.json``.
The other stages are those of ``flow/`` and of releases 1.3 and 2.0, with
the tree stage counting two clock gates for each macro. Every figure of
this section is from the final database of the working run, built from
the design files of commit bd449fa, and its sign-off run (run
signoff-4.0-working), unless a run is named.

18.1 Arrangement
----------------

The twenty macros stand in two tiers of ten against the north edge, five
facing pairs to a tier, and the block of 148.976 um stands centred in the
core from x 4.482 um. The two halves of a bank face each other across a
channel of 13.024 um, and the lower tier stands 72 nm under the upper
one. Two assignments of banks to these places were laid out through the
tree with the same settings (``runs/rf64_floorplan.rst``). The table below
gives the figures of the second comparison, made with the final scripts.

.. table::

   ===========  =======  ========  ========  ==========  ==========  ========
   Arrangement  Wire     Tree WNS  Hold      Read path   Read path   Drop VDD
                (um)     (ps)      cells     placement   tree        estimate
                                             (ps)        (ps)        (%)
   ===========  =======  ========  ========  ==========  ==========  ========
   stacked      304,895  +16.8     1,517     +85.7       +170.9      1.35
   facing       298,109  +17.9     1,518     +140.0      +185.2      1.35
   ===========  =======  ========  ========  ==========  ==========  ========

Facing leads on setup after the tree, on the read paths and on wire
length, and was chosen. Both use the same places, so the drop and the
distance from a pin edge down to the lane array (29.7 um on average) are
the same.

18.2 Regions and slice slots
----------------------------

The row filter, plane accumulator and normalizer lie in bands across the
block's width under the lane array, each sized for its cells at 60 %
density, and stop 3.24 um short of the core's east edge. The output
queue takes a block of 29.8 x 4.32 um at the east end under the
normalizer's band, beside the sample pins, since a band 149 um long put
28 of the 48 sample pins 50 to 131 um from their registers.

.. table::

   ========================  ======  ==========  ===============  ==============
   Region                    Cells   Area (um2)  x (um)           y (um)
   ========================  ======  ==========  ===============  ==============
   Row filter                3,558   478.6       4.5 to 152.7     21.9 to 27.3
   Plane accumulator         2,891   376.0       4.5 to 152.7     17.6 to 21.9
   Normalizer                1,917   270.9       4.5 to 152.7     14.3 to 17.6
   Output queue              411     77.3        122.9 to 152.7   10.0 to 14.3
   ========================  ======  ==========  ===============  ==============

The lane array takes the 51 rows from y 27.27 to 41.04 um under the lower
tier, 10 bit bands and 40 columns of 3.724 um from x 4.482 um, so a
rotation spans the block's 149 um. In the final database 320 of 320 lane
registers lie within 2 um of their slot.

18.3 Power grid and drop
------------------------

The grid is that of Section 5 with the M8 and M9 mesh starting with VDD,
so that the mesh has a VDD strap under the east core edge as under the
west one (specification, Section 13.6). The bump array puts 8 VDD and 6
VSS pads over the die, with 27 and 21 feed points under them
(``signoff/yuv_sampler_4_0.power.toml``). The twenty macros draw 60.5 of
the block's 75.1 mW, 3.0 mW each. The sign-off drop at the four
placements of the bump array is listed below (runs bump-placements-4.0).

.. table::

   ===================  ======  ======  =====================================
   Bump origin (um)     VDD     VSS     Worst instance
                        (%)     (%)
   ===================  ======  ======  =====================================
   (0, 0), configured   1.32    1.30    bank 1, half 0 (VDD)
   (20, 0)              1.46    1.49    bank 0, half 0 (VSS)
   (0, 20)              1.23    1.29    bank 4, half 1 (VSS)
   (20, 20)             1.22    1.09    bank 1, half 0 (VDD)
   ===================  ======  ======  =====================================

Every placement meets the 2 % limit with 0.5 points or more to spare. The
own estimate read 1.35 % and 1.23 % on the placed database at the
configured placement.

18.4 Clock tree
---------------

The trunk of ``clk`` runs from the corner pin to a tap at (67.0, 37.6) um,
under the middle of the lane array, and that of ``aclk`` to the register
block at (28.1, 4.0) um. The bank spine has ten buffers, one at the pin
edge of each channel in each tier, each driving the four gates of the two
macros that face it. The figures below are from the own clock report on
the final database.

.. table::

   ======  ========  ===========  ===============
   Corner  Skew      Insertion    Bank lead
           (ps)      (ps)         (ps)
   ======  ========  ===========  ===============
   SS      25.2      259.1        44.5 to 56.1
   FF      19.7      173.1        28.5 to 36.1
   ======  ========  ===========  ===============

18.5 Pin distances
------------------

The distance from each pin to the first cell of its input net or the last
cell of its output net is listed below by port group (``python3
checks/port_distances.py``). Nineteen reserved AXI4-Lite data inputs
reach no cell.

.. table::

   ============  ======  ==========  ========  ===========
   Ports         Pins    Median      Max       Over 30 um
                         (um)        (um)
   ============  ======  ==========  ========  ===========
   ``probe_*``   151     9.5         44.7      4
   ``fill_*``    270     9.1         69.6      7
   ``sample_*``  48      6.9         37.3      1
   ``axi_*``     79      3.4         11.9      0
   ``scan_*``    33      34.0        125.2     19
   Clocks        2       1.9         1.9       0
   Resets        2       2.6, 36.1   36.1      1
   ============  ======  ==========  ========  ===========

The pins over 30 um have these reasons, and the own check passes only
for them (``RF64_FAR_PINS`` in the Makefile).

- Scan (19): the scan stage stitches each chain over the registers of its
  part of the die and ends it where its last register stands, while the
  scan pins stand together at the south edge. Shift runs at 5 ns with
  budgets of 2.25 ns, and every chain shifts.
- Fill (7): the tiers stand 56 um tall against the north edge, so every
  fill net runs down a channel to the rows under them. The handshake and
  address pins stand over the middle channel, 48 to 70 um above the fill
  register (``fill_valid``, ``fill_ready``, ``fill_plane``), and four data
  bits reach their write register in a channel 31 to 39 um away.
- Probe (4), ``rst_n`` and ``sample_ready``: the placer put the port
  buffer beside the register that it feeds, 33 to 45 um along the rows
  from the pin.

In 3.0, 14 of the 48 sample pins stood over 30 um from their cells.

18.6 Hold cells
---------------

Each bank of the derivative is built from two 64-word macros, and the nets
to the bank input pins reach two macro pins each at the median, against
one in 3.0. The 20 macros have 1,560 timed input pins, against 800 for the
ten macros of 3.0, since the write masks are tied high and are not timed.
The view of the 64-word macro gives every input pin a hold time of 50 ps,
as that of the 128-word macro does. The figures of this section are at FF
and come from ``flow/hold_trace.tcl`` (``make hold-trace``), run on the
stage databases of the derivative and of 3.0, and on each final database
with its sign-off parasitics.

The tree stage sets the lead of each bank clock pin over the mean arrival
of the registers that drive the bank's inputs (Section 10.1). The lead of
each bank at FF is listed below as the range over the read and write clock
pins of its macros, at the tree stage on estimated wires and on the final
database with the sign-off parasitics.

.. table::

   ====  ==============  ===============  ===============
   Bank  4.0 tree (ps)   4.0 final (ps)   3.0 final (ps)
   ====  ==============  ===============  ===============
   0     29.7 to 30.1    32.6 to 32.9     29.7
   1     29.8 to 30.3    32.5 to 33.0     31.1 to 31.2
   2     29.9 to 30.3    31.3 to 31.8     34.6
   3     28.9 to 29.2    32.6 to 32.9     29.2 to 29.3
   4     26.7 to 26.9    29.2 to 29.5     27.0 to 27.5
   5     27.0 to 27.1    27.8 to 28.1     34.0 to 35.1
   6     27.5 to 27.7    28.3 to 28.6     35.0 to 35.3
   7     28.7 to 28.9    29.0 to 29.2     33.3 to 34.6
   8     33.0 to 34.1    34.5 to 35.7     32.1 to 33.5
   9     29.8 to 30.0    33.8 to 34.1     34.3
   ====  ==============  ===============  ===============

A hold check takes the launch at the early arrival of the register's clock
and the capture at the late arrival of the bank's, and the derates of the
constraints part the two, so the check sees less than the lead. The launch
less the capture of each bank input pin has a median of 7.5 ps at the tree
stage and 11.0 ps on the final database, against 11.1 and 13.8 ps in 3.0.

To find what the lead and the placement leave to the hold cells, every
hold chain of the tree stage's database was taken out and the bank input
pins were timed again with the stage's own placement estimates. The
medians of the parts of each pin's worst hold path are listed below. The
medians of the parts do not add up to the median slack.

.. table::

   ===============================  ============  ==========
   Part                             4.0           3.0
   ===============================  ============  ==========
   Launch clock, early (ps)         156.0         152.8
   Clock to output (ps)             32.3          31.4
   Data path to the bank pin (ps)   29.8          16.4
   Capture clock, late (ps)         149.4         141.1
   Bank hold time (ps)              50.0          50.0
   Uncertainty less pessimism (ps)  5.7           5.7
   Slack (ps)                       14.3          2.6
   Pins under 6 ps                  58 of 1,560   607 of 800
   Pins under 0 ps                  0             257
   ===============================  ============  ==========

The data path of 4.0 is 13.4 ps longer, on nets that run to two macros,
and more than makes up for a launch less capture that is 3.6 ps shorter. Without hold cells no bank input pin of 4.0 fails hold, and 58
are under the 6 ps margin of the tree stage's repair. In all, 1,026 hold
ends of the tree database are under that margin. The stage's repair
reported 1,025, so the database with its chains taken out stands for the
one that the repair started from.

The bank input cells and the ends behind them at each stage database are
listed below, with the parasitics that the stage's own hold repair used.

.. table::

   ==========  ======================  =========  ========  =========  ========
   Stage       Parasitics of           4.0 cells  4.0 ends  3.0 cells  3.0 ends
               the repair
   ==========  ======================  =========  ========  =========  ========
   Clock tree  placement estimates     569        974       774        773
   Route       global route estimates  576        981       932        790
   ECO         extracted               586        991       933        790
   Unpad       extracted               381        760       546        546
   Recover     extracted               414        793       764        740
   ==========  ======================  =========  ========  =========  ========

The finish stage changes none of them. Of the 414 bank input cells of the
final database, 381 were put in at the tree stage and 33 by the recovery.
In 3.0, 546 of the 764 come from the tree stage.

The tree stage's repair was run again on its database with every chain
taken out. It put 574 cells ahead of bank pins, close to the 569 of the
stage, and 115 when it was held to the ends that miss the 6 ps margin. The
other 459 pad ends that already meet the margin, which the repair does by
default. The same runs on 3.0 give 776 and 628 cells.

The unpad stage of the recovery takes out a chain whose ends would hold by
6 ps without it. It counts the chain's delay from the pin that drives the
chain, as the hold report does. That delay includes the wire to the two
bank pins, and the driver is faster with a hold cell as its only load, so
the need is overstated. On the final database with placement estimates,
the 793 ends behind a chain have a median slack of -1.6 ps without their
chains when counted that way, and 22.5 ps, with a least of 12.6 ps, when
the chains are taken out. For that reason the unpad stage kept 381 single
cells at the bank inputs, although only 57 of their 760 ends were under
the margin at the tree stage.

The hold cells of the final database by class, by the hold report with
the sign-off parasitics, are listed below beside the cells of 3.0, 2.0 and
1.2 (Sections 17.6, 16.4 and 15.2).

.. table::

   ====================  =====  =====  ===========  =====  =====  =====
   Class                 Cells  Ends   Median need  3.0    2.0    1.2
                                       (ps)         cells  cells  cells
   ====================  =====  =====  ===========  =====  =====  =====
   Bank inputs           414    793    -1.8         764    582    926
   Inputs, fill          342    252    -4.6         244    448    804
   Inputs, probe         359    339    17.6         281    412    407
   Inputs, AXI           19     18     10.2         22     13     50
   Inputs, scan          20     13     9.3          18     22     36
   Inputs, sample        1      1      0.1          0      1      0
   Inputs, resets        0      0      n/a          0      0      2
   Internal paths        252    254    -16.8        237    97     456
   Scan connections      9      8      -8.9         16     11     119
   Total                 1,416                      1,582  1,586  2,800
   ====================  =====  =====  ===========  =====  =====  =====

The bank input class has 350 fewer cells than in 3.0 on 53 more ends.
Taken out of the final database, the chains leave the bank input ends
behind them a median slack of 22.5 ps in 4.0 and 10.9 ps in 3.0 on
placement estimates, with 124 ends of 3.0 and none of 4.0 under the 6 ps
margin.

The slack without chains is measured on placement estimates only, since
extracted and sign-off parasitics belong to the nets with their chains.
On the final database with its chains, these estimates give the bank
input pins a median slack of 43.9 ps, against 48.7 ps with the sign-off
parasitics. The bank's hold time comes from its typical-only
view.

18.7 Spare cells
----------------

The eleven clusters stand at centres that the spare stage takes from the
placed units: the second channel from the west in the lower tier and the
fourth in the upper tier, and the sequencer's two clusters where they
reach the most of its registers that the other clusters leave out. The
spare report of the final database gives 84.2 % of the sequencer's
registers and all of the register block's within 15 um of a cluster.

.. table::

   ===================  ======  ======
   Cluster              x (um)  y (um)
   ===================  ======  ======
   Register block       27.9    4.0
   Sequencer, first     18.4    27.4
   Sequencer, second    57.0    14.2
   Lane array, west     44.5    33.8
   Lane array, east     109.7   33.8
   West channel         49.2    56.2
   East channel         108.8   84.3
   Row filter           78.6    24.6
   Plane accumulator    78.6    19.7
   Normalizer           78.6    15.9
   Output queue         137.8   12.2
   ===================  ======  ======

18.8 Power
----------

The power of the derivative's final database with the workload at
888.9 ps is listed below by the groups of Section 15.1, beside that of
1.2 (``make power-breakdown`` with the derivative's limits).

.. table::

   ===========================  =========  ========
   Group                        1.2 (mW)   4.0 (mW)
   ===========================  =========  ========
   Banks, view energy           34.638     33.873
   Banks, leakage               1.289      2.578
   Banks, allowance             20.000     24.000
   Clock network                2.937      3.588
   Register clock pins          2.672      2.602
   Register data                2.193      2.157
   Logic, by unit               4.783      6.116
   Hold cells                   0.323      0.217
   Total                        68.833     75.130
   ===========================  =========  ========

The banks' view energy is their clock pins' and output nets' at the
workload, and their leakage is that of the view, 128.9 uW a macro of
either size. The twenty macros clock as often as the ten of 1.2, one for
each access, so their view energy is about the same, while their leakage
is twice that of ten and their allowance is 24 mW against 20 mW. The clock network drives forty bank gates and a trunk across the
wider die. The logic spends 6.12 mW against 4.11 mW in 3.0 (Section
17.8). Of the difference, 1.34 mW is the lane rotator's (2.29 against
0.95 mW), whose rotation spans the 149 um block rather than 68 um, and
0.21 mW the banks' read select. The total is 75.13 mW against the goal
of 77.0 mW.


19 Release 3.1, the tall derivative's supply
============================================

Release 3.1 lays out the 3.0 netlist again in the 3.0 outline and pins,
so that its static drop meets 2 % wherever the chip's bump array falls
over it. The stages that differ from 3.0 are the floorplan, the pins and
the power grid in ``tall_3_1/``, with the settings in
``tall_3_1/settings.json``; the spare stage is that of ``tall/``. Every
figure of this section is from the final database of the working run,
built from the design files of commit 5806ddb, and its sign-off run (run
signoff-3.1-working), unless a run is named. The derivation of each
change from the drop of 3.0 is in ``runs/tall_supply.rst``.

19.1 Tiers
----------

The arrangement of the banks is that of Section 17.1, with both tiers
16.2 um lower. The upper tier stands from y 85.2 to 118.8 um and the lower
one from 51.576 to 85.176 um. In 3.0 the upper tier stood against the
north edge, so at a shift of 20 or 30 um in y, where the top bump row
falls off the die, it was fed from below only. Lowered, it has a bump row
over it or within 16 um above it at every shift. The lane array and the
four bands of Section 17.2 move down with the tiers and keep their
widths and densities, so the bands end at y 5.9 um and leave a strip of
rows at the south edge for the register block beside its pins. The 16 um
above the upper tier hold the fill register and the other logic that the
placer draws to the fill pins.

A lower drop was placed as a candidate (21.6 um). Its bands then had to
span the core, and the register block, pushed into the west column,
spread until the spare stage's reach check failed (71.6 % of its
registers within reach against 75 %).

19.2 Power grid
---------------

The grid is that of Section 6 with two changes, listed below beside 3.0.

.. table::

   ===============  =====================================  ==========================================
   Layer            3.0                                     3.1
   ===============  =====================================  ==========================================
   M6 straps        0.288 um at 4.32 um, 6.7 % a rail       0.608 um at 2.88 um, 21.1 % a rail
   M7 straps        0.544 um at 8.64 um, 6.3 % a rail       0.608 um at 2.88 um, 21.1 % a rail
   M8, M9 mesh      2 um straps 1 um apart, 6 um pitch      the same, ending in an edge pair at the
                                                            north (M8) and east (M9) core edges
   ===============  =====================================  ==========================================

Sign-off takes M6 and M7 at about the sheet resistance of M8 and M9 (0.4
ohm a square), so a fifth of each layer for each rail adds about a third
to the lateral conductance that the mesh alone gives. The layout deck
allows at most 0.64 um on M6 and M7 and no width of an even number of
32 nm tracks, so the straps are 0.608 um (19 tracks). They take 27 % of
the M6 and 30 % of the M7 routing resource (global route resources of
160,780 and 168,676 against 221,147 and 241,076); global route at
placement used 22 % of M6 and 13 % of M7 and overflowed nowhere.

The edge pair is one strap of each rail, 0.75 um wide and 1 um apart,
within the last 2.9 um of the core. In 3.0 the last M9 straps were VSS at
x 81.16 um and VDD at 84.16 um, so an east pad centred 0.9 to 3.9 um
beyond the die edge (x 88.2 to 91.2 um) fed VDD only, and the north row of
a shift of 20 um fed neither rail. The pair is fed by a pad of either
rail centred up to 2.9 um beyond the die edge. It replaces the last 2 um
strap of each rail at those edges. The west and south edges keep both
rails within 7 um of the core edge and are unchanged.

19.3 Drop over the array
------------------------

The bump array of the specification gives 19 VDD and 24 VSS feed points
as configured (``signoff/yuv_sampler_3_1.power.toml``). The sign-off drop
as configured is 0.90 % (6.27 mV of 14 mV), against 1.69 % in 3.0. The
drop at the 32 placements of the array is given in the integration
notes, Section 16.

19.4 Clock tree, hold and power
-------------------------------

The tree is built by the stage of Section 17.4. At SS the core skew is
19.0 ps and the insertion delay 238.9 ps, and at FF 15.6 and 160.7 ps.
The bank clock pins lead their registers by 38.6 to 47.6 ps at SS. The
final database holds 1,148 hold buffers against 1,582 in 3.0, of which
404 are at the bank inputs, 306 on the fill inputs and 246 on the probe
inputs. The power at the workload is 67.75 mW (3.0: 67.94 mW), of which
55.78 mW is the banks', and the cell area is 3,645.7 um2 (3,673.9 um2).

19.5 Pin distances
------------------

The distance from each pin to the first cell of its input net or the last
cell of its output net is listed below by port group.

.. table::

   ============  ======  ==========  ========  ===========  ===========
   Ports         Pins    Median      Max       Over 30 um   3.0
                         (um)        (um)
   ============  ======  ==========  ========  ===========  ===========
   ``probe_*``   151     7.0         26.3      0            9
   ``fill_*``    270     4.7         84.6      2            7
   ``sample_*``  48      46.2        95.8      30           14
   ``axi_*``     79      6.2         28.1      0            0
   ``scan_*``    33      38.6        79.3      23           17
   Clocks        2       1.9, 2.2    2.2       0            0
   Resets        2       2.8, 2.0    2.8       0            0
   ============  ======  ==========  ========  ===========  ===========

The pins over 30 um have these reasons, and the own check passes only
for them (``TALL31_FAR_PINS`` in the Makefile).

- Sample (30): the pins stand where 3.0 put them, beside the middle of
  its output queue band (y 12.0 to 34.5 um on the east edge), and that
  band now stands 16.2 um lower and spans the bank block's 68 um. The
  output registers nearest the west end of the band lie 46 to 96 um from
  their pins. The sample port budget (400 ps) holds at SS.
- Scan (23): as in Section 18.5, each chain ends where its last register
  stands, while the scan pins stand together at the south edge. Shift
  runs at 5 ns.
- Fill (2): the port buffer of ``fill_ready`` stands in the west column
  at y 56 um, beside the gate that takes the ready through the reset and
  the fill enable, 84.6 um from its pin, and ``fill_plane`` reaches its
  register 31.1 um away.

20 Release 1.4, edge straps
===========================

Release 1.4 changes M8, M9 and the V7 and V8 arrays of the routed 1.3
database and nothing else (YUV Texture Sampler Specification, Section 15).
The supply stage reads the die and the straps of both rails by query and
writes the grid back with an edge strap at each edge, so it applies
unchanged to the 2.0 database of the same outline.

20.1 Straps
-----------

The new straps and the straps that make room for them are listed below,
in um from the die's lower-left corner.

.. table::

   =====  =====  ======================  ==========================================
   Edge   Rail   New strap               Changed strap of the start
   =====  =====  ======================  ==========================================
   North  VSS    M8, y 86.23 to 86.98    none, 1.07 um above the last VDD strap
   South  VDD    M8, y 0.50 to 1.25      first VSS M8 strap now from y 2.25
   East   VDD    M9, x 136.13 to 136.88  last VSS M9 strap now to x 135.13
   West   VDD    M9, x 0.50 to 1.25      first VSS M9 strap now from x 2.25
   =====  =====  ======================  ==========================================

The straps of the new strap's rail on the crossing layer are drawn out
over it (23 VSS M9 straps to the north strap, 24 VDD M9 straps to the
south strap, 14 VDD M8 straps to each of the east and west straps), and
every crossing of a rail's straps gets a via array of the start's pattern
sized to the overlap: 434 V7 and 705 V8 arrays. M8 and M9 keep 1 um
between straps and 0.5 um to the die edge, so two blocks that abut keep
the 1 um between their straps, and a neighbour must keep its own M8 and
M9 0.5 um from the shared edge.

20.2 Drop over the array
------------------------

The windows of pad positions in which a rail loses an overhanging row or
column are given in ``runs/supply_1_4.rst`` (Section 2). The north strap
takes the VSS misses of 1.3 at a shift of 10 um in y. Where the top row
lies beyond the reach of any strap, the drop rests on the rows below and
stays over the limit at some shifts (YUV Sampler Integration Notes,
Section 16).
