====================================
YUV Texture Sampler Specification
====================================

1 Design
========

The ``yuv_sampler`` block is the complete sampler of one texture unit. It
takes a decoded probe, assembles the probe's luma and chroma footprints from
a staging buffer of ten SRAM banks, filters each footprint with a box-tent
filter, normalizes the three sums and returns Y, Cb and Cr with the probe's
tag. It accepts one probe every six core cycles, and returns each sample 19
cycles after its probe is accepted when nothing else is in flight.

The block is hardened as one flat ASAP7 block at 1.125 GHz (888.9 ps) at the
slow corner (SS, 0.63 V, 100 C). It holds ten 128x64 1R1W SRAMs
(``fakeregfile_128x64``) and about 26,000 placed standard cells (Section 8).
The ports, registers and the outcome of every request that meets another
are given in YUV Sampler Ports and Registers.

The surface is two-plane 4:2:0. A texel is 10 bits held in the upper bits of
a 16-bit container (P010). The luma plane holds texels and the chroma plane
holds CbCr pairs, Cb in the even container and Cr in the odd one.

2 Footprints and filter
=======================

2.1 Footprint
-------------

Each probe carries one footprint for each plane, given by its origin
(x0, y0), its width W and height H, four edge fractions (f_left, f_right,
f_top, f_bottom, each an 8-bit count of 1/256) and a reciprocal (an unsigned
0.16 fraction). Sizes are coded as the size minus one, so every code is a
legal size. The limits are listed below.

.. table::

   ================  ===================  ================
   Quantity          Luma                 Chroma
   ================  ===================  ================
   Column unit       texel                CbCr pair
   Columns in row    40                   20
   Origin x          0 to 63, mod 40      0 to 31, mod 20
   Width W           1 to 16              1 to 8
   Height H          1 to 8               1 to 4
   ================  ===================  ================

Column i (0 <= i < W) of the footprint is column (x0 mod X + i) mod X of the
tile row, where X is the row's column count, and row j (0 <= j < H) is tile
row (y0 + j) mod R, where R is the plane's row count. The window is
therefore circular in both directions.

2.2 Weights
-----------

Each column and row has an integer weight in units of 1/256. For a
footprint at least two columns wide, the first column has weight f_left,
the last f_right and every other 256. A footprint one column wide has the
single weight f_left, and f_right is not used. Rows are weighted the same
way by f_top and f_bottom, and a footprint one row high has the single
weight f_top. Fractions of 0 and 255 are used as given, so a fraction of 0
removes its column or row.

2.3 Sums and result
-------------------

For a texel value t(i, j) the plane sum is

   S = sum over j of ( wv(j) * sum over i of ( wh(i) * t(i, j) ) )

computed exactly. Luma gives one sum (Y). Chroma gives two with the same
weights, one over the Cb values of the pairs and one over the Cr values.
Each sum is multiplied by the plane's reciprocal, giving the exact product
P = S * recip, and the result is P / 2^32 rounded once to the nearest
integer with ties to even, then clamped to 1023. A reciprocal of 0 gives 0.
A plane disabled in the probe's copy of the enables keeps its issue
cycles, reads no bank in them and returns 0 for its results.

The widths below follow from the limits, for luma. A chroma row sum is one
bit narrower (21 bits) and a chroma plane sum two bits narrower (31 bits).

.. table::

   ==============  ==========================================  ====================  ====
   Quantity        Definition                                  Bound                 Bits
   ==============  ==========================================  ====================  ====
   Texel           container bits [15:6]                       1023                  10
   Row sum         sum of wh(i) t(i, j)                        16 x 256 x 1023       22
   Plane sum       sum of wv(j) times the row sums             8 x 256 x 2^22        33
   Product         S x recip                                   2^33 x 2^16           49
   Result          P / 2^32, nearest even, clamped             1023                  10
   ==============  ==========================================  ====================  ====

A product that rounds above 1023 is clamped, so the reciprocal's accuracy is
the caller's.

3 Staging buffer
================

3.1 Layout
----------

The staging buffer is ten banks of 128 words of 64 bits. A word holds four
containers, container k in bits [16k+15:16k]. A tile row is ten words, one
in each bank, so it holds 40 luma texels or 20 CbCr pairs. Texel x of a
luma row lies in word x div 4, container x mod 4. Pair x of a chroma row
lies in word x div 2, with Cb in container 2 (x mod 2) and Cr in container
2 (x mod 2) + 1.

