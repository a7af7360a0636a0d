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

1.3 Release 1.1 change
----------------------

The change of release 1.1 (the ID register by an engineering change on the
routed 1.0 database, the revision tie cells, the spare cells and the
frozen exceptions) was reviewed once before the first run of the change,
from the specification and the change request, against the RTL diff, the
cone comparison and the patch script. The findings are listed below. The
working run is the first run of the change stages; the release run is the
clean-clone run of release 1.1 (``runs/release_1_1.rst``).

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R16   Fillers of 1.0 listed as frozen exceptions match no        high      The replaced fillers are recorded apart               Sign-off ``frozen`` with the fillers listed
         change, since the frozen check compares logic cells                  (``runs/release_1_1_replaced_fillers.txt``); the      failed (1,640 names that match no change); in
         under placement, and the 22 spare flops show as added                spare flops are listed by name with the removed       the release run it passes with 30 removed
         sinks of the clock tree                                              gates                                                 gates and 22 flops listed
   R17   A revision tie named by its value (``g_high``) is not in   high      Both tie cells of every bit stand in the RTL under    Spare report: ID read back from the tie
         the netlist of a later revision, so a metal-only change              fixed names (``u_high``, ``u_low``), the bit's net    connections (0x0101), one loaded tie cell per
         of a bit becomes a change of the base layers                         leaves from the one that its value selects            bit, partner at most 3.73 um away
   R18   The sequencer cluster stood in a bank channel: half the    medium    Eleven clusters placed on the 1.0 registers, and      Spare report: 80.0 % of the sequencer's
         sequencer's registers lay over 15 um from any cluster,               the check judges the share of a unit's registers      registers within 15 um; the check fails on a
         while the check measured from the unit's median                      within 15 um (at least three quarters)                DEF without the normalizer cluster
   R19   Timing repair may remap a gate of the new cones and fold   medium    Every cell is do-not-touch during the repair, so      Spare report: each revision tie drives only
         a revision tie away, with equivalence still passing                  only buffers are added; the tie cells stay            gates of the new read path, one per bit
                                                                              do-not-touch in the database
   R20   Base cells already do-not-touch (the hand-built clock      high      Every base cell is locked through the repair and      Sign-off ``frozen``: cells moved 0, clock tree
         cells) were not locked in the repair stage, so the                   its legalization, not only those the stage marks      unchanged but for the listed spare flops
         legalizer could move a trunk buffer
   R21   The incremental route keeps the old wires of nets that     medium    The patch clears the wires of the 205 touched nets    Finish stage: 0 wiring faults and 0 router
         lost pins, so a stub at a removed pin can short a new                before the incremental route                          violations; sign-off ``routing`` and ``drc``
         cell placed on that site
   R22   Tool-only options of the repair command in a flow          low       The repair uses OpenROAD's options alone and relies   ``grep`` of ``flow/`` for the options; the
         script break the rule that keeps the tools' own                      on the locks; the repair then also pads hold ends     release run's repair added 109 hold buffers
         commands in ``tools/``                                               that meet the 8 ps margin narrowly
   R23   The cone comparison trusted the patch list, so a cone      high      Each changed cone is also run on 4,096 random         ``eco_cones.py`` with only two patched
         left out of it would be found only by the sign-off                   vectors in both netlists, and the step fails on a     endpoints failed (nine changed endpoints
         equivalence, which can take an hour                                  cone that differs and is not patched                  missing); sign-off ``equiv``
   R24   Thirteen patched registers keep their 1.0 names            low       Kept: a renamed register counts as removed and added  Sign-off ``equiv`` and ``rtl`` pass on the
         (``$_DFF_P_``), while 1.1 synthesis names them                       under frozen placement; the equivalence pairs them    release run
         ``$_SDFF_PP0_``                                                      by their RTL names
   R25   The specification cited a floorplan section on spares      medium    YUV Sampler Floorplan, Sections 12 and 13             This review of the documents
         that did not exist, without the mix, count or places
   R26   The patch stage reported setup only, and the distance      low       The patch reports setup at SS and hold at FF into     ``eco_patch.log`` and
         between revision tie cells was printed, not checked                  the read registers and the ``aresetn`` paths to the   ``eco_patch_read_path.rpt``; the stage fails
                                                                              outputs, and fails above 5 um between tie cells       above 5 um
   R27   A plain flop outside the scan chains would pass the        low       The spare report fails on any flop that is neither    Spare report on the release run
         scan check, which counts scan flops only                             a scan flop nor a named spare
   ====  =========================================================  ========  ====================================================  =================================================

1.4 Release 1.2 change
----------------------

