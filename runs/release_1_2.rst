.. ===========================================================================
.. release_1_2.rst    Release run of the sampler, version 1.2
.. ===========================================================================

=================
Release 1.2 Run
=================

1 Runs
======

Release 1.2 was run twice, each time from a clean clone of main placed
beside the working copy, so that the locked limits were there to compare,
and built with ``make signoff JOBS=8 LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record``: synthesis and layout of the frozen 1.0 sources
to GDS, the 1.1 patch on a copy of the sources with its synthesis and its
stages on the 1.0 database, the 1.2 patch on a copy of that copy with its
synthesis and the metal change on the 1.1 database, the views of 1.2, the
sign-off command on each of the three configurations and the own checks
of each release. The release bars were then run on that result with
``signoff run CONFIG --release`` for each configuration.

The first run (commit f07cff1, 44 minutes 8 seconds, ``--release`` with
``-j 8`` one configuration after another) left release 1.2 open: its
configuration compared the final netlist with the fresh synthesis of the
1.2 copy, and ``equiv`` left four registers undecided (Section 4). The
second run (commit 782915c) has the 1.2 configuration compare the final
netlist with the functional netlist of the change instead; nothing of the
sources, the layout stages or the other configurations changed. It took
28 minutes 10 seconds, and the three ``--release`` runs, side by side
with ``-j 5`` each, 14 to 16 minutes. ``runs/signoff.csv``, which has
rows for ``yuv_sampler`` (1.0), ``yuv_sampler-1.1`` and
``yuv_sampler-1.2``, and the layout picture are copied from the second
run; its only new figure is the 1.2 ``synth_cells``, now those of the
functional netlist (19,570).

The verdicts are listed below.

.. table::

   =============  =========================  =======================  =========================  =======================
   Release        First run ``--record``     First run ``--release``  Second run ``--record``    Second run ``--release``
   =============  =========================  =======================  =========================  =======================
   1.0            PASS, 28 passed            PASS, 29 passed          PASS, 28 passed            PASS, 29 passed
   1.1            PASS, 30 passed            PASS, 31 passed          PASS, 30 passed            PASS, 31 passed
   1.2            OPEN, 30 passed            FAIL, 31 passed          PASS, 31 passed            PASS, 32 passed
   =============  =========================  =======================  =========================  =======================

In the first run, the ``--release`` run of 1.2 failed because the release
bars allow no open item. In the second, every configuration passes the
release bars, ``record`` included (16, 17 and 19 figures within the
recorded ones), and ``make signoff`` ended with exit status 0: every own
check passed as well.

2 Structure
===========

The repository now holds the frozen sources of release 1.0, and each
later release as a folder under ``eco/`` (its patch, stage scripts,
sign-off design file and planted faults). The proof that the move changed
nothing is that the final DEFs built from the new tree equal those of the
earlier release runs byte for byte. ``make release-defs`` checks them
against the digests below, and passed in both runs.

.. table::

   =======  ===========================  ==================================================================  =====================================
   Release  DEF                          SHA-256                                                             Source of the digest
   =======  ===========================  ==================================================================  =====================================
   1.0      ``build/flow/final.def``     e451a70368365f60892d8c9463ec09a34caa57d64f706987eb55791cc6054548    the build of the 1.0 release clone
                                                                                                             (design commit ef225e4)
   1.1      ``build/eco_1_1/final.def``  9ed48a3be1383f144ce142385cc1f54c08c15e203af07d0174e05447ebf253a9    the 1.1 working run, which the 1.1
                                                                                                             record gives as equal to its release
                                                                                                             run's DEF (design commit dfdad89)
   =======  ===========================  ==================================================================  =====================================

The 1.1 release run's own DEF is no longer on the machine, so its digest
was not read again. Commits ef225e4 and dfdad89 still build from
themselves, since nothing of theirs was changed.

3 Change
========

The metal change ran on the 1.1 database in two stages.

.. table::

   ============  ========  =====================================================================
   Stage         Time (s)  Result
   ============  ========  =====================================================================
   metal_patch   3.7       21 spare cells wired (Floorplan Section 14), revision bits 0 and 1
                           moved to their other tie cells, 3 register D pins moved, 49 touched
                           nets: 8 that lost a pin cleared and routed again, the other 41 kept
                           and extended on M2 to M4; router violations 0
   metal_finish  3.3       rows and routing checked, router violations 0; on the flow's
                           extraction setup +19.1 ps and hold +8.6 ps, as on the 1.1 database
   ============  ========  =====================================================================

