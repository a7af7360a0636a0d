=====================================
YUV Sampler Design Review Findings
=====================================

1 Findings
==========

1.1 Plan
--------

The plan of the sampler was reviewed against the requirements by working
concrete cases through it. Each row below gives a case that failed on the
plan, its severity, the fix now in the design or the reason for none, and
the test or run that covers it. Runs named ``test=...`` are testbench runs,
and the others are layout or sign-off runs recorded in ``runs/``.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R1    Three output credits give one probe every 6.7 cycles,      high      Four credits and four output queue entries, sized     ``test=workload`` (probe_interval_cycles, limit
         since a credit taken at edge 1 returns at edge 21                    as ceil((latency + 2 + return delay) / 6)             6.0), ``test=backpressure``
   R2    A row count that is not a power of two needs a remainder   high      Row counts are powers of two from 2 to 128, so the    ``test=layout`` (rows 2 and 128, y = 127 with
         in one cycle, and odd counts map both rows of a pair to              wrap is a mask; the register block rejects base +     height 8, a plane at the top of the array,
         the same five banks                                                  rows above 128 and skews above 9                      rejected writes), placed timing of setup
   R3    About 5 W/mm2 on a bump-fed grid drops about 4 %, twice    high      SRAM clocks gated by their enables, M5 straps over    IR analysis on the first placed database, then
         the 2 % limit                                                        each bank, wide M8 and M9 mesh                        sign-off ``power`` and ``ir``
   R4    A register reset while probes wait in the queue changes    medium    Layout and plane enables are copied into each         ``test=regreset``
         their layout, so they return wrong samples                           probe queue entry at acceptance
   R5    A transfer accepted at the edge that samples a reset       medium    Ready and valid outputs gated by the raw reset        ``test=corereset``, ``test=axireset``,
         completes while the logic behind the port is in reset                input, and by the enable bits                         ``test=bothreset``
   R6    Pin channels of 10 um get no taps, and 288 SRAM inputs     medium    Channels of 12 to 14 um with scripted taps, write     Tap rule of the early sign-off run at every
         per channel need hold buffers that were not counted                  masks tied high, SRAM clocks ahead of their input     landing, FF hold in the first full pass, cell
                                                                              registers, unit table recounted                       count of the first synthesis
   R7    Port delays counted from the clock pin leave 69 ps for an  medium    Port budgets count from the mean clock arrival at     Sign-off ``slack`` and ``clocks`` (port registers
         output path behind 350 ps of insertion, and inputs with              the registers, as the block's sign-off defines them,  near the mean arrival) at every layout, early
         a minimum delay of 0 need hold padding close to the                  so the insertion delay is not in the budget and       sign-off run at every landing
         insertion delay                                                      input hold needs padding only for skew; the enable
                                                                              bits behind ``probe_ready`` and ``fill_ready`` have
                                                                              their own copies placed beside those pins
   R8    A fill accepted at the edge that samples the register      high      Each fill copies its plane's base, row count and      ``test=regreset``
         reset is steered with the reset layout and overwrites                skew at acceptance, and a transfer at the edge that
         the rows of a waiting probe                                          clears an enable completes under the old layout
   ====  =========================================================  ========  ====================================================  =================================================

1.2 Floorplan at the 52 % outline
---------------------------------

The floorplan of two tiers of banks, with its datapath regions, power grid
and clock tree, changed the plan and was reviewed the same way, from the
requirements and the specification with its floorplan alone. The findings
are listed below. The outline-52 run is the first layout of this
floorplan; the release run is the layout with the fixes.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R9    M8 and M9 straps of 0.48 um, 0.08 um apart, break the      high      Straps of 2 um, 1 um apart, with the bump feed        Sign-off ``drc`` markers of these rules and
         layout deck's M8.S.6, M8.S.8, M9.S.6 and M9.S.8 at every             points generated again; the sign-off deck counts      sign-off ``ir`` in the release run
         gap (623 markers in the outline-52 run), although the LEF            these rules among those that stock blocks break,
         spacing table allows 0.04 um                                         so its verdict had passed them
   R10   The clock trunk rule of twice the width gives 0.064 um on  medium    The rule doubles the spacing only                     Sign-off ``drc`` and ``routing`` in the release run
         M6 and M7, which is not in their width table, and short
         pieces of it break M6.W.3 and M7.W.3
   R11   Counting the bank clock pins, which lead their input       medium    Bank lead cut from 40 to 30 ps at FF; the clock       ``make clock-report`` in the release run, which
         registers on purpose, the skew was 87.9 ps at SS in the              report also holds the spread over the register and    fails over 80 ps on either spread
         outline-52 run, over the 80 ps target                                bank clock pins together to 80 ps
   R12   The datapath regions take every row beside the two banks   medium    A column of 3.24 um of free rows is kept between the  Placement of the release run, sign-off ``slack``
         that face east, so their address and write registers,                bank block and the regions, which now fill 60 % of
         hold cells and clock gates stand 7 to 25 um from their               their area
         pins
   R13   The bank's hold of 50 ps, its setup and its clock to       low       Every figure that rests on the bank's view is marked  ``doc/integration.rst``, Section 10; YUV Sampler
         output come from a typical-only view used at SS and FF,              as an estimate, and the lead that the tree reaches    Floorplan, Section 10
         and the leads reached (36.0 to 47.4 ps at FF) lay outside            is stated as measured
         the stated 40 +- 5 ps
   R14   The channel track count subtracts one track for each       low       Count corrected: each M5 strap blocks 5 tracks and    YUV Sampler Floorplan, Section 3.4
         strap, where the spacing rules block 5 on M5 and 11 on M7            each M7 strap 11, about 742 tracks a channel
   R15   The widths across the core add up to 131.986 um, not       low       The strip east of the block is 29.494 um, of which    YUV Sampler Floorplan, Section 3.3
         133.056 um                                                           1.08 um is halo
   ====  =========================================================  ========  ====================================================  =================================================

The review also worked through, without a fault, the tracks at the foot
and at the tier line of each channel, the M4 escape of the bank pins, the
hold and setup at the bank inputs, the rotator's longest wire at SS (about
119 um and 34 ps of wire), the clock insertion to the farthest register,
the static drop at the planned grid, the tap reach in and beside the
channels, the outline, the pins of each edge and the fit of the regions.

2 Notes
=======

R7 rests on the sign-off's convention that a port budget counts from the
mean clock arrival at the block's registers. The chip's clock spine then
has to deliver the clock to the neighbouring blocks with the same insertion
delay, and the integration notes give the figure for each layout. Output
paths still have to cover the clock-to-output delay, the reset and enable
gate and the wire to the pin within the budget, which is read on every
layout. In the hold-margin run (commit 827ff54) the worst path to a core
ready output was ``rst_n`` to ``fill_ready`` with 95 ps of slack at SS, the
worst to a register-port output ``aresetn`` to ``axi_rvalid`` with 57 ps,
and hold repair placed 5,058 buffers in all, most of them on input ports.

R8 is covered in ``test=regreset`` by a fill and a probe accepted at the
register reset edge, at both phases of the 2:1 clocks, which must complete
under the old layout. Both pass on the RTL as it stands.
