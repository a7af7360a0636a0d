.. ===========================================================================
.. integration.rst    Hand-off views and integration data of the sampler
.. ===========================================================================

=============================
YUV Sampler Integration
=============================

1 Design
========

The ``yuv_sampler`` block is delivered to the chip as a flat hard block of
137.376 x 87.480 um on ASAP7, with ten ``fakeregfile_128x64`` banks
inside. It is built for 1.125 GHz (888.9 ps) at the slow corner (SS, 0.63 V,
100 C). The top places it as one macro, joins its supply pins on M9, drives
its clocks from a spine balanced to its insertion delay, and times it
through its Liberty views at three corners.

This document describes release 1.5, the release of the 1.125 GHz line
that the chip takes. It is the routed database of release 1.4, unchanged,
signed off with a phase tolerance of 20 ps between the two clock pins
(Sections 4.3 and 19). Release 1.4 is release 1.3, a power and area
recovery on the routed database of release 1.2, with edge straps added to
the top supply layers (Section 18). Release 1.2 was a change of metal
alone on release 1.1, itself an engineering change on release 1.0
(Sections 11 to 13). Release 2.1 is the 1.2 GHz grade of the same function
in the same slot, with views of its own (Section 14), and releases 3.2
and 4.1 are the tall and register-file derivatives (Sections 15 and 17),
each signed off with the same tolerance on the database of the release
before. Every figure of the layout is from the release run of 1.4
(``runs/release_1_4.rst``), whose database 1.5 is, and every figure of
the timing between the clocks from the release run of 1.5
(``runs/release_1_5.rst``), unless another run is named. Figures
that rest on the banks' typical-only timing view or on the 2.0 mW assumed
for each bank are marked as estimates.

2 Views
=======

2.1 Files
---------

Every view is written from the final layout database of release 1.5 by
``make views`` into ``build/views``. The views that the top reads for
placement, timing and constraints are also committed under ``views/``,
each with a first comment line that names the target that made it, and
the sign-off run checks that they equal the ones just built. Release 1.4
has the same views but for the constraints, whose own files without the
phase tolerance are kept under ``views/1_4``. Those of release 1.3 are
kept under ``views/1_3`` (``make views-1.3``). Each is checked by its own
sign-off configuration. The GDS, the
netlists and the SPEF files stay build results. The files are listed
below.

.. table::

   ==============================  ==========================================================
   File                            Content
   ==============================  ==========================================================
   ``yuv_sampler.lef``             Abstract with the footprint, the signal pins, the supply
                                   pins and the obstructions
   ``yuv_sampler_SS.lib``          Timing model at SS, 0.63 V, 100 C
   ``yuv_sampler_TT.lib``          Timing model at TT, 0.70 V, 25 C
   ``yuv_sampler_FF.lib``          Timing model at FF, 0.77 V, 0 C
   ``yuv_sampler_SS.spef``         Parasitics of every net, one file for each corner
   ``yuv_sampler_TT.spef``
   ``yuv_sampler_FF.spef``
   ``yuv_sampler.v``               Netlist without supply connections, filler or tap cells,
                                   for timing at the top
   ``yuv_sampler.pg.v``            Netlist with every cell and VDD and VSS connected, for
                                   layout checks
   ``yuv_sampler.gds``             Layout of the finished block, each bank an empty cell of
                                   its LEF name for the chip's merge
   ``func.sdc``                    Functional constraints of the block, resolved
   ``shift.sdc``                   Scan shift constraints of the block, resolved
   ``slice_placement.tcl``         Slice placement script, as the block's flow runs it
   ``slice_slots.txt``             Slot of every scripted register, as that script wrote it
   ==============================  ==========================================================

Each Liberty file holds one cell, ``yuv_sampler``, in a library named after
its corner (``yuv_sampler_SS`` and so on), so the three can be loaded
together at the top.

2.2 Generation
--------------

Each corner is written in a session of its own, with only that corner's
cell libraries loaded, because a session with several corners gives every
view the slow clock-to-output and would hide hold misses at the top. The
slow corner's session also writes the abstract and both netlists. The
constraints are those of ``func.sdc`` without the ``set_driving_cell``
line, because the timing model can count an input's driving cell into its
arcs, the clock pins' included, and the top adds its own drivers. The
clocks are propagated through the built tree, so the port budgets count
from its mean arrival. The routed metal is extracted with the platform's
extraction rules, written as SPEF and read back, and the timing model is
written from the extracted design. The arcs carry the block's on-chip
variation derates and no clock uncertainty, which the top adds for its own
clocks. The abstract blocks every metal layer that the block uses (M1 to
M9) over the whole die, so the top routes around the block and reaches it
only at its pins.

The constraints that the top reads are written from the final database in
a session of their own with the slow corner loaded, by the timer's own
writer, with every line resolved. The block's sign-off constraints count
each port delay from the mean arrival of the built tree through a script
of the sign-off installation. In the hand-off files each port delay
instead names its clock and the register clock pin that stands at that
mean (``-reference_pin``), so the top needs no such script. The
uncertainty between the two clocks of Section 4.3 is written for each pair
of edges. The timing model is written from ``func.sdc`` alone, since it
holds no path between the clocks. The clocks are written ideal, as in the
source constraints, and the case analysis on ``scan_en`` that only
sign-off applies is left out.

2.3 Read-back
-------------

``make views-check`` reads every view back as the top would. For each
corner a top of its own places the block from its abstract as a fixed
macro, links it to that corner's Liberty view, creates both clocks at the
top ports and times every block pin. The netlist is read alone with each
corner's SPEF, and every net with a driver and a load must be annotated.
The GDS is compared with the abstract: outline, a shape and label for
every signal pin on its layer, the supply pins on M9, and ten empty bank
cells. The results are listed below.

.. table::

   ======  =============  ============  ============================================
   Corner  Setup (ps)     Hold (ps)     Other results
   ======  =============  ============  ============================================
   SS      +52.8          +73.4         604 pins in LEF and Liberty, 0 unconstrained
   TT      +81.9          +43.6         every net with a driver and a load annotated
   FF      +98.0          +29.5         GDS agrees with the abstract
   ======  =============  ============  ============================================

The constraints are read back twice. In the top above, the reference pins
are dropped, because the top's clocks are ideal and the timing model
carries the block's insertion delay. Against the block's own netlist and
each corner's SPEF, every port except the clocks must have a minimum and
a maximum delay with a clock and every reference pin must exist, or the
check fails (it was seen failing on a file with the script's ``source``
line left in, on a deleted delay and on a renamed pin). The worst slack
there reads as follows for the functional constraints of 1.5, the same
as for those of 1.4.

.. table::

   ======  =============  ============
   Corner  Setup (ps)     Hold (ps)
   ======  =============  ============
   SS      +8.9           +36.4
   TT      +54.6          +22.9
   FF      +76.3          +10.7
   ======  =============  ============

These are the layout session's own figures on its own extraction, which
reads output paths about 30 ps tighter than sign-off (Section 14.3).