The spare report (``runs/spare_report_1_2.txt``) gives the spare cells
that the change used, by cluster, and what remains of each cluster.

.. code-block:: text

   Spares used        21 of 297
   cluster               used  left  used cells
   register_block          12    15  AO22x1 2, AOI21x1 1, INVx2 2, NAND2x1 3, NOR2x1 3, OAI22x1 1
   sequencer_west           5    22  NAND2x1 3, NOR2x1 2
   west_channel             4    23  BUFx4 1, NAND2x1 2, NOR2x1 1
   (the other 8 clusters: 0 used, 27 left each)
   Revision bits      ID[15:0] = 0x0102 (major 1, minor 2) from the tie cells

The register block cluster has 15 cells left, but none of its NAND2 and
NOR2 cells, so a later change there must build from AOI, OAI, XOR and the
inverters, or reach another cluster.

The sign-off ``frozen`` check read the change against the 1.1 DEF:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 51
   ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
   layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes

The change alters nine masks: M1 to M5 and V1 to V4. The new wires lie on
M2 to M4. M1 changes because every new V1 via lands on it. M5 and V4
change because the router branched five of the extended nets off their
M5 wires with new V4 vias, took the V4 vias of two others away in
re-laying them, and rerouted the net of
revision bit 0, whose old route had a short M5 jog. A trial with the
change limited to M2 and M3 left M5 and V4 changed in the same way, and
the frozen check with M1, or M5 and V4, among the kept layers failed on
those vias (Section 8). The wire length on M5 fell by 24 um and stayed
equal on M6 and M7.

Timing before and after the change, from the sign-off runs, is listed
below.

.. table::

   ===========================  ================  ================
   Figure                       1.1               1.2
   ===========================  ================  ================
   Setup, func, SS              +39.867 ps        +39.864 ps
   Hold, func, FF               +7.923 ps         +7.923 ps
   ``axi_*`` input setup, SS    +563.1 ps         +499.8 ps
   ``probe_*`` input setup, SS  +147.4 ps         +146.3 ps
   Power, TT, workload          68.99 mW          68.83 mW
   IR drop VDD / VSS            1.506 / 1.443 %   1.497 / 1.448 %
   Nets rerouted                442               51
   ===========================  ================  ================

No timing repair was needed, so the repair stage of 1.1 has no
counterpart: no buffer was added and no path of 1.0 or 1.1 was padded.
The STATUS paths from the core registers to the read data register meet
setup by 487 ps at SS and hold by 62 ps at FF on the flow's extraction.

4 Sign-off
==========

The excerpts below are from the ``--release`` runs of the second release
run (commit 782915c); the ``--record`` runs gave the same items.

.. code-block:: text

   yuv_sampler-1.2
   PASS  lock         1 of 1 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 486 of 14567 compare points rest on 20000 random cycles
   PASS  goals        19 of 19 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: bench_id_revision=258 bench_status_idle_edges=2 bench_status_fill_idle_edges=3
   SIGNOFF PASS yuv_sampler-1.2: 32 passed; not applicable: antenna, levels

   yuv_sampler-1.1
   PASS  record       17 of 17 items passed
   SIGNOFF PASS yuv_sampler-1.1: 31 passed; not applicable: antenna, rebuilt, levels

   yuv_sampler
   PASS  record       16 of 16 items passed
   SIGNOFF PASS yuv_sampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the first run, ``equiv`` of 1.2 read:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
           error registers: 4 of 4353 registers' next states are undecided:
           u_row_filter.last_even_q[0][10], [0][11], [0][12], [0][9]
   SIGNOFF OPEN yuv_sampler-1.2: 30 passed; open: equiv; not applicable: antenna, levels, record

The undecided registers are middle bits of one 10x8 edge product of the
row filter, whose RTL no release changed. The 1.2 layout carries the row
filter of the 1.0 synthesis, and the 1.2 synthesis maps that product
differently, so the check compared two adder trees of the same multiplier
and its solver stopped at its budget. With ``patience = 4`` (a copy of the
configuration, ``--only equiv``) the same four stayed undecided, and so
they did with the command's version 1.6d (``--only equiv`` on the first
run's build, 340 s). The cone comparison of the 1.1 and 1.2 syntheses
found 2,521 endpoints changed in form only: a fresh synthesis of the copy
is not the logic that the layout carries (review finding R33).