The job of release 1.2 (the frozen 1.0 sources with each change as a patch
on a copy, the byte-for-byte proof of the 1.0 and 1.1 databases, the 1.2
patch, the definitions of IDLE and FILL_IDLE at resets and in mid-traffic,
the spare cells chosen, the frozen items and layers) was reviewed once
before the first run of the metal change, from the requirements, the
specification, the RTL diff and the gate list, against the 1.1 database.
The findings are listed below. The working run is the first run of the
1.2 stages and of ``make signoff`` on the working copy; the release run is
the clean-clone run of release 1.2 (``runs/release_1_2.rst``).

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R28   The read data register also loads at a register reset      high      The select of 0x10 holds ``aresetn`` (an OAI22 and    Sign-off ``equiv`` and ``rtl`` on the 1.2 final
         edge. With ``axi_araddr`` held at 0x10 and IDLE 1, the               an inverter of the register block cluster, 21         netlist; ``test=axireset`` reads STATUS last
         planned AO22 loads 1 where the RTL loads 0, so                       spares in all)                                        before a register reset and checks the read
         ``axi_rdata`` reads 1 after the reset                                                                                      data 0 after it, on the final netlist in
                                                                                                                                    ``gatesim``
   R29   ``runs/signoff.csv`` has rows only for ``yuv_sampler``,    medium    The release run records all three configurations      Sign-off ``record`` of each configuration in the
         holding the 1.1 figures, so ``record`` fails for 1.1 and             with ``--record``, and the rows of ``yuv_sampler``    ``--release`` runs
         1.2 and judges 1.0 against 1.1's cell area (1.2 % off)               hold the 1.0 figures again
   R30   Interface 6.5 said both bits read 1 while ``rst_n`` is     low       The text says from the second edge that samples       ``test=corereset`` reads STATUS at the reset
         held low, but a read accepted at the first reset edge                ``rst_n`` low                                         edge and the edge after it
         sees the state before it (IDLE 0 with a probe in flight)
   R31   The DEF digests of the proof were read from working        low       The 1.0 digest is that of the 1.0 release clone's     ``make release-defs`` in the release run;
         builds, not from the release runs                                    build (ef225e4); the 1.1 digest is that of the        digests and their sources in
                                                                              working run that the 1.1 record gives as equal to     ``runs/release_1_2.rst``
                                                                              its release run's DEF byte for byte
   R32   The stage kept the wires of nets that only gain a pin      low       Section 14 of the floorplan document says which       Sign-off ``frozen`` of 1.2 with M6 to M9 and V5
         while the document said every touched net is routed                  nets lose their wires; the frozen layers are those    to V8 kept
         again, and frozen layers M8, M9, V7 and V8 can never                 that the change was measured to leave alone
         change, so they test nothing
   ====  =========================================================  ========  ====================================================  =================================================

1.5 Sign-off of release 1.2
---------------------------

The finding below came from the release run of 1.2 (commit f07cff1),
whose ``equiv`` left four registers undecided, and from reading why.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R33   The 1.2 configuration compared the final netlist with      medium    The synthesized netlist of 1.2 is the change's        Sign-off ``rtl`` (the functional netlist
         the fresh synthesis of the 1.2 copy, which is not the                functional netlist (``flow/eco_netlist.py``): the     against the 1.2 RTL) and ``equiv`` (the final
         logic that the layout carries: 2,496 of 4,652 endpoints              1.0 synthesis with the cones of the 25 endpoints      netlist against it) in the second 1.2 release
         differ in form from the 1.0 synthesis, and ``equiv``                 whose function changed since 1.0 taken from the 1.2   run (``runs/release_1_2.rst``, Section 4); the
         left four row filter bits undecided, in the release run              synthesis. The script fails when any other endpoint   script seen to fail with ``rresp_q[1]`` left
         and again with the command's version 1.6d                            changed its function                                  out of the list
   ====  =========================================================  ========  ====================================================  =================================================

1.6 Release 1.3 change
----------------------

The plan of release 1.3 (the power breakdown's method, the rule that
removes hold chains and its 6 ps guard, the 15 ps setup floor of the
threshold voltage moves, the frozen items, and what the change could break
at FF in shift mode) was reviewed once before the change's stages were
first run in full, from the requirements, the job's text, the plan, the
hold report and the 1.2 database. The trial is the first run of the stages
on the working copy (``runs/release_1_3.rst``, Section 8).

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R34   The banks' leakage (1.289 of the 1.348 mW at TT) lies      medium    Each group holds the whole power of its cells, and    ``make power-breakdown``, whose sum check fails
         inside their 35.93 mW. Added again as a leakage group,               leakage is shown apart, by flavor, and is not         at 1 %; the sum came to 68.833 against
         the groups reach 70.12 mW, 1.9 % over power_mw                       added. The banks' SS leakage is their typical         68.833 mW on the 1.2 run
                                                                              figure, marked as such
   R35   Two chains on one path are each judged with the other in   medium    The removal rule stays one chain at a time. The       The recovery stage's hold check at 6 ps after
         place. On ``rst_n`` to ``count_q[0]`` each alone leaves              recovery stage then pads every end under 7 ps on      its route; sign-off hold at FF of 1.3; the
         over 9 ps, both removed leave 1.3 ps; 26 of the 453                  the extracted wires of the removal, so such an end    record counts removed and padded cells apart
         removed chains of the trial end so                                   is padded again and counted as padded
   R36   The hold report counted the port's own buffer into the     medium    The report takes a chain's delay from the pin that    ``make hold-report`` on the 1.2 database: fill
         need of a port chain, although that buffer stays when                drives its first cell, so the port buffer stays out   median need 26.9 ps, no longer 42.9 ps
         the chain goes (fill median need 42.9 ps against 26.4)
   R37   A path left at 18 ps by the moves loses 21 to 23 ps to     high      No cell is added after the moves. Moved cells on      The recovery stage fails under 15 ps in a
         any delay cell added later, and the trial ended at 15.0              paths under the floor go back to their flavor, in     session that read the wires again; the finish
         ps in its own session but 12.6 ps at ``scan_out[6]`` in              rounds that each read the wires again, and the        stage's fresh session reads 15.0 ps; sign-off
         the finish stage                                                     trial's 12.6 ps came from register moves that a       goal ``setup_slack_ns`` at 15 ps at least
                                                                              name mismatch kept from being taken back
   R38   4,311 registers move to RVT, and each clock pin load       medium    The tree's cells, places and wires stay; the clock    Sign-off ``frozen`` ``clock_tree`` and
         falls 3 to 4 %, so the tree's arrivals change although               report is read again on 1.3                           ``clocks``; ``make clock-report`` on 1.3
         its cells do not                                                                                                           (``runs/release_1_3.rst``, Section 3)
   R39   An end padded to exactly 6.0 ps in the layout session      medium    The padding aims 1 ps past the guard (7 ps); the      Sign-off goal ``hold_slack_ns`` at 6 ps at
         can read 5.6 ps at sign-off, which reads scan inputs up              stage fails at 6 ps                                   least in both modes
         to 0.4 ps lower
   R40   The removed cells lie in 80 of the 126 layout deck         low       Each draw of the release run is read for the          ``make drc-windows`` on the release run's
         windows and a draw checks 36, and the plan held the 1.2              windows that hold the change's cells, and the         draws; ``make release-defs``
         DEF to no release digest                                             windows left unchecked are listed. The 1.2 DEF is
                                                                              held to the digest of a clean clone of 782915c
   ====  =========================================================  ========  ====================================================  =================================================

