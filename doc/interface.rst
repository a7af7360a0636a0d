=====================================
YUV Sampler Ports and Registers
=====================================

The ``yuv_sampler`` block has four transfer interfaces (probe, fill, sample and
the AXI4-Lite register port), two clocks, two resets and the scan ports. This
document gives what is seen at each port and register, cycle by cycle, in
enough detail to verify the block from it. Every other behaviour, such as the
filter arithmetic, is given in the YUV Texture Sampler Specification.

1 Conventions
=============

An edge is a rising edge of ``clk``. The register clock ``aclk`` is ``clk``
divided by two outside the block, and its rising edges coincide with every
other ``clk`` edge, within 20 ps at the pins (YUV Sampler Integration
Notes, Section 4.3). A transfer on a valid/ready interface completes at an
edge of its clock at which both valid and ready are high, and the edge is
said to accept it. All inputs are sampled at edges, and all outputs change
only after edges.

Every ready and valid output comes from a register and is then gated by its
domain's reset input (``rst_n`` for probe, fill and sample, ``aresetn`` for
AXI4-Lite). ``probe_ready`` is also gated by the SAMPLER_EN bit and
``fill_ready`` by the FILL_EN bit. No other logic lies between a register
and an output port. A master may present valid at any time, and must hold
its payload stable while valid is high and ready is low. On the probe and
fill ports valid may also fall before ready is high, and no transfer then
takes place. The AXI4-Lite port keeps the AXI rule that valid stays high
until its transfer completes.

2 Clocks, resets and scan
=========================

The following table lists the clock, reset and scan ports.

.. table::

   ==============  ===  =====  ===================================================
   Port            Dir  Width  Description
   ==============  ===  =====  ===================================================
   ``clk``         in   1      core clock, 1.125 GHz (888.9 ps)
   ``aclk``        in   1      register clock, 562.5 MHz, ``clk`` divided by 2
   ``rst_n``       in   1      core reset, synchronous to ``clk``, active low
   ``aresetn``     in   1      register reset, synchronous to ``aclk``, active low
   ``scan_en``     in   1      scan shift enable, 0 in functional mode
   ``scan_in``     in   16     scan chain inputs
   ``scan_out``    out  16     scan chain outputs
   ==============  ===  =====  ===================================================

2.1 Core reset
--------------

``rst_n`` is sampled at edges. At an edge that samples it low (the reset
edge) the core logic is cleared: the probe queue, the sequencer, the
pipeline, the output queue, the credits and the fill path are emptied. The
AXI4-Lite registers and the SRAM contents are kept. While ``rst_n`` is low,
``probe_ready``, ``fill_ready`` and ``sample_valid`` are low, so no probe,
fill or sample transfer completes at a reset edge or while the reset is
held.

The minimum length of the core reset is one ``clk`` cycle (``rst_n`` low at
one edge). That edge clears every valid, ready, count, pointer and credit
register of the core and the banks' read and write enables. Data registers
are not reset, so ``sample_y``, ``sample_cb``, ``sample_cr`` and
``sample_tag`` are unknown from power-up until the first sample. The sample
payload is defined only while ``sample_valid`` is high.

A fill accepted two or more edges before the reset edge has been written to
its banks by the reset edge and is kept. A fill accepted at the edge just
before the reset edge is dropped and not written. Samples of probes accepted
before the reset edge are lost. In the first cycle after the reset ends
(``rst_n`` high), the ready outputs follow their registers, which come out
of reset with ``probe_ready`` and ``fill_ready`` high (subject to the
enables) and ``sample_valid`` low, so a probe or fill presented in that
cycle is accepted at the next edge.

2.2 Register reset
------------------

``aresetn`` is sampled at ``aclk`` edges. At an ``aclk`` edge that samples
it low, the registers of Section 6 return to their reset values (the
sampler, the fill port and both planes disabled) and the AXI4-Lite port
drops any transfer in progress. While ``aresetn`` is low every AXI4-Lite
ready and valid output is low. The core logic is not reset: probes and
fills already accepted complete with the layout that they captured at
acceptance, and their samples are returned. From the register reset edge
on, ``probe_ready`` and ``fill_ready`` are low because their enable bits
are clear. A probe or fill accepted at the register reset edge itself was
accepted while the enable bit still read 1 and completes normally under the
old layout.

The minimum length of the register reset is one ``aclk`` cycle (``aresetn``
low at one ``aclk`` edge, that is, for two ``clk`` cycles that include an
``aclk`` edge).

2.3 Both resets
---------------

The two resets are independent, may overlap in any way, and have the
effects above each. After both have ended, the block behaves as after a
power-up reset with the register reset values.