The 1.2 configuration therefore names as its synthesized netlist the
functional netlist of the change, ``build/eco_1_2/functional.v``, which
``make eco-1.2`` writes with ``flow/eco_netlist.py``: the 1.0 synthesis
with the cones of the 25 endpoints whose function changed since 1.0 (the
read data and response registers that 1.1 patched, the three of 1.2 among
them) taken from the 1.2 synthesis, 107 gates added and 18 swept. The
script fails if any other endpoint changed its function (seen to fail
with ``rresp_q[1]`` left out, ``runs/own_checks.rst``). The chain stays
whole: ``rtl`` proves the functional netlist against the 1.2 RTL, as far
as its note above says, and ``equiv`` proves the final netlist against
it, every register included, in 104 to 192 s. The 1.1 configuration still
compares with the fresh 1.1 synthesis, which its ``equiv`` proves.

``faults`` planted the two faults of 1.2 in copies of the project: the
1.2 patch with the revision of 1.1, and with IDLE taken from the probe
queue alone. Both failed ``bench``. The fault of 1.1 (its patch with
revision 1.0) failed ``bench`` too. ``goals`` judged the frozen figures
(no cell added, removed, moved or resized; at most 60 nets rerouted, 51
measured), ID revision 258 and the two STATUS delays (IDLE first reads 1
two core edges after the last sample, FILL_IDLE three after the last
fill).

5 Own checks
============

Every own check passed on each release's final database in both runs:
the floorplan check, the slice placement check (320 of 320 lane
registers within 2 um), the SLVT share (9.5 %), the spare report (1.1 and
1.2, with the revision read back from the tie cells), the clock report
(skew 30.3 ps and insertion 238.3 ps at SS), the scan shift simulation of
all 16 chains, the four-state reset run of each release's RTL, the
read-back of the 1.2 views and ``make release-defs``.

``make cones-1.2`` compares the 1.2 final netlist with the 1.1 one cone
by cone (``flow/eco_cones.py``): 13,339 endpoints, 3 changed (the
patched read registers), 0 changed in form. It was seen to fail with
``rresp_q[1]`` left out of the patch list. In the first run it was added
after the design commit and run by hand on that build; in the second it
ran among the release run's own checks and passed. It stood in for the
open ``equiv`` of the first run and is now a check of its own that the
change touched nothing else.

The equivalence tool was tried in the first run's place (``make
equivalence-1.2``, the 1.2 final netlist against the 1.2 RTL): with the
copy's synthesis hints it ended INCONCLUSIVE (exit 2) after its budget of
3600 s with 1 compare point undecided, and with the hints of the 1.0
synthesis with 49. It is no proof, and it is listed here as a miss; it
was not run again on the functional netlist.

6 Layout deck windows
=====================

The layout deck checks 36 of the die's 126 windows a draw. ``make
drc-windows`` reads the window GDS files of each draw and counts the cells
of the change (the 21 spare cells, the four revision tie cells and the
three registers whose D pin moved) that lie inside a drawn window.

In the second release run, the draw of the ``--record`` run and that of
the ``--release`` run each held all 28 cells of the change, as the one
draw of the first run had:

.. code-block:: text

   build/signoff/yuv_sampler-1.2/drc: 36 windows, 28 of 28 cells of the change inside
   build/signoff/release_1_2/drc: 36 windows, 28 of 28 cells of the change inside
   All draws: 28 of 28 cells of the change inside a window

The cells of the sequencer cluster lay in window 14, those of the west
channel cluster in window 9 and those of the register block in windows
29 and 33. The deck passed on these windows, so no further seed was
drawn. The new wires outside these windows, the 90 um of
``status_fill_idle`` above all, were checked only where other windows
crossed them.

7 Picture
=========

The picture is the final database of the second 1.2 release run (commit
782915c), equal byte for byte to that of the first. The 21 spare
cells that the change wired in are drawn large in blue, the other spare
cells in purple, the lane registers in red and the other registers in
dark blue.

.. image:: final.png
   :width: 640

8 Working runs
==============