1.7 Release 2.0, the 1.2 GHz grade
----------------------------------

The plan of the 1.2 GHz grade (the clock and budget derivation in the
specification, Section 11, the choice of a layout without an RTL change,
the tree at the shorter period, hold at FF with faster launches, shift
mode, IR drop at the higher power, and spares placed before the tree)
was reviewed once before the grade's first layout run was read, from
the requirements, the plan, the measurement of the 1.2 database at the
grade's constraints and the records of 1.2 and 1.3.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R41   The tree is held to 350 ps of insertion only, so a grade   medium    No trim: the integration notes give each grade's      ``make clock-report`` on the 2.0 database; the
         whose mean arrival at FF lies 10 ps after 1.3's (147.0               mean arrival at SS and FF, and the top advances its   integration notes (grade section); the views
         ps) leaves a top that keeps the 1.3 spine advance 4 ps               spine by the grade's figure when it changes grade.    check of the grade's views
         short of hold at every input                                         The Liberty views carry the grade's own latencies
   R42   The 1.2 paths that fail at 833.3 ps would pass by 8 to     medium    The grade's tree is read for its skew at SS (it is    Sign-off ``slack`` of 2.0 with the classes of
         36 ps if both ends were clocked alike; the tree script               built by the same script), and its failing classes    the measurement; ``make clock-report``
         may place their ends at the extremes again, and 80 ps                are read again on the 2.0 database. No multicycle
         of skew is allowed                                                   path or extra stage is taken
   R43   The power goal scales the bank allowance (20 mW) and the   medium    The goal is set at 72.0 mW, equal energy a cycle,     Sign-off ``power`` and goal ``power_mw``;
         leakage with frequency: at equal energy a cycle the                  under the 73.4 mW first planned, and the drop at the  ``make power-breakdown`` of 2.0 beside 1.2;
         grade reads 72.0 mW, so 73.4 mW admits 10 % more cell                grade's power is given in the integration notes       sign-off ``ir``
         power a cycle; the IR drop left to the chip falls too
   R44   Spare clusters at the 1.1 centres leave 626 of 831         medium    The centres stay those of 1.1, so the clusters keep   ``make level-checks`` spare report on the 2.0
         sequencer registers (75.3 %) within 15 um after the                  their place in the slot. The margin is thin and is    final DEF (sequencer share, fails under 75 %)
         spare stage, against 75 %, so small moves later fail                 listed as a weakness of the grade
         the spare report
   R45   The 1.0 placement and scan stages replace or delete the    low       Placement marks the revision tie cells do-not-touch   ``make release-defs`` (1.0 to 1.3 DEFs equal
         revision tie cells, which 1.1 added after routing, so                before its tie repair, and the scan stage skips       their release digests); spare report reads ID
         the grade's first placement lost all 32                              them; the 1.0 netlist has no such cell                0x0102 from the tie cells of 2.0
   R46   The specification gave 28 to 33 ps as the loss of a port   low       Corrected to 28.1 to 43.1 ps, and the budgets of      Sign-off ``slack`` of 2.0 (output paths of
         path, but ``rst_n`` and ``scan_en`` keep 22.5 % and lose             the reset-to-output paths are given for both grades   ``rst_n``)
         43.1 ps, and the ``rst_n`` to ready and valid budgets                (specification, Section 11.2)
         were not given
   R47   The measurement's port slack is 30 ps under sign-off's     low       Decisions on ports read the sign-off's slack run;     The measurement record gives both figures
         on output paths (``aresetn`` to ``axi_rvalid`` +11.5 ps              the measurement's port figures are marked as the
         against +41.7 ps), since the layout session takes the                layout session's
         output's required time from the early arrival
   ====  =========================================================  ========  ====================================================  =================================================

1.8 Release 3.0, the tall derivative
------------------------------------

