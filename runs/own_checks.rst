=========================
Own Checks on Bad Inputs
=========================

1 Purpose
=========

Each check that the project writes was run once on an input damaged on
purpose, to see it fail. The damaged inputs were made in the build folder
from the placed database of the timed-placement run, from a copy of the
RTL and, for the clock report, from the routed database, and none of them
is kept.

2 Runs
======

The damage and what each check printed are listed below.

.. table::

   ===========================  ===============================================  ====================================================
   Check                        Damage                                           Result
   ===========================  ===============================================  ====================================================
   four-state reset run         ``count_q`` of the probe queue left out of the   784 errors, the first ``cycle 14: core handshake
                                reset in a copy of the RTL                       output unknown (0 0 x)``, exit 1
   model self-check             ties rounded up, the clamp taken out, the skew   4 failures in the tie test (texel 1 gave 1 where
                                subtracted in the bank formula, and a wrong      0 is expected), then 3, 3 and 3 failures, exit 1
                                chroma container, each in a copy of the model    each
   testbench                    ties rounded to odd in a copy of the RTL, and    ``limits`` and ``vectors`` fail (997.5 gave 997
                                port faults in a wrapper (``probe_ready`` not    for 998), each port fault fires its assertion,
                                gated by the reset, a late ``fill_ready``)       and the runs end with ``BENCH FAIL``
   floorplan check              bank 1 flipped to FN, ``probe_valid`` moved to   ``floorplan_macros`` (two banks face one way, 4
                                the east edge, one flop taken out of chain 3     channels), ``floorplan_pins`` and ``scan_chains``
                                                                                 fail, exit 1
   floorplan check, two tiers   bank 7 of the lower tier turned to N in a copy   ``floorplan_macros`` (bank 7 is not bank 2
   (outline-52 run)             of the final DEF, so it is not the mirror of     mirrored, two pairs face one way, 3 pin
                                the bank above it                                channels, not 4), ``FLOORPLAN CHECK FAIL``, exit 1
   views read-back              a Liberty view without ``sample_valid``, an      each fails with the missing or extra pin, the
   (outline-52 run)             abstract with it renamed, a SPEF without one     unannotated net ``_00100_``, 47 unconstrained
                                net, the sample output delays taken out of the   ports, or ``bank cell contents MISMATCH``,
                                constraints, a shape added to the bank cell      exit 1 each
                                of the GDS
   slice placement check        every third lane register moved 5 um east        214 of 320 within 2 um (66.9 %), exit 1
   SLVT share check             8,000 LVT cells renamed to SLVT                  SLVT 38.8 % of 20,905 cells, exit 1
   clock report                 the skew limit set to 10 ps on the command line  ``FAIL clk skew 25.7 ps at slow over 10.0 ps``,
                                (``CLOCK_SKEW_LIMIT=10``)                        the same for both clocks together and at FF,
                                                                                 exit 1
   scan shift simulation        the scan inputs of position 150 of chains 3 and  374 mismatches, the first ``MISMATCH chain 3
                                4 swapped in a copy of the placed netlist        after 271 shifts``, then ``SCAN SHIFT FAIL``;
                                                                                 a second copy with one flop bypassed in chain
                                                                                 7 gave 405 mismatches
   spare report (1.1 working    the 27 cells of the normalizer cluster taken     the normalizer has no cluster inside its region
   run)                         out of a copy of the final DEF                   (nearest 2.6 um), ``Spare check failed``, exit 1
   spare report (1.1 working    one spare flop of the east channel renamed       the cluster is a flop short of its mix and the
   run)                         ``stray_flop`` in a copy of the final DEF        flop is ``neither a scan flop nor a spare``,
                                                                                 exit 1
   cone comparison (1.1         the patch list cut to ``rdata_q[0]`` and         nine endpoints changed their function but are not
   working run)                 ``rresp_q[1]``                                   patched, the first ``rdata_q[16]/D``, exit 1
   testbench ID checks          in a copy of the repository, ``ID_MINOR`` set    all 12 runs fail on a read of 0x59530102 where
                                to 2; in another, a write to 0x0C answered       0x59530101 is expected; the second fails on the
                                OKAY                                             write answered OKAY where SLVERR is expected
   testbench STATUS checks      in copies of the 1.2 sources: ``ID_MINOR`` 1;    all 12 runs fail (a); latency, regreset, axireset
   (1.2)                        IDLE from the probe queue alone; FILL_IDLE from  and bothreset fail (b), the first ``STATUS read
                                the fill register alone; the two bits swapped;   00000003 ... while a sample waits with
                                a write to 0x10 answered OKAY                    sample_ready low``; workload, latency, regreset
                                                                                 and bothreset fail (c); seven runs fail (d);
                                                                                 vectors, backpressure, layout and axireset fail
                                                                                 (e) on ``axi_bresp 00, expected 10``
   spare report (1.2 working    a used-spare list with an unwired spare of the   ``used spare ... drives nothing`` and every
   run)                         east channel and only 3 of the 21 wired ones     unlisted wired spare reported as driving a net,
                                                                                 ``Spare check failed``, exit 1
   spare report revision (1.2   the 1.1 final DEF read with the revision         the tie cells give revision 0x0101, not
   working run)                 0x0102                                           0x0102, exit 1
   release DEF digests          the 1.0 digest changed in one character in a     ``build/flow/final.def: FAILED``, exit 1
                                copy of ``checks/release_defs.sha256``
   layout deck windows          a cell list with one cell at (0.1, 0.1),         ``not checked: fake_cell``, exit 1
                                outside the rows
   functional netlist (1.2,     the list of changed endpoints without            endpoint ``u_reg_block.rresp_q[1]/D`` changed
   second release)              ``rresp_q[1]``                                   its function but is not patched, 1 fault, no
                                                                                 netlist written, exit 1
   hold cell limit (1.3)        the 1.3 final database with a limit of 1,500     ``1541 hold buffers, over the limit of 1500``,
                                hold cells                                       exit 1
   SLVT share against a         the DEF of the 1.3 removal stage (10.40 %)       ``VT SHARE FAIL``, exit 1
   reference (1.3)              against the 1.2 final DEF (9.48 %)
   power breakdown (1.3)        the 1.3 sign-off figures with power_mw 2 %       ``Sum check failed``, difference -1.961 %,
                                higher                                           exit 1
   frozen section (1.3)         a removal report that lists no cell              ``the reports list no removed cell``, exit 1
   changed cells (1.3)          an added-cell list with a name that the 1.3      ``nosuchcell ... is not in build/eco_1_3/final.def``,
                                final DEF does not hold                          exit 1
   spare report revision        the 2.0 final DEF with the read logic named as   all 16 bits reported as driving a gate outside
   read logic (2.0)             ``u_reg_block.wdata_q``                          the read logic, ``Spare check failed``, exit 1
   revision tie cells (2.0      the grade's first placement, which had lost      ``revision bit 0 lacks a tie cell``, exit 1
   spare stage)                 every revision tie cell
   hold cell limit (2.0)        the grade's first layout (2,680 hold cells)      ``2680 hold buffers, over the limit of 1600``,
                                                                                 exit 1
   views check periods (2.0)    the grade's views read with the 1.125 GHz        ``clock clk has a period of 833.300000, not
                                periods                                          888.9 ps``, exit 1
   recovery setup bound (2.0)   the grade's routed database through the 1.3      ``setup 4.1 ps or hold 7.4 ps misses the floor
                                recovery stage, whose bound is 15 ps             or the guard``, exit 1
   floorplan settings (3.0)     the 1.2 final DEF read with the derivative's     ``floorplan_aspect`` fails (aspect 1.600, target
                                settings                                         0.625 within 0.006), ``floorplan_macros`` fails
                                                                                 (the lone banks at the west end face east),
                                                                                 ``FLOORPLAN CHECK FAIL``, exit 1
   floorplan pins (3.0)         the derivative's final DEF with the sample       ``48 pins misplaced: sample_cb[0] at (0.2,
                                pins moved to the west edge (the 3.0             16.4), not on the east edge``, exit 1; caught
                                configuration's fault ``sample_pins_west``)      by sign-off ``faults``
   spare coverage (3.0)         the first spare stage of the derivative, whose   ``sequencer clusters reach 64.0 % of its
                                two sequencer centres were chosen alone,         registers, under 75 %`` (east), 64.4 % (west),
                                on the three comparison placements               53.9 % (centred), exit 1 each
   hand-off constraints         a resolved ``func.sdc`` of 1.3 with the          ``1 unresolved lines in .../func.sdc: source
                                script's ``source`` line left in, one with the   /opt/signoff/sdc.tcl``; ``1 port delays missing
                                minimum delay of ``axi_wdata[7]`` deleted, and   from func.sdc: axi_wdata[7] (input min)``;
                                one with a reference pin renamed to ``/CK``      ``1 reference pins of func.sdc missing from
                                                                                 yuv_sampler.v``, exit 1 each
   bank testbench               the half select taken from the write address     ``bank bench: MISMATCH cycle 133``, ``GATING cycle
                                (the planted patch), a macro read enable not     132`` and ``GATING cycle 1``, and 10,012 mismatches
                                limited to its half, a clock gate held open,     from cycle 1,224, exit 1 each
                                and bit 50 of half 1's write data cleared, each
                                in a copy of the 4.0 bank
   derivative sources           a comment line added to ``rtl/normalizer.sv``    ``rtl/normalizer.sv differs from 1.2``, ``DERIVATIVE
                                of the derivative's copy                         SOURCES FAIL``, exit 1
   pin distances                the 4.0 final DEF with ``probe_chroma_y[0]``     ``PORT DISTANCES FAIL: 1 pins over 30 um``, exit 1
                                left out of the explained pins
   power breakdown              the 4.0 run read with 2.0 mW of allowance for    ``the groups miss the sign-off figure by +21.30 %``,
                                each 64-word macro                               exit 1
   drop estimate                a missing power table, the 64-word limits with   stopped before the solver each time, make exit 2
                                a 128-word layout, no bench and no rates, rates  (``runs/ir_estimate.rst``)
                                without ``wclk``, and the wrong macro view
   bump placement table         one report with its ``ir`` section removed and   ``no ir check`` and ``No such file``, exit 1
                                one deleted                                      (``runs/bump_placements.rst``)
   ===========================  ===============================================  ====================================================

The same checks pass on the undamaged inputs. In the first outline the
starting utilization was a listed miss; at the 52 % outline it passes. A first attempt at damaging the
four-state run, by leaving ``probe_ready_q`` out of the reset, did not
fail it: ``probe_ready`` is also gated by the sampler enable, whose reset
value is 0, and the register is rewritten with a known value in the first
cycle after the reset. That run was therefore not a bad input for this
check, and the counter was used instead.