The slack of the first table is that of the block's ports against ideal top clocks with the
port budgets of Section 5 spent outside. The 286 open outputs of the spare
cells have no net and are counted apart. The read-back does not route the
top to the block's pins, and it does not compare the Liberty supply pins
with the abstract's. The clock pins are ``USE SIGNAL`` in the abstract.

3 Pins
======

3.1 Signal pins
---------------

The 604 signal pins lie on the die edge in a fixed order, by interface and
then by bus bit, the lowest bit first, as given in YUV Sampler Floorplan,
Section 5. West and east lists run from south to north, north and south
lists from west to east. Every pin is 0.48 um long.

.. table::

   ======  =====  ====  ==================  ========  ============================================
   Edge    Layer  Pins  Span (um)           Pitch     Order
   ======  =====  ====  ==================  ========  ============================================
   West    M4     151   4.140 to 83.340     0.528 um  ``probe_valid``, ``probe_ready``,
                                                      ``probe_tag``, then the luma and the chroma
                                                      x, y, width, height, frac and recip
   North   M5     270   39.468 to 104.028   0.240 um  ``fill_valid``, ``fill_ready``,
                                                      ``fill_plane``, ``fill_row``,
                                                      ``fill_word``, ``fill_data``
   East    M4     48    62.028 to 84.588    0.480 um  ``sample_valid``, ``sample_ready``,
                                                      ``sample_y``, ``sample_cb``,
                                                      ``sample_cr``, ``sample_tag``
   South   M7     2     3.216 to 5.200      1.984 um  ``clk``, ``aclk``
   South   M5     133   11.436 to 30.444    0.144 um  ``rst_n``, ``aresetn``, the AXI4-Lite
                                                      channels, ``scan_en``, ``scan_in``,
                                                      ``scan_out``
   ======  =====  ====  ==================  ========  ============================================

No register field uses ``axi_wdata[7]``, ``axi_wdata[15:11]`` or
``axi_wdata[31:20]``, nor the strobe of the top byte (``axi_wstrb[3]``).
These 19 inputs are not connected inside the block and have no arcs in the
timing views.

3.2 Supply pins
---------------

VDD and VSS are pins on the block's M9 straps (2 um wide, 6 um pitch for
each rail), which run north to south over the whole die as given in YUV
Sampler Floorplan, Section 6, with a 0.75 um VDD strap 0.5 um inside the
east and west edges (Section 18). The top joins them from its bumps or its
own mesh. The block's M8 mesh lies under them and is covered by the
obstructions. The block's M8 and M9 come to 0.5 um from every die edge,
so a neighbour must keep its own M8 and M9 0.5 um from the shared edge.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, listed below.

.. table::

   =========  ==========  ================================================
   Clock      Period      Source
   =========  ==========  ================================================
   ``clk``    888.9 ps    core clock
   ``aclk``   1777.8 ps   ``clk`` divided by two outside the block, in
                          phase with it within 20 ps at the pins
   =========  ==========  ================================================

Every transfer between the two clocks is timed as a synchronous path, so
the divider at the top must keep ``aclk``'s rising edges on every other
one of ``clk``'s, within the phase tolerance of Section 4.3. The power manager stops and restarts both clocks
together, ahead of the divider, and after a restart ``aclk``'s rising
edges again fall on every other ``clk`` edge. Stopping one clock alone is
not supported. YUV Sampler Ports and Registers, Section 6.5, gives the
sequence that empties the block first. In scan shift mode both pins are
driven at 200 MHz, with the same tolerance.

4.2 Insertion delay
-------------------

Both clocks are built inside the block to one insertion delay. The top's
clock spine must deliver ``clk`` and ``aclk`` to the block's pins earlier
than to the top's own registers by the block's mean insertion delay, so
that both are clocked together. The port budgets of Section 5 assume that
the top's registers are clocked at that mean. The figures below are those
of the timing views, measured from the clock pin without a driver, on the
routed database with extracted parasitics. The mean is the arrival that
the port budgets count from.

.. table::

   =====  ======  =========  ==============  ==============
   Clock  Corner  Mean (ps)  Least (ps)      Greatest (ps)
   =====  ======  =========  ==============  ==============
   clk    SS      216.5      200.3           230.6
   aclk   SS      213.1      210.4           217.7
   clk    TT      170.8      158.5           181.4
   aclk   TT      163.7      161.5           167.2
   clk    FF      147.0      136.9           156.3
   aclk   FF      137.3      135.3           140.5
   =====  ======  =========  ==============  ==============

The block's own clock report measures from the input of the driving cell
of the sign-off constraints (``BUFx4_ASAP7_75t_L``), and reads about 7 ps
later at SS: an insertion delay of 238.0 ps and a skew of 30.3 ps over
both clocks, against the targets of 350 ps and 80 ps. The banks are
clocked 183.0 to 188.2 ps after the pin (release 1.2, same tree) at SS,
ahead of their input registers on purpose.

4.3 Phase of the two clocks
---------------------------

The block supports ``aclk`` up to 20 ps before or after ``clk`` at its
pins, at every corner and in both modes. Its constraints time every
transfer between the clocks with that tolerance on top of the common
uncertainty (50 ps of setup and 28 ps of hold between the clocks, against
30 ps and 8 ps within each, ``constraints/clock_phase.sdc``), and the
hand-off constraints carry the same lines. The driving cells of the
sign-off constraints bring both clocks to their first cell at the same
time, so the tolerance counts from pins in phase.

With each clock advanced by its own mean of Section 4.2, ``aclk`` reaches
its pin later than ``clk`` by the difference of the two means, plus
whatever mismatch the spine itself has between the two clock nets. The
table below gives that difference (``aclk`` minus ``clk``) for each
release that a chip takes, and the part of the tolerance that is left for
the spine where the advances equal the means.

.. table::

   ======  ===========  ===========  ===========  ===========  ==============
   Corner  1.5 (ps)     2.1 (ps)     3.2 (ps)     4.1 (ps)     Left for the
                                                               spine (ps)
   ======  ===========  ===========  ===========  ===========  ==============
   SS      -3.4         +8.5         -8.9         +1.6         11.1
   TT      -7.1         +1.8         -10.8        -2.9         9.2
   FF      -9.7         -2.3         -12.2        -5.7         7.8
   ======  ===========  ===========  ===========  ===========  ==============

A spine's delays do not scale between corners as the block's trees do, so
advances that equal the means at one corner differ from them at another.
The chip must therefore check the rule at SS and at FF with its own
on-chip variation: the arrival of ``aclk`` at the block's pin minus that
of ``clk`` at its pin, early against late in both orders, must lie within
20 ps either way. The timing views hold no check between the two clock
pins, so a top that is timed with them does not see the paths between the
clocks, and this check is the chip's only one of them. Sign-off times
them at SS and FF. The worst slack of these paths in each direction, with
the tolerance, is listed below (``make crossing-report`` on the final
database with the sign-off parasitics, release-1.5 run on a3d7f24,
``runs/release_1_5.rst``).