The plan of release 3.0 (the 1.2 function at the 1.125 GHz grade's clocks
in a tall outline of 82.944 x 132.84 um, its bank arrangement, regions,
pins and spare centres, and the shared stages from the power grid to the
recovery) was reviewed once before its first full layout run. The review
read the plan against the requirements and the records of 1.2, 1.3 and
2.0, and worked each case on the comparison's databases. The east
arrangement's placed database was also taken through the spare and clock
tree stages in a review folder of its own, and the figures below marked as
the tree stage's come from that run, on estimated wires.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R48   The spare stage takes the sequencer's two clusters from    high      The sequencer's centres are chosen on its registers   Spare report at the spare stage of the first full
         the means of its halves, (16.4, 31.4) and (26.4, 66.0)               by the report's own measure, each one where it        run and on its final DEF (sequencer share, fails
         um, while its 831 registers spread from y 14.0 to 127.7              covers the most registers not yet covered, and the    under 75 %)
         um. On the east comparison database the spare report                 stage fails under 75 %. The cluster count and mix
         gives 61.7 % within 15 um, against 75 %                              stay those of 1.1
   R49   The four regions run to the core's east edge (x 85.094 of  medium    A column of 3.24 um of free rows is kept between the  ``make port-report`` and sign-off ``slack`` of
         85.104 um), so the 22 sample pins at y 24.3 to 34.5 um               regions and the east edge for the port buffers and    the sample outputs in the first full run
         face the normalizer and accumulator and have no free rows            hold cells of the sample pins, as R12 keeps beside
         beside them. The placer put their port buffers 57 to 73              the banks. The regions keep 60 % density and grow
         um from the pins (``sample_tag[12]`` at x 35.5 um,                   about 5 % in height
         ``sample_valid`` at x 20.0 um)
   R50   The arrangement was ranked on setup with ideal clocks,     medium    The choice rests on what the tree does not change:    Clock tree stage and sign-off ``slack`` and
         where east leads centred by 9.7 ps, less than the 30 ps              the wire length (224,483 against 229,737 um) and the  ``clocks`` of the first full run
         that a tree under its tap may place between two ends and             longest read data wire (107.8 against 118.3 um). The
         the 41 ps by which 2.0's worst path was captured early.              record gives the tree stage's figures beside the
         The tree stage run on the east database left 3.2 ps                  table, and no arrangement is judged on ideal-clock
         before repair (``chroma_setup_q[40]``) and 23.2 ps after             slack
         it, at SS
   R51   The comparison's table was written empty (0 bytes), so     low       The table is written again from the logs, and the     ``make tall-compare``; the record of release 3.0
         the plan's figures had no file behind them. Run again                record quotes it with the hold column
         from the three folders' logs and DEFs, the comparison
         script gives the same figures and a hold WNS of 13.9 ps
         for each arrangement
   R52   The sequencer's registers spread 65 um across (x 5.5 to    low       Kept: the sequencer paths met setup after the tree    Sign-off ``slack`` of the first full run
         70.6 um), so they do not stand in the 15 um column along             (R50), and the centred arrangement's 5.8 um gain      (sequencer class)
         the probe edge that the floorplan gives them, and the                does not make up for its longer read wires. The
         mean distance to a bank pin edge is 85.0 um against 79.2             floorplan text is corrected to say that the column
         um for centred                                                       holds the probe queue and part of the sequencer
   R53   The floorplan document describes the wide outline alone:   low       A section for the derivative gives its outline,       YUV Sampler Floorplan, derivative section; this
         regions in the east strip, probe pins at y 4.1 to 83.3               arrangement, region bands, pin spans and bank clock   review of the documents
         um, and a bank clock buffer for the east bank of each                buffers (two lone banks facing west, six buffers)
         tier, where the derivative's lone banks stand at the west
         end
   R54   Found by the first full run of the east arrangement: the   high      The bank block is centred. Every bank then stands     Sign-off ``ir`` of the centred layout (1.69 % on
         north-east bank stands in the die's corner, 40 um from               within about 33 um of a VDD bump and none in a        VDD, 1.63 % on VSS); the east and west layouts'
         the nearest VDD bumps at (80, 80) and (40, 120) um, and              corner, at the same setup slack (+19.6 ps against     drop runs in the record of the comparison
         sign-off read 2.21 % of static drop on VDD (15.5 mV)                 +19.4 ps). The east arrangement's shorter wires
         at its pins, over the 2 % limit. The other nine banks                (4 %) are given up
         read 6.6 to 10.6 mV
   ====  =========================================================  ========  ====================================================  =================================================

1.9 Release 2.0 read again
--------------------------

Release 2.0 and its hand-off were read once more before the derivative's
release, for faults that a top or a reader of the repository would meet.
The findings are listed below.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R55   The hand-off ``func.sdc`` and ``shift.sdc`` under          high      The views stage writes the constraints from the       Views check of every line (the resolved lines
         ``views/`` and ``views/1200`` were copies of the                     final database with every line resolved: each port    read on the block netlist at each corner, seen
         sign-off constraints, which source the sign-off                      delay names its clock and reference pin, and no       failing on a ``source`` line, a deleted delay and
         installation's script by an absolute path and set every              script is sourced. The sign-off constraints stay as   a renamed pin), ``rebuilt`` of 1.3, 2.0 and 3.0
         port delay through it, so a top without that                         they are
         installation could not read them
   R56   The README ran to 352 lines, with the history of every     medium    The README keeps the design, one picture, one table   Reading of the README (151 lines)
         release, the folders and the weaknesses, where a short               of targets with a column for each product line and
         README opening with the design, a picture and a table of             the run of each figure, the status, build and
         targets is asked for                                                 tools; the rest moves to ``doc/releases.rst``
   R57   Release 2.0 holds 7.0 ps of hold at FF against the 6 ps    low       Nothing changes in 2.0. The derivative's record       Hold report of 3.0 with the sign-off parasitics
         goal, leaving 1 to 3 ps for flat timing at the top, and              gives its hold classes beside those of 2.0            (``doc/floorplan.rst``, Section 17.6)
         1,586 hold cells against 1,600
   ====  =========================================================  ========  ====================================================  =================================================

1.10 Release 4.0, the register-file derivative
----------------------------------------------

The plan of the derivative on 64-word macros (the bank of two halves and
its select, the outline, the arrangement of twenty macros against the
data flow, the read path, the tree to forty bank clock gates, grid and
drop at four bump placements, and the spare centres) was reviewed once
before its arrangements were compared. One placement of the stacked
arrangement had run before, to try the stage scripts, and none of its
figures was used. Findings R66 to R70 came from the runs that followed,
R71 to R74 from reading release 3.0 again, R75 to R77 from reading 4.0,
and R78 to R80 from the drop runs over the bump array's whole period.

.. table::


   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R58   The derivative's read path adds the half select after the  high      The read path through the macros' data pins is timed  Read path lines of the placement and tree logs
         macro's 218 ps (240 ps with the 10 % derate) and the wire            at placement for each arrangement before anything     (derivative's arrangement table), sign-off
         from the upper half, in the same cycle as the rotator's              else is laid out. The latency stays 19 if it meets    ``slack``
         first stage                                                          the cycle there and after the tree
   R59   The half is chosen by an address bit. The top bit would    medium    Address bit 0 selects the half, so consecutive rows   Bank bench (reads of each half), sign-off
         put every access of a plane of up to 64 rows based at 0              of every plane alternate between the two macros       ``power`` by instance
         into one macro, which then draws a bank's whole power in             (specification, derivative section)
         one place
   R60   The tree stage expected exactly 20 bank clock gates, one   high      The stage counts two gates for each macro that it     Clock tree stage log (bank lead of 40 gates), own
         read and one write gate for each of ten macros; the                  finds and keeps its grouping by channel and tier, so  clock report (skew, insertion)
         derivative has 40 and two banks may share a channel                  a channel buffer drives the gates of every macro
                                                                              that faces it
   R61   Each bank now has two macros' input pins behind one set    medium    The bank-input hold class of the derivative is        Hold report by class beside 1.2 and 3.0
         of address and data registers, and the bank clock lead of            traced (clock arrival at the macro pins against the   (floorplan document, derivative section)
         30 ps was set for one macro; hold cells at the bank                  launching registers) before any change
         inputs may grow
   R62   The macro block is 149 um wide in a 154 um core, so no     medium    Side pins stand under the tiers: the pins stage       Own floorplan check (pin sides), port report
         pin of the probe or sample edge can stand beside the                 treats a macro within 5 um of a side edge as          distances by port group
         tiers with logic next to it                                          standing against it. Probe pins take 0.24 um
   R63   The tiers stand against the north edge over the whole      medium    The own drop estimate charges each macro its view's   Own drop estimate of each arrangement, sign-off
         width, so the macros at both ends and the rows of pads               power and allowance and ranks the arrangements.       ``ir`` at four placements
         that fall between tiers set the drop, and a shifted bump             Sign-off drop runs at the configured placement and
         array may leave a corner macro far from a pad                        at the three shifted by 20 um
   R64   The spare stage of the tall layout looked for two          low       The spare stage takes the second channel from the     Spare stage log, spare report of the final DEF
         channels in each tier; the derivative has five                       west in the lower tier and the fourth in the upper
                                                                              tier
   R65   The bench of the derivative rests on a new model of the    medium    The model follows the view (read on ``rclk`` with     Bank bench, seen failing on a select taken from
         64-word macro, whose fault would pass the locked bench               ``ren_in`` high, output held, a same-edge write not   the write address (a fault of the 4.0
                                                                              seen) and a bank bench compares the new bank with     configuration)
                                                                              the 1.2 bank and its 128-word model on every cycle
   R66   Found by the first full run: the lower tier stood 24 nm    high      The lower tier stands 72 nm under the upper one, one  Route stage of every later run (no marker), sign-
         under the upper one, as in the 128-word layouts, and the             M4 pitch lower, which keeps its pins on the upper     off ``drc``
         router counted the facing M4 obstructions of each pair as            tier's track phase
         10 spacing faults
   R67   Found by the pin distance check on the second run: the     medium    The output queue takes a block at the east end        Pin distance check in the final checks (seen
         output queue's band ran across the 149 um block and the              beside the sample pins, and the fill handshake pins   failing with one pin left out), floorplan
         fill handshake pins stood at the west end of the north               stand over the middle channel. The 32 pins still      document, Section 18.5
         edge, so 59 pins stood over 30 um from their first or                over 30 um are explained one by one
         last cell
   R68   The power breakdown charged every macro 2.0 mW of          medium    The breakdown takes each macro's allowance from the   ``make power-breakdown`` within 1 % of sign-off
         allowance, the 128-word figure, and missed the 4.0 sign-             release's limits                                      for every release
         off power by 21.3 %
   R69   A report target on the derivative's final database remade  medium    The source copy is replaced only when its content     Sign-off run of the working copy, release run
         its source copy and layout while a sign-off run read them            changes, and the interrupted sign-off run was         from a clean clone
                                                                              discarded
   R70   Found by the hold trace: the tree stage's repair pads      low       Kept: 1,416 hold cells against the goal of 2,000,     Hold trace and hold report by class (floorplan
         about 460 bank input ends that already meet the 6 ps                 and the tree stage's repair stays that of the other   document, Section 18.6)
         margin, and the recovery keeps most of them, since its               releases
         need counts the chain's own wire
   R71   From reading 3.0: the own drop estimate charged each bank  high      The estimate charges each macro its view's clock      ``runs/ir_estimate.rst``, derivative comparison
         2 mW, where sign-off charges about 5.6 mW, and passed the            energy at the workload's edge rate, its leakage and   (Section 18.1 of the floorplan document)
         east arrangement whose corner bank then read 2.21 % at               its allowance from the limits. On the 3.0 placements
         sign-off                                                             it reads east 2.24 % against 2.21 % on VDD, and
                                                                              within 0.2 points everywhere but centred VSS (+0.21)
   R72   From reading 3.0: its drop meets the limit only with a     medium    Sign-off drop runs at four placements of the array    ``runs/bump_placements.rst``, integration notes,
         VDD bump on the die's lower-left corner, and the top was             on 1.2, 2.0, 3.0 and 4.0, given in the integration    Section 16
         not told what each line asks of the bump plan                        notes. 4.0 is held to all four
   R73   From reading 3.0: the causes of its hold cell shifts by    medium    The bank input class of 4.0 is traced stage by        Hold trace, floorplan document, Section 18.6
         class (182 more at the bank inputs and 140 more on                   stage: the bank clock lead takes the need out before
         internal paths than 2.0) were not traced                             cells are added, and the tree stage's repair pads
                                                                              ends that meet the margin (R70)
   R74   From reading 3.0: 14 of its 48 sample port cells stood     medium    A check gives the distance from each pin to its       Pin distance check in the final checks, floorplan
         over 30 um from their pins, found by hand and reported in            first or last cell by port group and fails on a pin   document, Section 18.5
         no check                                                             over 30 um that the floorplan document does not
                                                                              explain (R67)
   R75   From reading 4.0: its two arrangements shared the macro    low       4.0 meets its targets and is not changed. A later     ``runs/rf64_floorplan.rst``, Section 2
         places and differed in orientation only, so the                      comparison that moves macros compares distinct
         comparison chose the pin side and not the placement                  places
   R76   From reading 4.0: mutant survivor 29 is caught by the      low       Traced: bit 50 is padding below the texel field of    ``runs/mutants.rst``, Section 3 (survivor 29)
         bank testbench and by no locked test, and why was not                its container, which no read path uses (24 read data
         traced                                                               pins of each macro drive nothing). The locked
                                                                              testbench is not changed
   R77   From reading 4.0: its record gave the seven locked bench   low       The runs overlap (all start at once and end within    ``runs/release_4_0.rst``, Section 8
         runs of CI as one after the other                                    25 s of each other); the record says so now. The
                                                                              serial parts of CI are the mutant run and the four
                                                                              placements with their early checks
   R78   From the lattice runs: 3.0 misses 2 % at 22 of the 32      high      Open. The top mesh takes 59 to 70 % of the worst      ``runs/tall_supply.rst``, integration notes,
         placements of the array, up to 3.54 % on VSS, at the                 drop, and M8 and M9 are at the densest mesh that the  Section 16
         banks at the ends of the upper tier                                  LEF and the deck allow, so no change of those layers
                                                                              alone can meet the limit. The next step moves the
                                                                              tiers down from the north edge in a new layout
   R79   From the lattice runs: 1.2 and 2.0 miss 2 % on VSS at      high      Open, no change to the releases. The integration      ``runs/bump_placements.rst``, Section 5,
         every shift of 10 um in y (up to 2.16 and 2.25 %), at                notes give the shifts that each release needs         integration notes, Section 16
         bank 4 at the east end of the lower tier, which the four
         placements tried before did not reach
   R80   From the lattice runs: 4.0 misses 2 % on VSS at one        medium    Open, no change to 4.0. The integration notes give    ``runs/bump_placements.rst``, Section 5,
         shift, (0, 30) um, with 2.14 % at its north-east macro               the shift to avoid                                    integration notes, Section 16
   ====  =========================================================  ========  ====================================================  =================================================

1.11 Release 3.1, the tall derivative's supply
----------------------------------------------

The plan of 3.1 (the 3.0 netlist, outline and pins, both tiers lowered
16.2 um, M6 and M7 straps widened over the whole core and a pair of narrow
M8 and M9 straps of each rail at the north and east edges) was reviewed
once, after the candidates had been placed and while the first full
layout ran. R81 and R82 came from that review. R83 and R84 came from the
first full layout and its sign-off, and R85 from the pin distance check
on it.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R81   The edge pair is fed only within 0.125 to 0.229 um of the  medium    The script's comment now gives the true reach (a pad  Own estimate at 20 shifts between lattice points
         lattice shifts that it serves. At a shift of (10.25, 0)              centred up to 2.9 um beyond the die edge). M6 and     (``runs/tall_supply.rst``, Section 7) and the
         um the east VSS pad covers no strap and VSS loses 7 of               M7 were raised to about a fifth of each layer for     sign-off drop at the worst of them
         its 26 feed points, the case that read 2.04 % with the               each rail, so that the drop no longer rests on the
         wide straps and no pair, and the comment claimed 5 um                pair: 1.88 % estimated at worst between the
                                                                              lattice points, 1.66 % at sign-off
   R82   The estimate's bias was quoted as 0.47 points at most; it  low       The record gives 0.52. The estimate is compared with  ``runs/tall_supply.rst``, Section 8 (32 sign-off
         is 0.52 (VSS at (60, 30) um in 3.0), and it was never                sign-off at all 32 placements of 3.1                  runs against the estimate of the same layout)
         compared with sign-off on the narrow straps of 3.1
   R83   Found by the first full layout: M7 straps of 1.088 um      high      The straps are 0.608 um (19 tracks) at a 2.88 um      Sign-off ``drc`` of 3.1
         broke the deck's 0.64 um width limit of M7 (18 markers),             pitch on both layers, a fifth of each layer for each
         and an M6 width of 0.576 um is an even number of 32 nm               rail
         tracks, which the deck forbids
   R84   Found by the first sign-off: the own floorplan check held  medium    The settings of 3.1 give the tier drop (16.2 um) and  Floorplan check in CI (``tall31-early``) and
         the upper tier flush with the core's north edge, so the              the check holds the upper tier to it. The 3.0 DEF     sign-off ``faults``
         fault run with the sample pins moved west failed before              fails it with these settings
         the fault was applied
   R85   Found by the pin distance check: the pins stay where 3.0   medium    No change: the pins are frozen and the band spans     Pin distance check in the final checks, floorplan
         put them while the output queue's band stands 16.2 um                the bank block. The sample, scan and two fill pins    document, Section 19.5; sign-off ``slack`` at SS
         lower, so 30 of the 48 sample pins stand 31 to 96 um from            over 30 um are listed there with their reason, and
         their first or last cell (14 in 3.0)                                 the sample port budget holds at SS
   ====  =========================================================  ========  ====================================================  =================================================