2.4 Scan
--------

With ``scan_en`` high, the 16 chains shift one bit per edge from
``scan_in[i]`` to ``scan_out[i]``, every clock gate is open, and both clock
pins are driven at 200 MHz, in phase within 20 ps. With ``scan_en`` low the chains are in
functional mode. ``scan_out`` is low until the chains are stitched in the
layout.

3 Probe port
============

A probe is a request for one filtered sample of a luma footprint and a
chroma footprint. The port is clocked by ``clk``, and it is placed on the
west edge.

.. table::

   ========================  ===  =====  ================================================
   Port                      Dir  Width  Description
   ========================  ===  =====  ================================================
   ``probe_valid``           in   1      probe presented
   ``probe_ready``           out  1      probe queue can take a probe
   ``probe_tag``             in   16     returned unchanged with the sample
   ``probe_luma_x``          in   6      origin texel column, taken modulo 40
   ``probe_luma_y``          in   7      origin row, taken modulo the luma row count
   ``probe_luma_width``      in   4      footprint width minus one (1 to 16 texels)
   ``probe_luma_height``     in   3      footprint height minus one (1 to 8 rows)
   ``probe_luma_frac``       in   32     edge fractions: [7:0] left, [15:8] right,
                                         [23:16] top, [31:24] bottom
   ``probe_luma_recip``      in   16     reciprocal of the footprint weight, 0.16
   ``probe_chroma_x``        in   5      origin CbCr pair column, taken modulo 20
   ``probe_chroma_y``        in   7      origin row, taken modulo the chroma row count
   ``probe_chroma_width``    in   3      footprint width minus one (1 to 8 pairs)
   ``probe_chroma_height``   in   2      footprint height minus one (1 to 4 rows)
   ``probe_chroma_frac``     in   32     edge fractions, laid out as for luma
   ``probe_chroma_recip``    in   16     reciprocal of the footprint weight, 0.16
   ========================  ===  =====  ================================================

Every value of every field is legal. The queue holds four probes.
``probe_ready`` is high when the queue has a free entry, SAMPLER_EN is set
and ``rst_n`` is high. SAMPLER_EN gates acceptance only, so probes already
accepted complete and return their samples whatever its value. At
acceptance each probe takes a copy of both plane layouts (base, row count
and skew) and of LUMA_EN and CHROMA_EN, and it uses that copy to the end.

4 Fill port
===========

A fill writes four consecutive words of one tile row of one plane. The port
is clocked by ``clk`` and placed on the north edge.

.. table::

   ================  ===  =====  =====================================================
   Port              Dir  Width  Description
   ================  ===  =====  =====================================================
   ``fill_valid``    in   1      fill presented
   ``fill_ready``    out  1      fill register free
   ``fill_plane``    in   1      0 luma, 1 chroma
   ``fill_row``      in   7      tile row, taken modulo the plane's row count
   ``fill_word``     in   4      first word in the row, taken modulo 10
   ``fill_data``     in   256    words w to w+3 (modulo 10), word w+k in bits
                                 [64k+63:64k]
   ================  ===  =====  =====================================================