Each plane has a base address, a row count R = 2^ROWS_LOG2 (2 to 128) and a
skew (0 to 9), set in the register block. Word w of tile row r lies in bank

   b = (w + 5 r' + skew) mod 10,   at address base + r',   where r' = r mod R

Because R is a power of two, r and r' have the same parity. A footprint row
spans at most five consecutive words (16 texels from any texel offset, or 8
pairs from any pair offset). Rows r and r + 1 are skewed by five banks, so
their five-word spans fall in distinct banks and together cover all ten.
One read of every bank therefore returns two adjacent footprint rows. A
step of two rows moves the bank rotation by ten, so the rotation of a plane
is the same for all of a probe's row pairs and only the addresses step.

3.2 Fill and read ordering
--------------------------

A fill is written two edges after its acceptance. A probe reads its first
row pair three edges after its acceptance, and later if it waits in the
queue, so it sees every fill accepted at its own acceptance edge or before.
A fill accepted later may or may not be seen, read by read, and a later
read of a word never sees an older fill than an earlier read of the same
word. A probe reads a word more than once when a plane has fewer rows than
the footprint or planes overlap. An SRAM read and write of one word at one
edge return the old word.

4 Pipeline
==========

4.1 Stages
----------

A probe takes six issue cycles whatever its footprint: four luma row pairs
(footprint rows 0 to 7) and then two chroma row pairs (rows 0 to 3). Rows
beyond the footprint's height are weighted by zero, so the latency
is fixed. The stages of a probe that meets no contention are listed below,
counted in edges from the edge that accepts it.

.. table::

   ========  ======================================================================
   Edge      Stage
   ========  ======================================================================
   0         probe accepted into the probe queue
   1         setup: rotation, texel shift, lane weights, edge lanes, bank addresses
   2 to 7    issue: bank addresses and read enables registered, one row pair a cycle
   3 to 8    SRAM read
   4 to 9    word rotation registers
   5 to 10   lane registers, 32 lanes of 10 bits
   6 to 11   row filter, first stage (edge products, partial interior sums)
   7 to 12   row filter, second stage (row sums)
   8 to 13   vertical weighting
   9 to 14   plane accumulation
   13 to 18  normalizer, three stages, taken by Y at 13, Cb at 15 and Cr at 16
   19        output queue, ``sample_valid`` high
   ========  ======================================================================

The latency is 19 cycles against the limit of 23. The next probe's setup
runs during the current probe's last issue cycle, so back-to-back probes
issue without a gap, one every six cycles.

4.2 Credits
-----------

The pipeline never stalls after issue. The sequencer starts a probe only
while it holds a credit for an output queue entry. A credit is taken at
setup and returned in the cycle after the sample leaves the queue, so with
``sample_ready`` high a credit is held from edge 1 to edge 21. A probe is
set up at the first edge at which it heads the probe queue, at least six
edges after the previous setup, while a credit is held before that edge.
With a sample taken at edge s, its credit returns at edge s + 1 and serves a
setup at edge s + 2 at the earliest. The credits needed for one probe every
six cycles are ceil((19 + 2) / 6) = 4, which also covers a return path of up
to three more cycles. The output queue has four entries and the probe queue
four.

4.3 Sequencer loop
------------------

The sequencer's registered outputs drive the ten bank addresses and every
rotator select. Its next state (row step, bank wrap, plane switch, next
probe) is one cycle. The setup stage computes all twelve row addresses of a
probe (eight luma rows and four chroma rows, each already wrapped under its
plane's row mask and offset by the base), the bank rotation of each plane
and the lane weights. The issue loop is then a 3-bit step count and, for
each bank, a select between the even and the odd row address of the step,
so no adder lies in the loop. Each bank has its own address and read enable
register beside its pins, and the rotation and shift selects are registered
once for each of the ten groups of texel bits. Synthesis keeps these
copies.

4.4 Normalizer schedule
-----------------------

The three plane sums of a probe share one normalizer. The luma sum is final
at edge 12 and the chroma sums at edge 14. The products are formed in three
stages, and the rounded and clamped results are written at edge 15 (Y), 17
(Cb) and 18 (Cr). The output queue takes the sample at edge 19. A probe
issued six cycles later uses the normalizer at edges 6 higher, so the
schedules of successive probes never collide.

5 Clocks and resets
===================

The core clock ``clk`` runs at 1.125 GHz. The register clock ``aclk`` is
``clk`` divided by two outside the block, so every transfer between them is
timed as a synchronous path and no synchronizer is used. From releases
1.5, 2.1, 3.2 and 4.1 on, ``aclk`` may reach its pin up to 20 ps before or
after ``clk``, and every transfer between them is timed with that
tolerance on top of the common uncertainty. The chip's clock spine keeps
the two pins within it (YUV Sampler Integration Notes, Section 4.3), since
each clock is advanced by its own mean insertion delay and the means
differ by up to 12.2 ps. Both clocks enter
at the southwest corner and are built to one insertion target. The targets
are a core skew of 80 ps or less and an insertion delay of 350 ps or less
from the corner pin. Each SRAM's read and write clocks are gated by the
read and write enables, and they are clocked about 40 ps ahead of their
input registers to cover most of the macro's 50 ps input hold.

Both resets are synchronous and active low. The core reset clears the core
logic in one cycle and the register reset clears the registers in one
``aclk`` cycle. Their effects, minimum lengths and the behaviour at each
cycle of a transfer are given in YUV Sampler Ports and Registers.

6 Test
======

The block has full scan in 16 chains balanced within one register,
stitched by location after placement, with a lockup latch wherever a chain
changes clock. In shift mode both clock pins are driven at 200 MHz, in
phase within the tolerance of Section 5, and ``scan_en`` opens every clock
gate. Every register group with
an enable is clock gated through ``clock_gate``.

7 Floorplan and power
=====================

7.1 Outline
-----------

The ten banks stand upright in two tiers of five against the north edge,
with the lower tier mirrored about the horizontal axis, so every bank of
the lower tier stands under a bank of the upper one and the pin channels
run through both tiers. The bank pins are on M4 on the macro's west edge.
In each tier two pairs of banks face their pins into a shared channel of
13 um that holds the bank address and write registers and their hold
cells, and the fifth bank faces its pins east into the rows beside the
block. The word rotation and lane registers form a bit-sliced array south
of the bank block, rows by bit and columns by lane, so a rotation spans
the 68 um of the block rather than the full core width. The row filter,
plane accumulator, normalizer and output queue follow the data from the
east end of the array to the sample pins, in that order, in the strip east
of the banks. The probe queue and sequencer lie west of the banks, and the
register block, clock, reset and scan pins in the southwest corner.

A bank is 8.36 x 33.6 um. A tier takes five banks and two channels, 68 um
wide, and the two tiers 67.2 um of height. The outline is set at 52 %
starting utilization, counted as the synthesized cells of Section 8 and
the banks over the core, and an aspect of 1.6:1. With 3,000 um2 of cells
and 2,809 um2 of banks this gives a core of 133.056 x 83.16 um inside a
die of 137.376 x 87.48 um (12,018 um2), at 52.5 %. The core sides are kept
on steps of 0.432 um across and 1.08 um up, so sites, rows and tracks
stay on their grids.

The RTL was frozen with the RTL of commit 8154577. The first outline of
that freeze, 158.976 x 99.36 um, was set by a single row of banks and
missed the starting utilization. It was replaced by the outline above
without an RTL change. A later change of the RTL needs a reason from a
report, a review or a failing test, or a change request of a release
(Section 10).

7.2 Power grid
--------------

Signals use M1 to M7. Rails run on M1 and M2, straps on M5, M6 and M7, and
a mesh on M8 and M9 fed from the bumps. M5 straps cross each bank to reach
its M4 supply pins. The bump array is 16 um pads on a 40 um checkerboard of
VDD and VSS, and drop is analyzed with feed points on the M9 straps under
each pad. The limit is 2 % of 0.7 V (14 mV) on each rail at the typical
corner. The drop is largest midway between feed points, and the grid
should be built mainly on the top two layers (Design Techniques to
Facilitate Processor Power Delivery in 3-D Processor-DRAM Integrated
Systems, Section IV), so the M8 and M9 mesh carries most of the current and
the feed points sit under every pad. Each SRAM adds 2.0 mW for analysis,
besides the energy that its view charges on each clock edge.

8 Size
======

The first synthesis at 888.9 ps, with the RTL at 32 lanes, gives the
figures below (synthesis of the trial netlist, before scan, clock tree and
hold repair).

.. table::

   ==========================  ==========
   Item                        Value
   ==========================  ==========
   Standard cells              19,481
   Registers                   4,332
   Clock gates                 97
   Cell area                   2,974 um2
   SRAM area (LEF)             2,809 um2
   SLVT share of cells         6.1 %
   ==========================  ==========

The planned size was about 48,000 placed cells. At 32 lanes, the largest
that the requirements allow, the block needs about 19,500 cells after
synthesis and about 26,000 placed cells with scan, taps, the clock tree and
repair. The planned size is therefore corrected to about 26,000 placed
cells, and the sign-off limits allow twice that. Nothing was added to
reach a size. The release run of 1.0 placed 24,438 cells, 2,691 of them
hold cells, and that of 1.1 placed 24,912, with 2,800 hold cells and 297
spare cells.

9 Port budgets
==============

Port delays count from the mean clock arrival at the block's registers.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF. The budgets in each mode are listed below, as the delay outside the
block (input delay or output delay), with a minimum of 0 in every case.

.. table::

   ================================  =======  ==========  ===========
   Ports                             Clock    func (ps)   shift (ps)
   ================================  =======  ==========  ===========
   ``probe_*``                       clk      360         2025
   ``fill_*``                        clk      440         2475
   ``sample_*``                      clk      400         2250
   ``rst_n``                         clk      200         1125
   ``scan_en``                       clk      200         1125
   ``scan_in``, ``scan_out``         clk      400         2250
   ``axi_*``                         aclk     800         2250
   ``aresetn``                       aclk     800         2250
   ================================  =======  ==========  ===========

In shift mode both clocks run at 5 ns and every port keeps the share of its
clock period that its functional budget takes. The combinational path from
``aresetn`` to the AXI4-Lite ready and valid outputs has 1777.8 - 800 - 800
- 30 = 147.8 ps, so these pins sit beside the ``aresetn`` pin.

10 Releases and changes
=======================

Release 1.0 is the block as laid out from the frozen RTL, and the RTL,
testbench, model, constraints and layout scripts of the repository stay
those of release 1.0. Each later release lists below what it changes and
why. A release after 1.0 is made as an engineering change on the routed
database of the release before it, never as a new layout: ports, pins,
pin order, outline, the placement of every cell that the change does not
touch and the clock tree stay as they were. Its changes to the RTL, the
model and the testbench are kept as a patch that the build applies to a
copy of the sources, and it has a sign-off configuration of its own.

10.1 Release 1.1
----------------

Change request: the chip's driver has to tell this block and its revision
apart from others. This is the only reason for the RTL change after the
freeze, and nothing else in the RTL changes.

- A read-only register ID at offset 0x0C (YUV Sampler Ports and Registers,
  Section 6.1): [31:16] part code 0x5953, [15:8] major revision, [7:0]
  minor revision. Release 1.1 reads 0x59530101. A read returns OKAY; a
  write returns SLVERR and changes nothing. Every other offset keeps its
  behaviour. In release 1.0 a read of 0x0C returned SLVERR and 0.
- Each of the 16 revision bits is driven by a tie cell of its own
  (``revision_tie`` in the register block), kept through synthesis and
  layout, with a tie cell of the other value placed within a few microns.
  A later revision is then set by moving the bit's net from one tie cell to
  the other, a change of metal alone. The part code folds into the read
  logic.
- Spare cells, about 1 % of the block's cells, in clusters spread over the
  block, with their inputs tied and their outputs open, so that a later
  fix can be built by a change of metal alone (YUV Sampler Floorplan,
  Section 12).
- The change is made on the routed database of release 1.0: the read path
  of the register block is synthesised again, its changed cones replace
  the old ones, new cells go into free sites and only the touched nets are
  routed again.

10.2 Release 1.2
----------------

Change request: the chip's power manager gates the sampler's clock only
when the sampler holds no work, and release 1.1 gives software no way to
see that. This is the only reason for the RTL change of release 1.2.

- A read-only register STATUS at offset 0x10 (YUV Sampler Ports and
  Registers, Sections 6.1 and 6.5): [0] IDLE, set when no probe is held in
  the probe queue or anywhere in the pipeline and no sample waits at the
  sample port, and [1] FILL_IDLE, set when no accepted fill is still to be
  written to the banks. Other bits read 0. A read returns OKAY; a write
  returns SLVERR and changes nothing. Every other offset keeps its
  behaviour.
- IDLE is the probe queue's count at zero and the sequencer's credit count
  at four. FILL_IDLE is the fill register's valid low and the write enable
  registers of banks 0, 2 and 6 low. A fill writes four banks in a row
  (modulo 10), and every such run holds bank 0, 2 or 6, so these three
  enables stand for all ten and the bit needs fewer spare cells. Both bits
  come from registers that release 1.1 already has, and the change adds no
  register.
- ID reads 0x59530102. The two changed revision bits move to their other
  tie cells.
- The change is made on the routed database of release 1.1 by metal
  alone. Every cell of release 1.1, fill included, stays the same cell in
  the same place. The new logic is built from spare cells of release 1.1,
  whose tied inputs are opened and wired (YUV Sampler Floorplan,
  Section 14).


10.3 Release 4.0
----------------

Change request: a chip whose memory set offers the 1R1W register file only
up to 64 words. The bank wrapper is the only RTL change, each bank being
built from two 64-word macros (Section 13.1). Release 4.0 is a new layout
from synthesis, like the grades and the tall derivative, and not an
engineering change on a routed database.

11 Speed grades
===============

The block is built in two speed grades of the same function, outline, pins,
pin order and bank placement, so that the chip can take either in the same
slot. Releases 1.0 to 1.3 are the 1.125 GHz grade. Release 2.0 is the
1.2 GHz grade, a new layout of the 1.2 RTL (ID 0x59530102) from synthesis
on. Both are signed off at SS (0.63 V, 100 C) with 30 ps of setup and
8 ps of hold uncertainty, 5 % OCV and hold also at FF, and shift mode runs
at 200 MHz in both.

11.1 Clocks
-----------

The core clock of the 1.2 GHz grade has a period of 833.3 ps. The register
clock is still the core clock divided by two outside the block, with
coinciding rising edges, so its period is 1666.6 ps. The constraints
write it as exactly twice the core period, 0.1 ps under the rounded
1666.7 ps of the grade's limits, because two periods that are not exact
multiples pair edges 0.1 ps apart on the paths between the clocks. Every
cycle count of the interface is that of the 1.125 GHz grade: a probe every
six cycles, a latency of 19 cycles and a one-cycle sequencer next state.

11.2 Port budgets
-----------------

The blocks around the sampler run at the same faster clock, so every port
keeps the share of its clock period that the 1.125 GHz grade gives it. The
table below derives the functional budgets of the 1.2 GHz grade from those
of Section 9. The shift-mode budgets are unchanged, since the shift period
is the same in both grades.

.. table::

   ================================  =======  ========  ===========  ===========
   Ports                             Clock    Share     1.125 GHz    1.2 GHz
   ================================  =======  ========  ===========  ===========
   ``probe_*``                       clk      40.5 %    360 ps       337.5 ps
   ``fill_*``                        clk      49.5 %    440 ps       412.5 ps
   ``sample_*``                      clk      45 %      400 ps       375 ps
   ``rst_n``, ``scan_en``            clk      22.5 %    200 ps       187.5 ps
   ``scan_in``, ``scan_out``         clk      45 %      400 ps       375 ps
   ``axi_*``                         aclk     45 %      800 ps       750 ps
   ``aresetn``                       aclk     45 %      800 ps       750 ps
   ================================  =======  ========  ===========  ===========

Inside the block a register-to-register path loses 55.6 ps to the shorter
period. A port path of the core clock loses 55.6 ps times one less its
port's share, from 28.1 ps (fill) to 43.1 ps (``rst_n`` and ``scan_en``),
and an AXI4-Lite input or output path loses 61.2 ps. The combinational
paths from a reset input to the ready and valid outputs have the budgets
below, with 30 ps of setup uncertainty taken off.

.. table::

   ==================================  ===========  ===========
   Path                                1.125 GHz    1.2 GHz
   ==================================  ===========  ===========
   ``rst_n`` to ``probe_ready``        298.9 ps     278.3 ps
   ``rst_n`` to ``fill_ready``         218.9 ps     203.3 ps
   ``rst_n`` to ``sample_valid``       258.9 ps     240.8 ps
   ``aresetn`` to AXI4-Lite outputs    147.8 ps     136.6 ps
   ==================================  ===========  ===========


12 Tall derivative
==================

Release 3.0 is the 1.2 function (RTL of 1.2, ID 0x59530102) at the clocks,
port budgets and limits of the 1.125 GHz grade, laid out anew for a chip
that places its texture unit as a column. Its slot is tall: the same die
area and starting utilization as the 1.125 GHz grade, with the core turned
to 1:1.6 (width to height). The neighbours keep their sides, so the
address unit abuts on the west (probe port), the L1 cache lies across a
channel on the north (fill port), the shader return path is on the east
(sample port), both clocks enter at the southwest corner, and the
AXI4-Lite port, resets and scan sit on the south edge at its west end.
Floorplan, pins, bump feed points, slice slots, spare cluster centres and
clock tree are designed for the new outline. The interface is that of
1.2, port for port.

12.1 Outline
------------

The outline is derived as in Section 7.1, with the aspect turned. The 1.2
synthesis at 888.9 ps gives 2,981.7 um2 of cells, and the banks add
2,809 um2, so 52 % starting utilization asks for a core of 11,136 um2. A
core of 1:1.6 of that area is 83.4 um wide. The width is kept on a step of
0.432 um (eight sites, twelve M1 and M3 tracks, nine M5 tracks), and the
height on a step of 1.08 um (four rows, half the 2.16 um pitch of the M5
straps), so that sites, rows, tracks and straps start at the same place on
every side. On these steps the width is 82.944 um, and 1.6 times it is
132.84 um. The table below gives the result beside the outline of the
1.125 GHz grade.

.. table::

   ===========================  ======================  ======================
   Figure                       1.125 GHz grade         Tall derivative
   ===========================  ======================  ======================
   Core (width x height)        133.056 x 83.16 um      82.944 x 132.84 um
   Height over width            0.625                   1.6016 (+0.1 %)
   Die                          137.376 x 87.48 um      87.264 x 137.16 um
   Die area                     12,018 um2              11,969 um2
   Starting utilization         52.5 %                  52.6 %
   ===========================  ======================  ======================

The die area lies inside the window of 11,000 to 12,650 um2 of the
limits. A core of 83.376 um (one step wider) would give 1:1.593, 0.4 %
off, and 52.3 %.

12.2 Bank arrangement
---------------------

The ten banks stand in two tiers of five against the north edge, as in
Section 7.1, since the fill port enters there and the bank block is 68 um
wide, which the 83 um core still holds with 15 um to spare. The block
stands in the middle of the core, with a column of rows 7 um wide on each
side, and the lone bank of each tier stands at the east end and faces its
pins east. The probe queue and most of the sequencer lie in the west
column and under the lane array, and the rest of the sequencer's
registers stand in the channels near the banks that they address. The
word rotation and lane registers form the bit-sliced array under the
lower tier, and the row filter, plane accumulator, normalizer and output
queue follow the array south as bands across the block's width, in that
order. The register block and the clock, reset and scan pins are in the
southwest corner.

The banks draw 56 of the block's 68 mW, so their place sets the static
drop. A bank block against the east edge gave the shortest wires but put
one bank in the die's north-east corner, 40 um from the nearest VDD
bumps, where it read 2.2 % of drop. In the middle every bank stands within
about 33 um of a VDD bump. The block against the west edge and against the
east edge were laid out through routing with the same settings (YUV
Sampler Floorplan, Section 17).

12.3 Pins
---------

Every port keeps the edge of Section 7, on the layers of the 1.125 GHz
grade. The fill port has the 68 um of the north edge over the bank
block, and the probe and sample ports have the 137 um west and east
edges. The probe
pins stand at the middle of the west edge at the pitch of the 1.125 GHz
grade, rather than over the whole edge, so that the probe queue's inputs
stay short. The sample pins stand beside the output queue's band. Within
an edge the pins follow the port order of Section 7, lowest bit first.
The table below lists the pins by edge.

.. table::

   =======  ===================================  ======  =====  ==================  ========
   Edge     Ports                                Pins    Layer  Span                Pitch
   =======  ===================================  ======  =====  ==================  ========
   West     ``probe_*``                          151     M4     y 29.0 to 108.2 um  0.528 um
   North    ``fill_*``                           270     M5     x 11.0 to 75.5 um   0.24 um
   East     ``sample_*``                         48      M4     y 12.0 to 34.5 um   0.48 um
   South    ``clk``, ``aclk``                    2       M7     x 3.2 and 5.2 um    2.0 um
   South    resets, AXI4-Lite and scan           133     M5     x 11.4 to 30.4 um   0.144 um
   =======  ===================================  ======  =====  ==================  ========

12.4 Clock tree and power grid
------------------------------

Each clock runs from its pin at the southwest corner through a root buffer
and a trunk on M6 and M7 to a tap at the centre of its registers, as in
the 1.125 GHz grade, and the banks hang on a spine of their own that leads
their input registers by about 30 ps at FF. The limits are 80 ps of skew
and 350 ps of insertion delay at SS and FF. The power grid is that of
Section 7.2, whose straps and mesh cover any core. The bump feed points
are derived anew for the tall die on the same 40 um checkerboard, which
puts six VDD and six VSS pads over it, and the static drop limit stays 2 %
per rail.

13 Register-file derivative
===========================

Release 4.0 is the 1.2 function (ID 0x59530102) at the clocks, port
budgets and limits of the 1.125 GHz grade, for a chip whose memory set
offers the 1R1W register file only up to 64 words. Each staging bank of
Section 3 is built from two 64x64 macros (``fakeregfile_64x64``, 8.36 x
28.0 um), twenty in all. The bank is the only RTL change. Ports, pin
sides, registers and behaviour at every port are those of 1.2, and the
outline, floorplan, power grid and clock tree are new. Its limits give
each 64-word macro 1.2 mW beside its view's energy, and a die area window
of 15,000 to 16,900 um2.

13.1 Bank of two halves
-----------------------

Change request: the chip's memory set has no 128-word register file. This
is the only reason for the RTL change of release 4.0, which replaces the
bank wrapper alone. Every other source file is that of 1.2, byte for byte,
which ``make rf64-sources-check`` tests.

Address bit 0 selects the half for a read and for a write, and bits 6 to 1
address the word within it. Consecutive rows of a plane then alternate
between the two macros for every base and row count, so both macros of a
bank share its accesses evenly. With bit 6, a plane of up to 64 rows based
at 0 would put every access of a bank on one macro. Each half has its own
read and write clock gate, enabled only for the half addressed, and its
macro's read and write enables are the same signals, so one macro is
clocked for each access, as in 1.2. The read's half bit is registered with
the read (on ``clk``, loaded only when ``read_enable`` is high, a scan flop
like every other register), and selects the read data of the two halves.
Both macros hold their outputs between reads, so ``read_data`` equals that
of the 1.2 bank on every cycle, the cycles after a read with
``read_enable`` low included. A read and a write of one word on the same
edge reach the same macro and return the old word, as in 1.2. The latency
stays 19 cycles, because the select fits the read cycle (Section 13.4).

13.2 Outline
------------

The outline is derived as in Section 7.1. The derivative's synthesis at
888.9 ps gives 3,030.5 um2 of cells, and the twenty macros add 4,681.6 um2
(LEF area), so 52 % starting utilization asks for a core of 14,831 um2. A
core of 1.6:1 of that area is 96.28 um high. On the steps of Section 7.1
the height is 96.12 um (89 steps of 1.08 um), and 1.6 times it is
153.792 um, exactly 356 steps of 0.432 um. The table below gives the
result beside the 1.125 GHz grade.

.. table::

   ===========================  ======================  ======================
   Figure                       1.125 GHz grade         Register-file derivative
   ===========================  ======================  ======================
   Core (width x height)        133.056 x 83.16 um      153.792 x 96.12 um
   Width over height            1.600                   1.600
   Die                          137.376 x 87.48 um      158.112 x 100.44 um
   Die area                     12,018 um2              15,881 um2
   Starting utilization         52.5 %                  52.2 %
   ===========================  ======================  ======================

The die area lies inside the window of 15,000 to 16,900 um2 of the
limits.

13.3 Macro arrangement
----------------------

The twenty macros stand in two tiers of ten against the north edge, where
the fill port enters, with the lower tier mirrored about the horizontal
axis and standing 72 nm under the upper one. In each tier five pairs face
their pins into channels of 13.024 um, and the pairs stand back to back,
so the block is 148.976 um wide and stands centred in the core with about
2.4 um to each side edge. The two halves of a bank face each other across
one channel, half 0 on its west side, with banks 0 to 4 in the upper tier
and banks 5 to 9 in the lower one, so each channel holds one bank's
address, enable and write registers and its read select. The word
rotation and lane registers form the bit-sliced array under the lower
tier, 40 columns across the block, and the row filter, plane accumulator
and normalizer follow it south as bands across the block's width. The
output queue takes a block at the east end under the normalizer's band,
beside the sample pins. The probe queue, sequencer and register block lie
in the rows under the bands and at the west end of the array.

Two arrangements of the same places were laid out through global route and
the tree with the same settings: the halves of a bank stacked in one
column, and the halves facing across a channel (YUV Sampler Floorplan,
Section 18). Facing was chosen for its setup slack after the tree and its
read paths.

13.4 Read path
--------------

A read leaves the macro 218 ps after its gated clock (240 ps with the
10 % derate of the typical view), runs down the channel to the select and
on to the word rotation registers of the array, 29.8 um below a macro's
pin edge on average. At placement the worst path through a macro's read
data had 150 ps of setup slack at SS, and after the tree 198 ps, so the
select needs no stage of its own.

13.5 Pins
---------

Every port keeps the edge of Section 7. The tiers reach across all but
2.4 um of the core at each side, so the probe and sample pins stand under
the tiers, where the rows beside them hold their logic. The fill pins
hold the first 128 data bits, then ``fill_valid``, ``fill_ready``,
``fill_plane``, ``fill_row`` and ``fill_word``, then the other 128 data
bits, so that the handshake stands over the middle channel, near the fill
register. The other edges keep the port order of Section 7, lowest bit
first. The table below lists the pins by edge.

.. table::

   =======  ===================================  ======  =====  ==================  ========
   Edge     Ports                                Pins    Layer  Span                Pitch
   =======  ===================================  ======  =====  ==================  ========
   West     ``probe_*``                          151     M4     y 3.2 to 39.2 um    0.24 um
   North    ``fill_*``                           270     M5     x 8.0 to 150.0 um   0.528 um
   East     ``sample_*``                         48      M4     y 2.9 to 25.5 um    0.48 um
   South    ``clk``, ``aclk``                    2       M7     x 3.2 and 5.2 um    2.0 um
   South    resets, AXI4-Lite and scan           133     M5     x 11.4 to 30.4 um   0.144 um
   =======  ===================================  ======  =====  ==================  ========

13.6 Clock tree and power grid
------------------------------

The clocks run as in the 1.125 GHz grade. The forty bank clock gates hang
on a spine of their own, with one buffer for each channel of each tier
driving the four gates of the two macros that face it, and lead their
input registers by about 30 ps at FF. The limits are 80 ps of skew and
350 ps of insertion delay at SS and FF.

The power grid is that of Section 7.2 with the M8 and M9 mesh starting
with a VDD strap at the west and south core edges. The core is 25 and a
third pitches of 6 um across, so the mesh then also ends with VDD under
the east edge, where the bump pads that overhang the die feed the macros
of the north-east corner. With VSS first, that corner macro stands about
50 um from the nearest VDD pad wholly on the die. The drop limit is 2 %
per rail, with the bump array as the configuration places it (a VDD pad
centred on the die's lower-left corner) and with the array shifted by
20 um in x, in y and in both.


14 Release 3.1, supply of the tall derivative
=============================================

Release 3.1 is release 3.0 with a supply that meets the static drop limit
wherever the chip's bump array falls over the block. A chip holds 96
samplers, and no die of the product line is a whole number of bump
pitches, so each instance sees the array at another offset. The limit is
2 % per rail at each of the 32 shifts of the array on a 10 um lattice over
one rail's period (x from 0 to 70 um, y from 0 to 30 um), the shift of the
configuration being (0, 0). Function, netlist, clocks, port budgets,
outline and pins are those of 3.0, so a chip laid out around 3.0 takes
3.1 unchanged, and 3.1 keeps the goals of 3.0.

14.1 Tiers
----------

In 3.0 the worst drop lay at the banks at the ends of the upper tier,
which stood against the north edge. At a shift of 20 or 30 um in y the top
bump row falls off the die, and the tier was fed from below only. Both
tiers stand 16.2 um lower in 3.1, which puts a bump row over the upper
tier or within 16 um above it at every shift. The lane array and the bands
move down with the tiers and keep their widths, and 16.2 um is the
largest drop at which they still leave rows at the south edge for the
register block beside its pins.

14.2 Power grid
---------------

The top mesh took 59 to 70 % of the worst drop of 3.0, and M8 and M9
already carry the widest straps that the LEF and the layout deck allow. M6
and M7 carry 0.608 um straps at a 2.88 um pitch in 3.1, a fifth of each
layer for each rail, which sign-off takes at about the sheet resistance of
the mesh. The mesh ends at the north and east core edges in a pair of
0.75 um straps, one of each rail, within the last 2.9 um of the core, so
that a pad of either rail centred up to 2.9 um beyond the die edge feeds
its rail. The feed points are derived from the final grid as for 3.0
(Section 12.4).

15 Release 1.4, supply of the 1.125 GHz block
=============================================

Release 1.4 is the routed database of release 1.3 with a change of M8 and
M9 alone, so that a pad of the bump array that overhangs an edge of the
die still feeds its rail wherever the array falls. The function, ID,
netlist, cells, signal wires, clock tree, ports, pins, pin order and
outline are those of 1.3, and the target is 2 % per rail at each of the
32 shifts of the array on a 10 um lattice over one rail's period and at
the shifts between them where a pad starts or stops covering an edge
strap.

15.1 Edge straps
----------------

The mesh of 1.3 ends at each edge in a 2 um strap of one rail, so a pad
of the other rail that covers only the last few um of the die covers no
strap of its own. At a shift of 10 um in y this takes the top row's VSS
pads away and the drop of VSS reaches 2.14 %. Each edge of 1.4 carries a
0.75 um strap of the other rail, 0.5 um inside the die edge and at least
1 um from the next strap, and the straps of that rail on the crossing
layer are drawn out over it. A pad then feeds the new strap's rail while
its centre lies up to 6.75 um beyond the die edge. The outermost strap of
the start is narrowed where the 1 um space needs it (the first VSS straps
of M8 and M9 to 1.91 um, the last VSS strap of M9 to 0.966 um). The
supply pins are the M9 straps, 24 of VDD and 23 of VSS.

15.2 What the grid cannot reach
-------------------------------

A pad centred more than 6.75 um beyond an edge covers no strap that the
layout deck allows, and at each edge only the new strap's rail gains. At
y shifts from 11.16 to 15.48 um the top row feeds VSS alone, and from
14.23 um on neither rail, so the upper tier's east banks are then fed
from the row 25 to 35 um below them. The drop there stays over the limit
in 1.4 (YUV Sampler Integration Notes, Section 16), and supply on M6 and
M7 over the upper tier does not fit beside the signal wires of 1.3
without routing them anew, which 1.3's timing does not survive.