1.12 Release 1.4, the supply of the 1.125 GHz block
---------------------------------------------------

The plan of 1.4 (edge straps of M8 and M9 on the routed 1.3 database, the
cause and its windows, what the change keeps, the views that change) was
reviewed once, after the supply stage had been run on copies of the 1.3
database for the estimates of its candidates and before the change was
built as release 1.4 or signed off. R86 to R93 came from that review, R94
to R96 from reading release 3.1 again, and R97 and R98 from the first
sign-off of 1.4 and the runs of the second kind of change.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R86   At a shift of (25, 15) um the top row covers 0.48 um of    high      None in M8 and M9, since no strap fits under such a   Sign-off drop at the worst off-lattice shifts
         the die and the east column 0.38 um, so no strap lies                pad. Supply on M6 and M7 over the upper tier was      (``runs/supply_1_4.rst``, Section 6); the miss
         under either, and bank 4 stands 47 um from the nearest               tried three ways and kept neither netlist and timing  is listed in signoff/pending
         feed point: 2.43 % estimated, 2.06 % at sign-off                     nor the drop (R98). Open
   R87   VDD loses the north row at y shifts from 11.16 to          high      None in M8 and M9: an inner edge strap of VDD would   Own estimate at the crossings of every edge
         15.48 um, since the north edge strap is VSS; no lattice              reach only 92.48 um, and every edge leaves one rail   strap (``runs/supply_1_4.rst``, Section 6) and
         point lies there. Estimate 2.48 % at (30, 11.21) um                  with such a window. Open with R86                     sign-off at those within 0.15 points
   R88   The 5 um lattice hits 128 of 2,640 distinct sets of VDD    medium    Not done: the lattice, the crossings and sign-off of  Listed as a weakness in the record
         feed points; the drop can only rise when a point is lost,            every shift within 0.15 points were run as planned.
         so the 400 sets that contain no other would bound every              The enumeration of minimal sets is left for the
         shift                                                                next change
   R89   The estimate read 0.11 to 0.37 points above sign-off on    medium    Every shift whose estimate lies within 0.15 points    Sign-off drop runs at those shifts
         VDD and -0.04 to +0.14 on VSS, so it cannot decide a                 of the limit or over it is signed off, and only
         shift near the limit                                                 sign-off decides
   R90   The west edge strap stands 0.5 um from the die edge,       medium    The integration notes give a 0.5 um keep-out of M8    Integration notes, Section 17; a chip-level DRC
         where the address unit abuts; its own M8 or M9 within                and M9 along every edge of the block. Two samplers    of the abutment was not run here
         0.5 um of the edge breaks the 1 um rule, and two                     abut at exactly 1 um
         samplers abut at exactly 1.0 um
   R91   The 1.4 configuration reads the drop only as configured,   low       A second fault drops an M7 VDD strap and must fail    Sign-off ``faults`` of 1.4; the drop over the
         and its fault of a dropped signal wire cannot show that              ``frozen``. The drop over the period is the record's  period in ``runs/supply_1_4.rst``
         the exception for the supply leaves M7 checked                       own runs, as for 3.1
   R92   The 1.4 goals of 68.5 mW and 13 ps are looser than 1.3's   low       Kept: they are the release's own targets. The 1.4     Sign-off ``goals`` of 1.4
         68.0 mW and 15 ps, and its area goal was dropped                     figures equal 1.3's (68.29 mW, 3,660.9 um2), and
                                                                              1.3 keeps its own rows
   R93   The plan gave the limit as 2 % of 0.63 V, but the drop     low       The documents give the drop against the nominal       Integration notes, Section 16
         checks divide by the 0.70 V of the power corner                      0.70 V supply (2 % is 14.0 mV), as the sign-off
                                                                              check reports it
   R94   The review of 3.1 came after its candidates and first      low       This review came after the candidates' supply stage   This section
         layout                                                               on copies of the database, before the first build
                                                                              of 1.4 and any sign-off run of it
   R95   The release run signed off eight configurations one        medium    ``make signoff`` now runs the sign-off command on     Release run of 1.4 (``runs/release_1_4.rst``)
         after the other, for 4 h                                             all configurations side by side (SIGNOFF_SIDE,
                                                                              SIGNOFF_JOBS), each with its own log. Nine at once
                                                                              ran out of memory in the release run, so five go
                                                                              at a time; that was not run
   R96   The views at the root of views/ were those of 1.3, which   medium    They are those of 1.4, [[rebuilt]] in its             ``rebuilt`` of 1.4, ``make views-check``; 1.3's
         is not signed off                                                    configuration and read back by the views check;       views by ``make views-1.3-check``
                                                                              1.3's are kept under views/1_3
   R97   Found by the first sign-off of 1.4: the frozen exception   low       The exception names VSS alone, with that reason,      Sign-off ``frozen`` and ``goals`` of 1.4
         named VDD, which changed nothing that the check compares,            and the goal allows the two supply nets
         and VSS changed on M7 (the shorter V7 pads under the
         narrowed first strap); nets_rerouted counted VDD and VSS
   R98   Supply on M6 and M7 over the upper tier crosses 426        high      No fix found in this release: an incremental route    ``runs/supply_1_4.rst``, Section 5
         signal nets. Routed incrementally, the router took up                of the nets, straps fitted between the wires
         26,000 nets and left 52,324 markers; routed anew, timing             (2.39 %) and a route anew were tried. Open
         fell to -11.8 ps setup (-17.4 ps with no straps)
   ====  =========================================================  ========  ====================================================  =================================================