``fill_ready`` is high when FILL_EN is set and ``rst_n`` is high, and the
fill path takes one fill on every edge. FILL_EN gates acceptance only, so
fills already accepted are written whatever its value. At acceptance the
fill takes a copy of its plane's base, row count and skew. Word w of row r
of plane p is written to bank (w + 5 r' + skew_p) mod 10 at address
base_p + r', where r' = r mod rows_p. The four words are written at the
second edge after the fill's acceptance edge.

5 Sample port
=============

The sample port returns one sample for each probe, in probe order. It is
clocked by ``clk`` and placed on the east edge.

.. table::

   ==================  ===  =====  ===================================================
   Port                Dir  Width  Description
   ==================  ===  =====  ===================================================
   ``sample_valid``    out  1      sample presented
   ``sample_ready``    in   1      receiver takes the sample
   ``sample_y``        out  10     filtered luma, 0 if the probe's LUMA_EN was 0
   ``sample_cb``       out  10     filtered Cb, 0 if the probe's CHROMA_EN was 0
   ``sample_cr``       out  10     filtered Cr, 0 if the probe's CHROMA_EN was 0
   ``sample_tag``      out  16     the probe's tag
   ==================  ===  =====  ===================================================

With ``sample_ready`` held high and no other probe in flight, the sample of
a probe accepted at edge 0 is presented after edge 19 (``sample_valid``
first high in the cycle after edge 19), and it is taken at edge 20. The
output queue holds four samples. When ``sample_ready`` is low the queue
fills, the sequencer stops starting probes once its four credits are
spent, and the probe queue then fills. No sample is ever dropped.

6 Register port
===============

The AXI4-Lite slave is clocked by ``aclk`` and placed on the south edge at
its west end. Data is 32 bits wide and addresses are 8 bits wide.

.. table::

   ==================  ===  =====  ========================================
   Port                Dir  Width  Description
   ==================  ===  =====  ========================================
   ``axi_awvalid``     in   1      write address valid
   ``axi_awready``     out  1      write address ready
   ``axi_awaddr``      in   8      write byte address
   ``axi_wvalid``      in   1      write data valid
   ``axi_wready``      out  1      write data ready
   ``axi_wdata``       in   32     write data
   ``axi_wstrb``       in   4      byte strobes
   ``axi_bvalid``      out  1      write response valid
   ``axi_bready``      in   1      write response ready
   ``axi_bresp``       out  2      OKAY (00) or SLVERR (10)
   ``axi_arvalid``     in   1      read address valid
   ``axi_arready``     out  1      read address ready
   ``axi_araddr``      in   8      read byte address
   ``axi_rvalid``      out  1      read data valid
   ``axi_rready``      in   1      read data ready
   ``axi_rdata``       out  32     read data
   ``axi_rresp``       out  2      OKAY (00) or SLVERR (10)
   ==================  ===  =====  ========================================

6.1 Register map
----------------

The registers are listed below. Bits not named read as 0 and ignore writes.

.. table::

   =======  ================  ====  ==========  ==============================================
   Offset   Name              Kind  Reset       Fields
   =======  ================  ====  ==========  ==============================================
   0x00     CONTROL           RW    0x00000000  [0] SAMPLER_EN, [1] FILL_EN, [2] LUMA_EN,
                                                [3] CHROMA_EN
   0x04     LUMA_LAYOUT       RW    0x00000600  [6:0] BASE, [10:8] ROWS_LOG2, [19:16] SKEW
   0x08     CHROMA_LAYOUT     RW    0x00000640  [6:0] BASE, [10:8] ROWS_LOG2, [19:16] SKEW
   0x0C     ID                RO    0x59530102  [7:0] MINOR, [15:8] MAJOR, [31:16] PART
   0x10     STATUS            RO    see text    [0] IDLE, [1] FILL_IDLE
   =======  ================  ====  ==========  ==============================================

A plane has 2^ROWS_LOG2 tile rows at SRAM addresses BASE to
BASE + 2^ROWS_LOG2 - 1. A layout write is rejected with SLVERR, and the
register is left unchanged, when the new value (after byte strobes) has
ROWS_LOG2 = 0, BASE + 2^ROWS_LOG2 > 128, or SKEW > 9. Planes may overlap,
and then alias each other's rows.

ID (from release 1.1) tells the block and its revision apart: PART is the
part code 0x5953, MAJOR and MINOR the revision (1 and 2 in release 1.2, 1
and 1 in release 1.1). ID is a constant, not a register: reset does not
change it, and a read of it returns OKAY with the constant. A write to 0x0C
returns SLVERR and changes nothing, as any other rejected write does. Each
bit of MAJOR and MINOR is driven by a tie cell of its own, with a tie cell
of the other value beside it, so that a later revision can be set by a
change of metal alone.

STATUS (from release 1.2) tells the chip's power manager when the sampler
holds no work, so that its clock can be gated. Its bits are read from core
registers and have no reset of their own. Section 6.5 gives exactly when
each bit reads 1. A read of 0x10 returns OKAY. A write to 0x10 returns
SLVERR and changes nothing.

A read of any offset other than 0x00, 0x04, 0x08, 0x0C or 0x10, and a
write to any offset other than 0x00, 0x04 or 0x08 (including one that is
not word aligned), returns SLVERR, reads 0 and writes nothing. In release
1.0 a read of 0x0C, and in releases 1.0 and 1.1 a read of 0x10, was such
an access and returned SLVERR with 0.

6.2 Write and read timing
-------------------------

The slave holds one write address and one write data beat. ``axi_awready``
is high while no address is held and no response is pending, and
``axi_wready`` likewise for data, so the address and data may arrive in
either order or together. The register is written at the ``aclk`` edge
after the one that accepted the later of the two (the write edge), and
``axi_bvalid`` rises at the write edge. When the response is accepted at
edge E, both ready outputs rise again at edge E + 1 (the next ``aclk``
edge), so a new write can be accepted at edge E + 2 at the earliest.

``axi_arready`` is high while no read response is pending. At the edge that
accepts a read address, the register's value before that edge is taken
into ``axi_rdata`` and ``axi_rvalid`` rises.

The response outputs hold their last value while their valid is low. A
register reset sets ``axi_bresp`` and ``axi_rresp`` to OKAY and
``axi_rdata`` to 0, and they keep those values until the next response.

6.3 Accesses that meet
----------------------

Where two requests meet on one register or one SRAM word, the outcome is as
follows.

.. table::

   ==========================================  ==================================================
   Case                                        Outcome
   ==========================================  ==================================================
   Read accepted at the write edge of the      The read returns the old value; a read accepted
   same register                               at a later edge returns the new one
   Write address before, with or after the     The same write, at the first edge with both held
   write data
   Layout or enable write while probes are     Queued probes keep the copy taken at their
   queued                                      acceptance; a probe accepted at the write edge
                                               or earlier uses the old value, one accepted at
                                               a later core edge the new one
   Layout write while fills are in flight      Fills use the layout copied at acceptance
   Fill and probe on one SRAM word             A probe sees every fill accepted at its own
                                               acceptance edge or earlier; a fill accepted
                                               later may or may not be seen, read by read,
                                               and a later read of a word never sees an
                                               older fill than an earlier read of it
   Two fills of one SRAM word                  The later fill's data is kept
   SRAM read and write of one word at one      The read returns the old word
   edge
   ==========================================  ==================================================

6.4 Resets at each cycle of a transfer
--------------------------------------

The ready and valid outputs are gated by the raw reset input, so a reset
sampled at an edge stops every handshake of its domain at that edge. For
the core interfaces, any transfer whose ready or valid is gated by
``rst_n`` cannot complete at an edge that samples ``rst_n`` low. For the
register port, a transfer cannot complete at an ``aclk`` edge that samples
``aresetn`` low. At the core edges that lie between ``aclk`` edges, a
register reset changes nothing until the next ``aclk`` edge samples it. A
register reset clears a held write address, write data, pending write
response and pending read response.

6.5 Status
----------

A read accepted at an ``aclk`` edge takes STATUS as it stands before that
edge (Section 6.2). Let the edge that accepts the read be core edge n, one
of the core edges that coincide with ``aclk`` edges. The two bits then read
as follows.

.. table::

   =========  ===================================================================
   Bit        Reads 1 exactly when
   =========  ===================================================================
   IDLE       every probe accepted at core edge n - 1 or earlier, and after the
              last core reset edge at or before n - 1, has had its sample
              accepted at core edge n - 2 or earlier
   FILL_IDLE  no fill was accepted at core edge n - 1, and none at core edge
              n - 2 unless core edge n - 1 is a core reset edge
   =========  ===================================================================

IDLE is 0 while a probe waits in the probe queue, while it is set up,
issued or anywhere in the pipeline, and while its sample waits at the
sample port, for example with ``sample_ready`` held low. It comes from the
probe queue's count and the sequencer's credits (YUV Texture Sampler
Specification, Section 4.2). A credit returns one edge after the sample
leaves, so with the last sample accepted at edge s, a read accepted at
edge s + 1 still reads 0 and one accepted at edge s + 2 or later reads 1. With one probe
accepted at edge 0 and ``sample_ready`` high, the sample is accepted at
edge 20 and IDLE reads 1 from a read accepted at edge 22 on.

A fill accepted at edge a is written to its banks at edge a + 2 (YUV
Texture Sampler Specification, Section 3.2). It holds FILL_IDLE at 0 for
reads accepted at edges a + 1 and a + 2, and FILL_IDLE reads 1 from a read
accepted at edge a + 3 on, unless another fill follows. A read accepted at
edge a itself does not see that fill.

A core reset edge empties the probe queue, the pipeline, the output queue
and the fill path, so both bits read 1 at a read accepted at any later edge
until the next probe or fill is accepted. While ``rst_n`` is held low they
read 1 from the second edge that samples it low, since a read accepted at
the first reset edge still sees the state before it. A fill accepted at the edge just before a core reset edge is dropped
and does not hold FILL_IDLE at 0 after it. A register reset changes
neither bit. STATUS can be read at the first ``aclk`` edge after a register
reset ends, as any register can. Before the first core reset after
power-up the core registers, and so both bits, are undefined.

A read covers nothing accepted at or after its own edge, so a power
manager that stops the clocks on a read of 3 alone can strand a probe
accepted at that edge. The sequence for stopping the clocks is to clear
SAMPLER_EN and FILL_EN, read STATUS after that write's response until it
reads 3, stop both clocks, and set the two bits again after the clocks
restart.