.. table::

   =======  ==============  ==============  ==============  ==============
   Release  ``clk`` to      ``clk`` to      ``aclk`` to     ``aclk`` to
            ``aclk``,       ``aclk``,       ``clk``,        ``clk``,
            setup SS (ps)   hold FF (ps)    setup SS (ps)   hold FF (ps)
   =======  ==============  ==============  ==============  ==============
   1.5      +201.2          +21.6           +87.8           +11.0
   2.1      +160.1          +23.8           +23.1           +8.2
   3.2      +218.3          +19.2           +99.3           +6.6
   4.1      +205.5          +19.9           +55.5           +9.6
   =======  ==============  ==============  ==============  ==============

The figures are those of the functional mode, and the scan shift mode
reads the same or more. In 1.5, three paths end in ``aclk`` registers
from ``clk``, at the two STATUS bits of the read data register and at one
scan input of the register block. 149 end in ``clk`` registers or outputs
from ``aclk``: the probe queue entries' copies of the layout and enable
bits (121), the fill register's copy of the layout (14), the probe
queue's count, pointer and ready registers (6) and entry clock gates (4),
the fill register's valid and clock gate (2), and the ``probe_ready`` and
``fill_ready`` outputs. The worst hold at FF lies on a probe queue entry
in every release, and is least in 3.2.


4.4 Resets
----------

Both resets are synchronous and active low. ``rst_n`` is sampled by
``clk`` and ``aresetn`` by ``aclk``. The minimum length of ``rst_n`` is
one ``clk`` cycle (low at one ``clk`` edge), and that of ``aresetn`` one
``aclk`` cycle (low at one ``aclk`` edge). The two resets are independent,
may overlap in any way and need no order. The core reset keeps the
registers and the bank contents, and the register reset keeps the core's
transfers in flight, as YUV Sampler Ports and Registers, Section 2, gives
in full. After power-up both must be asserted at least once before the
first transfer.

Each reset also gates its domain's ready and valid outputs directly, so
the timing views hold a combinational arc from ``rst_n`` to
``probe_ready``, ``fill_ready`` and ``sample_valid``, and from ``aresetn``
to ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid``.

5 Port budgets
==============

The block meets its timing with the delays outside it listed below. They
count from the mean clock arrival at the block's registers, with every
input driven by a ``BUFx4_ASAP7_75t_L`` and every output driving 4 fF, and
the minimum is 0 in every case. The top must keep each path outside the
block within its budget. The slack is the block's own figure at its ports
with these budgets, from the final database and the sign-off parasitics
(``make port-report``), worst of setup at SS and of hold at FF.

.. table::

   ================================  =======  ==========  ===========  ==========  =========
   Ports                             Clock    func (ps)   shift (ps)   Setup (ps)  Hold (ps)
   ================================  =======  ==========  ===========  ==========  =========
   ``probe_*`` inputs                clk      360         2025         +19.1       +19.4
   ``probe_ready``                   clk      360         2025         +81.9       +37.1
   ``fill_*`` inputs                 clk      440         2475         +24.6       +21.6
   ``fill_ready``                    clk      440         2475         +21.5       +48.3
   ``sample_ready``                  clk      400         2250         +61.6       +22.7
   ``sample_*`` outputs              clk      400         2250         +18.2       +58.9
   ``rst_n``                         clk      200         1125         +18.2       +30.0
   ``scan_in``                       clk      400         2250         +221.2      +41.6
   ``scan_out``                      clk      400         2250         +39.2       +59.5
   ``axi_*`` inputs                  aclk     800         2250         +354.6      +16.9
   ``axi_*`` outputs                 aclk     800         2250         +15.7       +14.5
   ``aresetn``                       aclk     800         2250         +15.7       +14.5
   ================================  =======  ==========  ===========  ==========  =========

``scan_en`` is held low in the functional mode and has no functional path.
The paths from ``rst_n`` and ``aresetn`` to the ready and valid outputs have
no register inside the block, so both of their budgets are spent outside
and the slack above is what is left of the period.

6 Hold margin for flat timing
=============================

Hold inside a block reads 4 to 6 ps worse when the chip is timed flat
than when the block is timed alone. The block's worst hold slack at FF is
10.2 ps in both modes, so 4.2 ps or more remain when the chip is timed
flat. The worst port hold at FF is 14.5 ps
(``aresetn`` to the AXI4-Lite outputs).

7 Power and static IR drop
==========================

The workload test of the testbench gives 68.3 mW at TT, of which 55.9 mW
are the ten banks (estimate: the banks' own power is only what their view
and the 2.0 mW each of the analysis state). The static drop from the bump
feed points is 1.47 % (10.3 mV of the 0.70 V nominal supply, of which 2 %
is 14.0 mV) on the worse rail, an estimate for the same reason. In a
hierarchy the drops of the levels add, so of the 2 % that the chip allows
on each rail the block takes 1.47 % with the array as configured, and
0.53 % (3.7 mV) is left for the package, the bumps and any chip grid
above the block's M9. Where the array falls elsewhere the block takes up
to 2.08 % (Section 16).

The analysis assumed 16 um bumps on a 40 um checkerboard, fed at the
centre of each crossing of a rail's M8 and M9 straps that lies wholly
under a bump and on the die, 1 to 6 points a bump
(``signoff/yuv_sampler_1_4.power.toml``). The
bump centres, in um from the block's lower left corner, are listed below.

.. table::

   ====  =========================================================
   Rail  Bump centres (um)
   ====  =========================================================
   VDD   (0, 0), (0, 80), (40, 40), (80, 0), (80, 80), (120, 40)
   VSS   (0, 40), (40, 0), (40, 80), (80, 40), (120, 0), (120, 80)
   ====  =========================================================

A chip whose bumps fall elsewhere over the block must repeat the analysis
with its own positions (``flow/bump_sources.py`` writes the feed points
from a DEF for any pitch and origin).

8 Scan
======