1.13 Releases 1.5, 2.1, 3.2 and 4.1, the phase of the two clocks
-----------------------------------------------------------------

The plan of these releases (a tolerance of 20 ps between the ``clk`` and
``aclk`` pins in both directions, timed as an uncertainty between the two
clocks, on the databases of 1.4, 2.0, 3.1 and 4.0 unchanged) was reviewed
once, with the crossing slack of the four databases from the flow's own
extraction, while their first sign-off runs were in progress and before
their results were read. R99 is the fault that started the change, and
R100 to R105 came from the review.

.. table::

   ====  =========================================================  ========  ====================================================  =================================================
   ID    Failing case                                               Severity  Fix or reason                                         Covered by
   ====  =========================================================  ========  ====================================================  =================================================
   R99   Sign-off timed the paths between the clocks with the pins  high      ``constraints/clock_phase.sdc`` adds 20 ps to the     Sign-off ``slack`` of 1.5, 2.1, 3.2 and 4.1;
         in phase, while the spine rule puts ``aclk`` up to 9.7 ps            uncertainty between the clocks in both directions     ``make crossing-report``
         after ``clk`` at FF in 1.4 (12.2 ps in 3.1), more than               and modes, and the four releases are signed off with
         the 8 ps of hold uncertainty                                         it
   R100  The tolerance binds the chip, but the timing views hold    high      Integration notes, Section 4.3, state the rule on     Integration notes, Section 4.3 (no run)
         no check between the clock pins and the notes told the               the pin arrivals and the chip's own check at SS and
         chip only to advance each clock by its mean                          FF with its on-chip variation
   R101  Advances that equal the means at FF put the 3.1 pins       medium    The rule is stated on the pin arrivals at every       Integration notes, Section 4.3; the place of the
         about 18 ps apart at SS if the spine scales like the                 corner, so the chip checks both corners. What is      divider is not bounded
         block's trees (1.9 ps left)                                          left for the spine is given only where the advances
                                                                              equal the means
   R102  At 20 ps the 2.0 hold between the clocks read 7.6 ps by    medium    Kept at 20 ps, which the offsets need. With the       Sign-off ``goals`` of the four releases
         the flow's extraction, 1.6 ps over the 6 ps goal, with no            sign-off parasitics the worst is 8.2 ps in 2.1 and
         fallback                                                             6.6 ps in 3.2, over the goal of every release, so
                                                                              the fallback of hold cells by a change of the layout
                                                                              was not needed
   R103  The constraints drive both clock pins through a cell, so   low       The report gives the arrival behind each clock pin,   ``make crossing-report``
         the pins are in phase only if both drivers are                       and the two differ by 0.07 ps or less in the four
   R104  One fault that widens both directions cannot show that     low       Two faults, each widening the hold of one direction   Sign-off ``faults`` of the four releases
         each direction is timed                                              to 60 ps
   R105  The list of paths from ``aclk`` to ``clk`` left out        low       The report counts the endpoints by register group,    ``make crossing-report``; integration notes,
         ``probe_ready`` and the probe queue's accept loads                   and the notes list them, 149 in 1.5                   Section 4.3
   ====  =========================================================  ========  ====================================================  =================================================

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

The finish stages of releases 1.0 and 1.1 (``flow/finish.tcl`` and
``eco/1.1/finish.tcl``) call a wiring check of the place and route tool
that OpenROAD lacks (``tools/README.rst`` names it), against the rule that
the layout scripts keep to OpenROAD's commands. They are frozen with their releases and left
as they are. The 1.2 stages do without it and rely on the router's own
check (``detailed_route -check_only``).

