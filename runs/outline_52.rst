.. ===========================================================================
.. outline_52.rst    Closure at the 52 % outline
.. ===========================================================================

====================
Outline-52 Run
====================

1 Run
=====

The tiers arrangement (``bank_arrangements.rst``) was taken from the
netlist of the frozen RTL to GDS with the flow of commit e4aa164, on a
clean build folder with eight threads, and then through ``make signoff``.
The flow's ten stages took about three minutes together. The sign-off
command ran with six jobs in about nine minutes.

2 Datapath regions
==================

Three placements of the datapath were routed before this run, each from
the same floorplan.

.. table::

   ====================================  =============  ================  ==============
   Datapath placement                    Setup, placed  Setup, GR repair  Setup, routed
   ====================================  =============  ================  ==============
   Free (no regions)                     +71.5 ps       +15.1 ps          +16.3 ps
   Regions holding the registers only    -178.2 ps      -10.7 ps          not routed
   Regions holding registers and logic   -34.1 ps       +6.1 ps           +9.9 ps
   ====================================  =============  ================  ==============

Without regions the placer put the filter and the accumulator west of the
lane array, next to the sequencer, and the datapath ended far from the
sample pins. The first regions held only the unit registers, since the
flat netlist names no logic cell, and the placer kept every other cell
out of a region, so the logic of each unit stood outside its own region
and its wires missed setup by 178 ps at placement. The global-route
repair then stopped at -10.7 ps, beyond the flow's limit of -9 ps, and
the route stage ended there. The regions now also hold each logic cell
whose loads are all that unit's registers or logic, traced through the
netlist. Setup then closed after routing, 6 ps short of the free
placement, on a path from the sequencer's row weights to the accumulator,
which now crosses the bank block.

3 Sign-off
==========

``make signoff`` gave every check of the sign-off command a pass except
``record``, which compares the figures with ``signoff.csv`` and failed
because that file still held the first outline's figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 78 s
   PASS  routing      6 of 6 items passed, 308 s
   PASS  drc          3 of 3 items passed, 417 s
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 3683.7, recorded as 3939.1 (within 78.8)
           fail core_area_um2: 11065, recorded as 15796 (within 316)
           fail die_area_um2: 12018, recorded as 16930 (within 339)
   SIGNOFF FAIL yuv_sampler (not signed off): 28 passed; failed: record; ...
   setup/func/SS pass 0.040962 ns, u_assembly_sequencer.sum_row_weight_q[1][3]$_DFF_P_/QN
                to u_plane_accumulator.product_odd_q[1][18]$_DFF_P_/D
   hold/func/FF  pass 0.010821 ns, u_lane_rotator.word_texel_q[1][11][9]$_DFF_P_/QN
                to u_lane_rotator.word_texel_q[1][12][9]$_DFF_P_/SI
   drop/VDD pass 1.1817 % (at most 2), 8.27 mV at u_staging_buffer.g_bank[7].u_bank.u_macro
   drop/VSS pass 1.1341 % (at most 2), 7.94 mV at u_staging_buffer.g_bank[3].u_bank.u_macro

Every own check passed: the floorplan check (52.5 %, 1.600, two tiers,
four channels of 13.02 um), the slice placement (320 of 320 within 2 um),
the SLVT share (15.1 %), the clock report, the scan shift simulation of
all 16 chains, the four-state reset simulation and the read-back of the
views. The figures were then recorded with the release run.

.. table::

   =================================  ================  ================
   Figure                             Hold-margin run   Outline-52 run
   =================================  ================  ================
   Core (um)                          158.976 x 99.36   133.056 x 83.16
   Die area (um2)                     16,930            12,018
   Starting utilization               36.9 %            52.5 %
   Placed cells                       26,954            24,354
   Cell area (um2)                    3,939             3,684
   Hold cells                         5,058             2,599
   Setup slack, SS (ps)               50.3              41.0
   Hold slack, FF (ps)                6.3               10.8
   Clock skew, own report, SS (ps)    27.9              36.5
   Insertion, own report, SS (ps)     259.4             253.3
   SLVT share                         9.2 %             15.1 %
   Worst static drop                  1.27 %            1.18 %
   Routed wirelength (mm)             n/a               208.1
   Power, workload at TT (mW)         69.6              69.4
   =================================  ================  ================

The smaller core is denser, so the skew rose by 9 ps and the SLVT share
by 6 points, both well inside their targets. The drop fell a little,
because the bump array of the smaller die has its pads closer to the
banks.