A ``.ci/run`` with an empty home folder passed on a clean clone of the
restructured tree before the metal change (4 minutes 14 seconds, run
ci-1.2-first in the run table, at commit 844e1ac) and on a
clean clone of the final main, 9a64329 (2 minutes 31 seconds, run ci-1.2),
and on clean clones of fcf1c8a after the second release run (3 minutes
25 seconds, run ci-1.2-second), a6c620f (4 minutes 36 seconds, run
ci-1.2-third) and f9af365 (run ci-1.2-fourth). The working runs of the change, in the
working copy, are listed below.

.. table::

   ========================  ================================================  ==================================================
   Run                       What happened                                     What followed
   ========================  ================================================  ==================================================
   restructure-1.0-1.1       1.0 and 1.1 built from the new tree in 1 m 48 s   digests equal to the release runs'
                             and 18 s
   metal-1.2-first           the stage stopped: the address ports feed delay   the query accepts a delay cell as input buffer
                             cells, not buffers
   metal-1.2-second          the finish stage stopped on a corner option of    the worst slack is read over both corners
                             the worst-slack report
   metal-1.2-third           hold -6.4 ps at a read data register and -8.3 ps  one extraction read into each corner; hold then
                             at a bank, on estimated fast-corner wires         +8.6 ps, as on 1.1
   metal-1.2-fourth          setup 12.8 ps on ``aresetn`` to ``axi_rvalid``    the select takes the 1.1 read logic's own
                             (19.1 on 1.1): the select loaded an inverter of   inverter; setup 19.1 ps again
                             that port path
   metal-1.2-m2m3            trial with the change on M2 and M3 only           M5 and V4 changed as before; not kept
   frozen-layers-trials      ``frozen`` with M1 and with M5 and V4 kept        both failed on new V1 and V4 vias; M6 to M9 and
                                                                               V5 to V8 kept
   signoff-1.2-working       ``make signoff``: 1.0 SIGNOFF PASS; 1.1 failed    the release run records all three; equiv of 1.2
                             only ``record`` (no row yet); 1.2 failed          stands in ``signoff/pending``
                             ``record`` and ``equiv``
   equiv-1.2-patience        ``--only equiv`` with ``patience = 4``            the same four registers undecided
   equiv-tool-1.2            the equivalence tool on the 1.2 final netlist     no proof; ``make cones-1.2`` with the 1.1
                             against the 1.2 RTL: INCONCLUSIVE after 3600 s,   ``equiv`` stands in
                             1 point undecided (copy's hints), 49 (1.0 hints)
   equiv-1.2-retry           ``--only equiv`` with the command's version       the same four registers undecided; the
                             1.6d on the first release run's build (340 s)     syntheses compared cone by cone
   functional-1.2-trial      ``--only rtl,equiv,size`` on the first release    ``equiv`` 6 of 6 in 24 s, ``rtl`` 7 of 7;
                             run's build, with the functional netlist as the   ``flow/eco_netlist.py`` and the make rule
                             synthesized netlist in a scratch configuration    committed
   signoff-1.2-working-2     the 1.2 configuration on the working build        SIGNOFF PASS, 32 passed; the pending row
                             with the functional netlist (9 min)               removed; the second release run
   ========================  ================================================  ==================================================

The review before the first run (R28 in ``doc/design_review.rst``) had
found that the planned select ignored the register reset, so the first
run already carried the fix.

The hand-off views are written one corner a session
(``flow/views.tcl``), with only that corner's cells loaded and from the
functional constraints without ``set_driving_cell``, so the fast view
does not take the slow clock-to-output. In the committed views of the
second run, the first clock-to-output arc reads 196.9 to 277.0 ps in the
FF view, 240.2 to 354.4 ps in the TT view and 319.8 to 495.5 ps in the SS
view.

9 Not checked
=============

- The 1.1 release run's DEF itself is gone, so its equality with this
  run's 1.1 DEF rests on the 1.1 record.
- ``rtl`` of each configuration rests 486 or 487 of its 14,567 compare
  points (the normalizer's partial quotients) on 20,000 random cycles,
  so that part is simulated, not proved.
- The equivalence tool gave no proof of the 1.2 final netlist (Section
  5).
- The layout deck's windows cover only part of the die; Section 6 says
  which cells of the change they held.
- No metal-only change of a spare flop was tried, and the register block
  cluster has no NAND2 or NOR2 left.
- The model gives STATUS as 3 at every read, since it has no timing; the
  exact edges rest on the testbench alone.