The block has 16 scan chains of 270 or 271 flops, from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` as the shift enable and both clock pins
driven at 200 MHz while shifting, in phase within the tolerance of
Section 4.3. Every flop passes its inverted
output to the next, so each stage inverts. One chain crosses from ``aclk``
to ``clk`` through a lockup latch. The order of every chain is written to
``scan_chains.txt`` in the flow's build folder, and the scan shift
simulation shifts every chain of the final netlist without a mismatch.

9 Slice placement
=================

The slice placement script (``slice_placement.tcl``) places the 380 word
rotation registers and the 320 lane registers of the lane rotator at
computed slots in a bit-sliced array south of the bank block, and fixes
them there, before any other placement. It is run in the block's flow
after the power grid and before the scan swap, on the database of the
power grid stage, and writes ``slice_slots.txt``, one line per register
with its slot in um. The slots are given in YUV Sampler Floorplan,
Section 7. The figure it must give is at least 95 % of the 320 lane
registers within 2 um of their slots in the final database, which
``checks/slice_placement.py`` measures on the final DEF. In the release
run all 320 lie in their slots (100 %).

10 Estimates
============

The following parts of the views are estimates or carry a known error.

* The bank has a typical view only, which stands for the bank at all three
  corners, with its delays derated by 10 % on both sides in the block's
  constraints. Every path through a bank begins and ends inside the block.
* The power and the static drop rest on that view and on 2.0 mW for each
  bank.
* The extraction rules hold one process corner, so the three SPEF files
  carry the same parasitics, and only the cells differ by corner.
* The area in the Liberty views is that of the cells and banks. The
  footprint is given by the abstract.

11 Changes from release 1.0
===========================

Release 1.1 was made on the routed database of release 1.0 by an
engineering change, with the ports, pins, pin order, outline, clock tree
and the placement of every unchanged cell held, as the sign-off run checks
against the 1.0 database. The changes that the top sees are listed below.

.. table::

   ======================  ======================  ======================  ==============================================
   Item                    Release 1.0             Release 1.1             Note
   ======================  ======================  ======================  ==============================================
   Register map            0x00 to 0x08            ID at 0x0C added        ID reads 0x59530101 with OKAY; a write to it
                                                                           returns SLVERR (YUV Sampler Ports and
                                                                           Registers, Section 6.1)
   Read of 0x0C            SLVERR, data 0          OKAY, 0x59530101        every other offset as before
   Placed cells            24,438                  24,912                  504 added, 30 removed, 0 moved or resized
   Spare cells             none                    297 in 11 clusters      inputs tied, outputs open (YUV Sampler
                                                                           Floorplan, Section 12)
   Hold cells              2,691                   2,800                   109 added by the change's repair, 88 of
                                                                           them at bank inputs
   Setup slack at SS       +39.9 ps                +39.9 ps                ``fill_plane`` to the fill layout register
   Hold slack at FF        +7.9 ps                 +7.9 ps                 output queue scan connection
   ``axi_*`` input setup   +617.0 ps               +563.1 ps               the read address feeds the new read logic
   ``axi_*`` output setup  +24.2 ps                +22.8 ps                one more load on the ``aresetn`` buffer
   Power at TT             69.0 mW                 69.0 mW                 workload test
   Pins, outline           604 pins, 137.376 x     unchanged               checked by sign-off against 1.0
                           87.480 um
   ======================  ======================  ======================  ==============================================

The other port slacks moved by 1.5 ps or less. The views of Section 2 are
written from the 1.1 database, and a top built on the 1.0 views must take
the 1.1 Liberty views for the new ID read paths.

12 Changes from release 1.1
===========================

Release 1.2 was made on the routed database of release 1.1 by metal alone.
Every cell of 1.1, fill included, is the same cell in the same place, and
the ports, pins, pin order, outline and clock tree are unchanged, as the
sign-off run checks against the 1.1 database. The changes that the top
sees are listed below.

.. table::

   ======================  ======================  ======================  ==============================================
   Item                    Release 1.1             Release 1.2             Note
   ======================  ======================  ======================  ==============================================
   Register map            0x00 to 0x0C            STATUS at 0x10 added    [0] IDLE, [1] FILL_IDLE, read only (YUV
                                                                           Sampler Ports and Registers, Sections 6.1
                                                                           and 6.5); a write returns SLVERR
   Read of 0x10            SLVERR, data 0          OKAY, STATUS            every other offset as before
   ID                      0x59530101              0x59530102              two revision bits moved to their other tie
                                                                           cells
   Cells                   24,912 placed           unchanged               21 of the 297 spare cells wired in (YUV
                                                                           Sampler Floorplan, Section 14)
   Masks changed           all                     M1 to M5, V1 to V4      M6 to M9 and V5 to V8 unchanged
   ``axi_*`` input setup   +563.1 ps               +499.8 ps               the read address feeds the STATUS decode
   ``probe_*`` input       +147.4 ps               +146.3 ps               the probe count drives the IDLE gates too
   setup
   Setup slack at SS       +39.9 ps                +39.9 ps                ``fill_plane`` to the fill layout register
   Hold slack at FF        +7.9 ps                 +7.9 ps                 output queue scan connection
   Power at TT             69.0 mW                 68.8 mW                 workload test, now with STATUS reads
   ======================  ======================  ======================  ==============================================

The other port slacks moved by 0.3 ps or less. The views of Section 2 are
written from the 1.2 database, and a top built on the 1.1 views must take
the 1.2 Liberty views for the new STATUS read paths. The chip's power
manager reads STATUS over the register port, whose clock is the core
clock divided by two, so IDLE may be read as 1 one ``aclk`` cycle after
the last sample at the earliest (Section 6.5 of the interface document
gives the exact edges).

13 Changes from release 1.2
===========================

Release 1.3 was made on the routed database of release 1.2 to take power
and cell area out. The function, ID, ports, pins, pin order, outline,
banks, clock tree and spare cells are those of 1.2, and no cell of 1.2
that stays has moved, as the sign-off run checks against the 1.2 DEF.
Hold cells that were not needed are gone, registers and most gates moved
to a higher threshold voltage, and 144 input port buffers are now the
largest RVT delay cell. The changes that the top sees are listed below.

.. table::

   ======================  ==========================  ==========================  ==========================================
   Item                    Release 1.2                 Release 1.3                 Note
   ======================  ==========================  ==========================  ==========================================
   Cells                   24,912 placed, 2,800 hold   23,653 placed, 1,541 hold   2,337 hold cells removed, 1,078 RVT delay
                                                                                   cells added
   Flavors (own check)     90.5 % LVT, 9.5 % SLVT      77.3 % RVT, 17.9 % LVT,     the GDS holds RVT layouts; the top's
                                                       4.8 % SLVT                  timing must read the RVT Liberty
   Cell area               3,738.6 um2                 3,660.9 um2
   Power at TT             68.8 mW                     68.3 mW                     workload test; leakage of the cells
                                                                                   0.059 mW to 0.030 mW at TT
   Setup slack at SS       +39.9 ps                    +15.9 ps                    the moves spend the slack down to 15 ps
   Hold slack at FF        +7.9 ps                     +10.2 ps                    4.2 ps left for flat timing
   ``probe_*`` input       +146.3 ps                   +19.1 ps                    port delay cells and RVT registers
   setup
   ``sample_*`` output     +84.7 ps                    +18.2 ps                    RVT registers and gates
   setup
   ``axi_*`` output and    +22.7 ps                    +15.7 ps
   ``aresetn`` setup
   Port hold at FF         +13.1 ps or more            +14.5 ps or more            fill and probe inputs pad 1.9 and 0.85
                                                                                   delay cells an end, against 3.0 and 1.45
   ======================  ==========================  ==========================  ==========================================

The port budgets of Section 5 are unchanged, but the slack left inside the
block at the port registers is smaller, so a top that spends more than the
budget on a port's outside path has less to lean on. The clock's insertion
delay and skew are unchanged within 0.3 ps. A top built on the 1.2 views
must take the 1.3 views, whose arcs are slower.

14 The 1.2 GHz grade
====================

Release 2.0 is the 1.2 RTL laid out anew for a core clock of 1.2 GHz
(833.3 ps) and a register clock of 600 MHz, at SS 0.63 V 100 C. Its
function, ID (0x59530102), outline, ports, pins, pin order, bank
placement, power grid and bump feed are those of 1.2, so the top can take
either grade in the same slot. The sign-off run of 2.0 checks ports, pins,
pin order and outline against the 1.2 DEF. Every figure of this section is
from the 2.0 release run (clean clone of commit 7c81aa8,
``runs/release_2_0.rst``), whose final database equals that of the
working run byte for byte.

14.1 Views
----------

The grade's views are written by ``make grade-views`` into
``build/grade_2_0/views``, with the same files and names as Section 2.1,
and the ones that the top reads are committed under ``views/1200``. They
are those of release 2.1, whose constraints carry the phase tolerance of
Section 4.3, and the constraints of 2.0 stay under ``views/1200/2_0``. The
cell is ``yuv_sampler`` in both grades, so a top loads the views of one
grade only. The grade's ``func.sdc`` holds its own clocks and budgets, and
its ``shift.sdc`` is that of the 1.125 GHz grade. The read-back of
Section 2.3 passes on the grade's views with these results.

.. table::

   ======  =============  ============
   Corner  Setup (ps)     Hold (ps)
   ======  =============  ============
   SS      +44.4          +73.8
   TT      +71.8          +49.8
   FF      +87.2          +35.7
   ======  =============  ============

14.2 Clocks and insertion delay
-------------------------------

The register clock is written as 1666.6 ps, exactly twice the core
period. The mean insertion delays of the grade's timing views differ from
those of 1.3 (Section 4.2), because the grade's tree is built anew. A top
that changes grade must move its spine advance by the difference, or the
port budgets lose it (about 10 ps of setup or hold at each port).

.. table::

   =====  ======  ===========  ===========  ===============
   Clock  Corner  1.3 (ps)     2.0 (ps)     2.0 range (ps)
   =====  ======  ===========  ===========  ===============
   clk    SS      216.5        226.4        214.4 to 242.2
   aclk   SS      213.1        234.9        232.2 to 245.6
   clk    TT      170.8        178.8        167.6 to 192.4
   aclk   TT      163.7        180.6        178.5 to 189.0
   clk    FF      147.0        153.7        142.6 to 166.5
   aclk   FF      137.3        151.4        149.6 to 158.6
   =====  ======  ===========  ===========  ===============

The block's own clock report reads 253.1 ps of insertion and 31.3 ps of
skew over both clocks at SS, and 170.2 ps and 23.9 ps at FF. The banks
are clocked 42.6 to 60.9 ps ahead of their input registers at SS.

14.3 Port budgets and slack
---------------------------

The budgets keep each port's share of its period (YUV Texture Sampler
Specification, Section 11.2). The slack below is the block's own at its
ports from the final database and the sign-off parasitics (``make
port-report``), worst of setup at SS and hold at FF. The layout session
reads output paths about 30 ps tighter than the sign-off command, which
gives ``aresetn`` to ``axi_rvalid`` +40.4 ps at SS.

.. table::

   ================================  =======  ==========  ==========  =========
   Ports                             Clock    func (ps)   Setup (ps)  Hold (ps)
   ================================  =======  ==========  ==========  =========
   ``probe_*`` inputs                clk      337.5       +24.7       +19.0
   ``probe_ready``                   clk      337.5       +48.7       +40.6
   ``fill_*`` inputs                 clk      412.5       +23.7       +19.9
   ``fill_ready``                    clk      412.5       +20.5       +29.9
   ``sample_ready``                  clk      375         +20.4       +29.1
   ``sample_*`` outputs              clk      375         +24.9       +48.1
   ``rst_n``                         clk      187.5       +20.5       +29.9
   ``scan_in``                       clk      375         +180.1      +43.8
   ``scan_out``                      clk      375         +36.5       +50.5
   ``axi_*`` inputs                  aclk     750         +370.3      +15.9
   ``axi_*`` outputs                 aclk     750         +4.7        +12.9
   ``aresetn``                       aclk     750         +4.7        +12.9
   ================================  =======  ==========  ==========  =========

14.4 Power, drop and flavors
----------------------------

The workload test at 833.3 ps gives 71.56 mW at TT, of which 58.24 mW
are the banks (estimate), against 68.83 mW for 1.2 at 888.9 ps. At equal
energy a cycle the grade would read 72.0 mW. The static drop is 1.56 %
(10.9 mV) on VDD and 1.51 % on VSS, so 0.44 % (3.1 mV) of the chip's 2 %
is left for the package, the bumps and the chip grid, where 1.3 left
0.51 %. The worst hold slack at FF is 7.0 ps, so about 1 to 3 ps remain
when the chip is timed flat.

The grade holds 24,154 placed cells, 1,586 of them hold cells and 297
spare cells: 71.8 % RVT, 22.7 % LVT and 5.6 % SLVT. The top must read the
RVT Liberty and layouts of the kit, as for 1.3.



15 The tall derivative
======================

Release 3.0 is the 1.2 function (ID 0x59530102) at the clocks, budgets
and limits of the 1.125 GHz grade, laid out for a tall slot. Its die is
87.264 x 137.16 um (11,969 um2), the 1.125 GHz die turned on its side
within 0.4 % of its area. The ports are those of 1.2, which the sign-off
run checks against the 1.2 DEF, and the pins keep their sides: probe on
the west edge, fill on the north, sample on the east, and both clocks,
the resets, the AXI4-Lite port and scan at the west end of the south
edge. Every figure of this section is from the working run of the design
files of commit 2ca26f5 and its sign-off run (run signoff-3.0-working).

15.1 Slot and pins
------------------

The pins by edge are listed below, each edge's list in the order of
Section 3.1. The positions are those of the pin centres along the edge.

.. table::

   =======  ===================================  ======  =====  ===================  ========
   Edge     Ports                                Pins    Layer  Centres              Pitch
   =======  ===================================  ======  =====  ===================  ========
   West     ``probe_*``                          151     M4     y 29.004 to 108.204  0.528 um
   North    ``fill_*``                           270     M5     x 10.956 to 75.516   0.24 um
   East     ``sample_*``                         48      M4     y 11.964 to 34.524   0.48 um
   South    ``clk``, ``aclk``                    2       M7     x 3.216, 5.200       1.984 um
   South    resets, AXI4-Lite and scan           133     M5     x 11.436 to 30.444   0.144 um
   =======  ===================================  ======  =====  ===================  ========

The probe pins stand at the middle of the west edge and the fill pins over
the bank block, so the address unit and the L1 cache channel must bring
their wires to those spans. The supply pins are the M9 straps over the
whole die, as in Section 4.

15.2 Views
----------

The derivative's views are written by ``make tall-views`` into
``build/tall_3_0/views`` with the files and names of Section 2.1, and the
ones that the top reads are committed under ``views/tall``. The cell is
``yuv_sampler``, as in every release, so a top loads the views of one
release only. The read-back of Section 2.3 passes on them with these
results (macro top, and the functional constraints on the block's
netlist).

.. table::

   ======  ============  ============  ==============  ==============
   Corner  Top setup     Top hold      Netlist setup   Netlist hold
           (ps)          (ps)          (ps)            (ps)
   ======  ============  ============  ==============  ==============
   SS      +57.2         +72.2         +15.0           +36.9
   TT      +84.6         +46.2         +55.5           +22.4
   FF      +100.2        +29.8         +77.0           +13.1
   ======  ============  ============  ==============  ==============

The mean insertion delays of the timing views are listed below beside
those of 1.3. A top that takes the derivative must set its spine advance
from these, not from those of 1.3 or 2.0.

.. table::

   =====  ======  ===========  ===========  ===============
   Clock  Corner  1.3 (ps)     3.0 (ps)     3.0 range (ps)
   =====  ======  ===========  ===========  ===============
   clk    SS      216.5        236.9        223.9 to 250.1
   aclk   SS      213.1        236.7        233.2 to 240.6
   clk    TT      170.8        186.6        174.8 to 195.5
   aclk   TT      163.7        181.9        179.2 to 184.6
   clk    FF      147.0        160.0        148.7 to 168.7
   aclk   FF      137.3        152.5        150.1 to 155.3
   =====  ======  ===========  ===========  ===============

15.3 Port slack
---------------

The slack below is the block's own at its ports from the final database
and the sign-off parasitics (``make port-report``), setup at SS and hold
at FF, with the budgets of Section 5.

.. table::

   ================================  =======  ==========  =========
   Ports                             Clock    Setup (ps)  Hold (ps)
   ================================  =======  ==========  =========
   ``probe_*`` inputs                clk      +50.6       +25.2
   ``probe_ready``                   clk      +36.1       +52.9
   ``fill_*`` inputs                 clk      +22.7       +17.3
   ``fill_ready``                    clk      +14.4       +40.4
   ``sample_ready``                  clk      +48.1       +37.9
   ``sample_*`` outputs              clk      +20.4       +39.8
   ``rst_n``                         clk      +14.4       +29.4
   ``scan_in``                       clk      +217.7      +49.5
   ``scan_out``                      clk      +96.0       +38.0
   ``axi_*`` inputs                  aclk     +102.3      +13.4
   ``axi_*`` outputs                 aclk     +18.0       +13.8
   ``aresetn``                       aclk     +18.0       +13.8
   ================================  =======  ==========  =========

The output paths read about 30 ps tighter here than at sign-off, as in
Section 14.3.

15.4 Power, drop and cells
--------------------------

The workload at 888.9 ps gives 67.95 mW at TT, of which 55.86 mW are the
banks (estimate), against 68.83 mW for 1.2. The static drop is 1.69 % on
VDD and 1.63 % on VSS, so 0.31 % (2.2 mV) of the chip's 2 % is left for
the package, the bumps and the chip grid, less than the 0.44 % of 2.0,
because the upper banks of the tall die stand farther from the VDD bumps.
The sign-off feed points assume a VDD bump centred on the die's
lower-left corner, and with a VSS bump there the drop is 1.53 % and
1.63 %. With the array shifted by (20, 20) um only three pads of each rail
fall fully on the tall die, and the drop rises to 2.92 % on VDD and 2.39 %
on VSS, over the limit. Over the array's whole period 22 of 32 shifts
miss the limit, and the chip must place the array at one of the ten that
meet it (Section 16). The worst hold slack at FF is
11.7 ps, so 5 to 7 ps remain when the chip is timed flat.

The derivative holds 23,776 placed cells besides the banks, 1,582 of them
hold cells and 297 spare cells, and 4.4 % of its standard cells are SLVT.
The top must read the RVT Liberty and layouts of the kit, as for 1.3.

15.5 Release 3.1
----------------

Release 3.1 is 3.0 laid out again for a supply that meets the drop limit
at every placement of the bump array. Netlist, function, ports, pins (by
name, layer, position and order) and outline equal those of 3.0, which
the sign-off run checks against the 3.0 DEF, so a chip laid out around
3.0 takes 3.1 without change. Its views are written by ``make
tall31-views`` into ``build/tall_3_1/views`` and the ones that the top
reads are committed under ``views/tall_3_1``. They are those of release
3.2, whose constraints carry the phase tolerance of Section 4.3, and the
constraints of 3.1 stay under ``views/tall_3_1/3_1``. The cell is ``yuv_sampler``.
Both bank tiers stand 16.2 um lower, M6 and M7 carry a fifth of each layer
for each rail, and the M8 and M9 mesh ends at the north and east edges in
a pair of narrow straps, one of each rail (YUV Sampler Floorplan, Section
19). The supply pins are the M9 straps over the whole die, as in 3.0,
with the last two of the east edge 0.75 um wide. Every figure of this
section is from the working run of commit 5806ddb and its sign-off run
(run signoff-3.1-working).

The figures that the top reads are listed below beside those of 3.0
(skew and insertion from the own clock report on the final database).

.. table::

   ===================================  ============  ============
   Figure                               3.0           3.1
   ===================================  ============  ============
   Setup slack, SS (ps)                 +19.6         +21.6
   Hold slack, FF (ps)                  +11.7         +12.9
   Core skew, SS (ps)                   26.2          19.0
   Insertion delay, SS (ps)             257.5         238.9
   Power at the workload, TT (mW)       67.94         67.75
   Static drop as configured (%)        1.69          0.90
   Worst drop over the 32 shifts (%)    3.54          1.26
   Hold cells                           1,582         1,148
   ===================================  ============  ============

A top that takes 3.1 must set its spine advance from the 3.1 timing
views. The drop leaves at least 0.74 % (5.2 mV) of the chip's 2 % for
the package, the bumps and the chip grid at any shift. Between lattice
points the narrow VSS strap at the east edge loses its pad when the array
stands 0.23 um past a shift of 10 or 50 um in x; at (50.5, 20.5) um,
where it also loses the north pad, sign-off gives 1.66 % on VSS and
0.91 % on VDD, against 0.87 and 0.91 % at (50, 20) um.

16 Bump placement
=================

The static drop of every release is signed off with a VDD bump of the
40 um checkerboard (16 um pads) centred on the die's lower-left corner.
The chip may place the array elsewhere over the block, and the pads of
one rail repeat every 80 um in x and 40 um in y. The sign-off drop check
was therefore run on the final database of 1.2 to 1.4, 2.0, 3.0, 3.1
and 4.0 at the 32 shifts of the array on a 10 um lattice over that period, from (0, 0)
to (70, 30) um. The worst drop of each rail is listed below against the
2 % limit, with its shift (the centre of a VDD bump in um from the die's
lower-left corner), its bank and the count of shifts that miss the limit
on that rail.

.. table::

   =======  ====  ========  ===========  ========  ===========
   Release  Rail  Worst     Shift        Bank      Shifts over
                  (%)       (um)                   2 %
   =======  ====  ========  ===========  ========  ===========
   1.2      VDD   1.86      (20, 20)     4         0
   1.2      VSS   2.16      (70, 10)     4         8
   1.3      VDD   1.85      (20, 20)     4         0
   1.3      VSS   2.14      (70, 10)     4         8
   1.4      VDD   1.75      (70, 20)     2         0
   1.4      VSS   1.82      (50, 20)     3         0
   2.0      VDD   1.94      (20, 20)     4         0
   2.0      VSS   2.25      (70, 10)     4         8
   3.0      VDD   2.92      (20, 20)     4         14
   3.0      VSS   3.54      (50, 20)     4         19
   3.1      VDD   1.23      (20, 30)     4         0
   3.1      VSS   1.26      (60, 30)     4         0
   4.0      VDD   1.98      (30, 30)     0         0
   4.0      VSS   2.14      (0, 30)      4         1
   =======  ====  ========  ===========  ========  ===========

Only release 3.1 may take the array at any shift. Releases 1.2, 1.3 and
2.0 miss the limit on VSS at each of the eight shifts of 10 um in y
(2.01 to 2.16 % for 1.2, 2.00 to 2.14 % for 1.3, 2.09 to 2.25 % for 2.0)
and meet it at the other 24, so the chip must keep the array's rows off
a shift of 10 um in y. Release 1.4 meets the limit at all 32, but not at
every shift between them (below). Release
4.0 misses it only at (0, 30) um, on VSS at 2.14 %, and meets it at the
other 31. Release 3.0 meets the limit at 10 shifts only: (0, 0), (0, 10),
(0, 30), (20, 10), (30, 0), (30, 10), (40, 0), (40, 10), (60, 10) and
(70, 10) um. The chip must place one of these over each 3.0 instance, or
take release 3.1, which meets it at all 32 with 0.74 points to spare
(Section 15.5), so the tall slot may take the array at any shift. The
worst drops lie at the banks at the ends of a tier in every release.
Shifts between the lattice points were run on 3.1 only, at one shift
where its edge straps lose a pad (Section 15.5), so for the other releases
a placement between two passing shifts is not covered.

Release 1.4 was also signed off between the lattice points, at every
shift whose own estimate lies within 0.15 points of the limit or over it
(``runs/supply_1_4.rst``, Section 6). Its edge straps feed a pad centred
up to 6.75 um beyond the die edge, and the north strap is VSS. From a y
shift of 11.16 um the top row of pads feeds VSS alone, and from 14.23 to
20 um neither rail, so the east banks of the upper tier draw VDD from
the row 25 to 35 um below them. Three of the 56 shifts signed off there miss the
limit, all on VDD: 2.08 % at (30, 11.21) um and 2.06 % at (25, 15) um at
bank 4, and 2.07 % at (70, 11.21) um at bank 2. The chip must keep
the array's rows off y shifts from 11.16 to 15.48 um (the VDD pad at the
die's lower-left corner, modulo 40 um) over every 1.4 instance, or accept
the drop signed off there. Elsewhere 1.4 meets the limit at every shift
that was run. Releases 1.5, 2.1, 3.2 and 4.1 are the layouts of 1.4, 2.0,
3.1 and 4.0, and their drop is the same at every shift.

The runs and the drop of every shift are recorded in
``runs/bump_placements.rst`` (Section 5), for 3.0 with the cause of its
drop and for 3.1 in ``runs/tall_supply.rst``, and for 1.3 and 1.4 in
``runs/supply_1_4.rst``.

The limit is 2 % of the 0.70 V nominal supply (14.0 mV), as the sign-off
check reports it.


17 The register-file derivative
===============================

Release 4.0 is the 1.2 function (ID 0x59530102) at the clocks, budgets
and limits of the 1.125 GHz grade, for a chip whose memory set offers the
1R1W register file only up to 64 words. Each bank is built from two
``fakeregfile_64x64`` macros, twenty in all, which the chip's memory
views must provide, and the die is 158.112 x 100.44 um (15,881 um2). The
ports are those of 1.2, which the sign-off run checks against the 1.2
DEF, and the pins keep their sides. Every figure of this section is from
the working run of the design files of commit bd449fa and its sign-off
run (run signoff-4.0-working).

17.1 Slot and pins
------------------

The pins by edge are listed below. The fill pins hold the first 128 data
bits, then the handshake, plane, row and word, then the other 128 data
bits, so that the handshake stands in the middle of the north edge. The
other edges keep the order of Section 3.1.

.. table::

   =======  ===================================  ======  =====  ===================  ========
   Edge     Ports                                Pins    Layer  Centres              Pitch
   =======  ===================================  ======  =====  ===================  ========
   West     ``probe_*``                          151     M4     y 3.180 to 39.180    0.24 um
   North    ``fill_*``                           270     M5     x 7.980 to 150.012   0.528 um
   East     ``sample_*``                         48      M4     y 2.940 to 25.500    0.48 um
   South    ``clk``, ``aclk``                    2       M7     x 3.216, 5.200       1.984 um
   South    resets, AXI4-Lite and scan           133     M5     x 11.436 to 30.444   0.144 um
   =======  ===================================  ======  =====  ===================  ========

The probe and sample pins stand under the macro tiers, at the south end
of the west and east edges, so the address unit and the shader return
path must bring their wires to those spans. The supply pins are the M9
straps over the whole die, as in Section 4.

17.2 Views
----------

The derivative's views are written by ``make rf64-views`` into
``build/rf64_4_0/views`` and the ones that the top reads are committed
under ``views/rf64``. They are those of release 4.1, whose constraints
carry the phase tolerance of Section 4.3, and the constraints of 4.0 stay
under ``views/rf64/4_0``. The read-back of Section 2.3 passes on them with
these results (macro top, and the functional constraints on the block's
netlist).

.. table::

   ======  ============  ============  ==============  ==============
   Corner  Top setup     Top hold      Netlist setup   Netlist hold
           (ps)          (ps)          (ps)            (ps)
   ======  ============  ============  ==============  ==============
   SS      +56.4         +75.7         +15.0           +38.3
   TT      +84.0         +45.9         +55.7           +21.8
   FF      +99.8         +31.6         +76.8           +13.3
   ======  ============  ============  ==============  ==============

The mean insertion delays of the timing views are listed below beside
those of 3.0. A top that takes the derivative must set its spine advance
from these.

.. table::

   =====  ======  ===========  ===========  ===============
   Clock  Corner  3.0 (ps)     4.0 (ps)     4.0 range (ps)
   =====  ======  ===========  ===========  ===============
   clk    SS      236.9        239.3        226.5 to 251.7
   aclk   SS      236.7        240.9        234.9 to 250.0
   clk    TT      186.6        187.9        176.9 to 197.9
   aclk   TT      181.9        185.0        179.5 to 192.7
   clk    FF      160.0        160.8        150.5 to 169.5
   aclk   FF      152.5        155.1        149.7 to 161.8
   =====  ======  ===========  ===========  ===============

17.3 Port slack
---------------

The slack below is the block's own at its ports from the final database
and the sign-off parasitics (``make port-report``), setup at SS and hold
at FF, with the budgets of Section 5.

.. table::

   ================================  =======  ==========  =========
   Ports                             Clock    Setup (ps)  Hold (ps)
   ================================  =======  ==========  =========
   ``probe_*`` inputs                clk      +27.9       +22.9
   ``probe_ready``                   clk      +32.6       +51.8
   ``fill_*`` inputs                 clk      +26.1       +18.8
   ``fill_ready``                    clk      +14.0       +38.2
   ``sample_ready``                  clk      +23.6       +34.0
   ``sample_*`` outputs              clk      +27.5       +52.3
   ``rst_n``                         clk      +14.0       +30.8
   ``scan_in``                       clk      +225.5      +39.9
   ``scan_out``                      clk      +86.2       +55.1
   ``axi_*`` inputs                  aclk     +297.2      +12.7
   ``axi_*`` outputs                 aclk     +19.1       +12.7
   ``aresetn``                       aclk     +19.1       +12.7
   ================================  =======  ==========  =========

17.4 Power, drop and cells
--------------------------

The workload at 888.9 ps gives 75.13 mW at TT, of which 60.45 mW are the
twenty macros (estimate: their view's energy and leakage, and 1.2 mW each
from the limits), against 68.83 mW for 1.2. The static drop is 1.32 % on
VDD and 1.30 % on VSS as signed off. Over the other 31 shifts of the
bump array it is at most 1.98 % on VDD, and it misses the limit at one
shift, (0, 30) um, with 2.14 % on VSS (Section 16). The worst hold slack at
FF is 9.7 ps, so 3 to 6 ps remain when the chip is timed flat.

The derivative holds 24,703 placed cells besides the macros, 1,416 of
them hold cells and 297 spare cells, and 5.7 % of its standard cells are
SLVT. The top must read the RVT Liberty and layouts of the kit, as for
1.3.

18 Changes from release 1.3
===========================

Release 1.4 was made on the routed database of release 1.3 by a change
of the top supply layers alone (YUV Texture Sampler Specification,
Section 15). Every cell, signal wire and layer up to M7 of 1.3 stays, as
the sign-off run checks against the 1.3 DEF, so the function, ID
(0x59530102), netlist, clock tree, ports, signal pins, pin order and
outline are those of 1.3. The changes that the top sees are listed below.

.. table::

   ======================  ==========================  ==========================  ==========================================
   Item                    Release 1.3                 Release 1.4                 Note
   ======================  ==========================  ==========================  ==========================================
   Edge straps             none                        0.75 um, 0.5 um inside      VSS on M8 at the north edge, VDD on M8 at
                                                       each die edge               the south and on M9 at the east and west
   Supply pins on M9       22 VDD, 23 VSS              24 VDD, 23 VSS              M9 straps drawn out to the edge straps
   Via arrays V7, V8       434, 653                    434, 705
   Feed points as          19 VDD, 24 VSS              26 VDD, 29 VSS              ``signoff/yuv_sampler_1_4.power.toml``
   configured
   Drop as configured      1.49 % VDD, 1.44 % VSS      1.47 % VDD, 1.40 % VSS      estimate
   Lattice shifts over     8 (VSS, y shift 10 um)      none                        VDD misses between them (Section 16)
   2 %
   Setup slack at SS       +15.9 ps                    +15.9 ps                    coupling to the new straps only
   Hold slack at FF        +10.2 ps                    +10.2 ps
   Power at TT             68.29 mW                    68.29 mW                    estimate
   ======================  ==========================  ==========================  ==========================================

The top must keep its own M8 and M9 0.5 um from the block's edges (Section
3.2). A top built on the 1.3 views takes the 1.4 views, whose abstract
has the new supply pins and whose timing arcs differ from those of 1.3 by
the coupling of the signal wires under the new straps. The views of 1.3
stay under ``views/1_3``.

19 Changes from releases 1.4, 2.0, 3.1 and 4.0
==============================================

Releases 1.5, 2.1, 3.2 and 4.1 are the routed databases of releases 1.4,
2.0, 3.1 and 4.0 without any change, signed off with the phase tolerance
between the clock pins of Section 4.3. Their GDS, abstract, netlists,
timing models, slice placement files and SPEF equal those of the
releases before. The changes that the top sees are listed below, each
figure with the sign-off parasitics of the release run of 1.5.

.. table::

   ==============================  ==============================  ==============================  ==========================================
   Item                            1.4, 2.0, 3.1, 4.0              1.5, 2.1, 3.2, 4.1              Note
   ==============================  ==============================  ==============================  ==========================================
   Phase of ``aclk`` at its pin    in phase with ``clk``           within 20 ps of ``clk`` either  Section 4.3
                                                                   way
   Uncertainty between the clocks  30 ps setup, 8 ps hold          50 ps setup, 28 ps hold         within each clock 30 ps and 8 ps as before
   Worst hold from ``aclk`` to     +31.0, +28.2, +26.6, +29.6 ps   +11.0, +8.2, +6.6, +9.6 ps      1.5, 2.1, 3.2, 4.1 and the releases before
   ``clk``, FF
   Worst hold from ``clk`` to      +41.6, +43.8, +39.2, +39.9 ps   +21.6, +23.8, +19.2, +19.9 ps
   ``aclk``, FF
   Worst hold of the block, FF     +10.2, +7.0, +12.9, +9.7 ps     +10.2, +7.0, +6.5, +9.6 ps      sign-off
   Worst setup of the block, SS    +15.9, +13.3, +21.6, +14.8 ps   the same                        sign-off
   ``func.sdc``, ``shift.sdc``     no uncertainty between the      16 more lines each              the other views are unchanged
                                   clocks
   ==============================  ==============================  ==============================  ==========================================

The worst hold of 3.2 at FF, 6.5 ps, now lies on a path from ``aclk`` to
``clk``, so 0.5 to 2.5 ps remain when the chip is timed flat with the pins
at the edge of the tolerance (Section 6). So does that of 4.1, 9.6 ps
against 9.7 ps for 4.0, while 1.5 and 2.1 keep the worst hold of 1.4 and
2.0. A top built on the views of 1.4, 2.0, 3.1 or 4.0 takes the new
constraint files and must hold the two clock pins within the tolerance
(Section 4.3). The constraint views of the releases before stay under
``views/1_4``, ``views/1200/2_0``, ``views/tall_3_1/3_1`` and
``views/rf64/4_0``.
