.. ===========================================================================
.. ir_estimate.rst    Workload power in the own drop estimate
.. ===========================================================================

=============================
Own Drop Estimate by Workload
=============================

1 Model
=======

The own static drop analysis (``flow/ir_analysis.tcl``, run by ``make
ir``, ``make tall-ir`` and ``make ir-estimate``) charges each macro of the
placed database with the energy of its view's clock pins at the workload's
clock edge rate, the view's leakage and the allowance that the limits file
of the configuration gives the macro's name (``[power] macro_mw``). The
logic cells share the workload's logic power by area. Before, the logic
drew 80 mW by area and each bank 2.0 mW, which missed the banks' own
clock energy (Tall Derivative Floorplan Runs, section 4).

``flow/macro_power.py`` works out both figures from a sign-off run of the
same function at the same clocks (``IR_BENCH``, by default the 3.0 run).
The rate of each clock pin is its activity in that run, summed over the
run's macros and shared evenly by the macros of the layout. The logic
power is the run's instance power table less its macros. Where no such
run exists, the rates and the logic power are given instead
(``IR_MACRO_EDGES``, ``IR_LOGIC_MW``). The settings are those of
``tools/ir_estimate.mk``, which also hands them to the ``ir`` and
``tall-ir`` targets. The macro count comes from the database and the view
from the bank macro setting, so no count or macro name is fixed.

Even sharing keeps the bench's accesses. In a layout on 64-word macros,
each half of a bank has its own gated clocks and address bit 0 picks the
half, so each half is given half of its bank's edges. The rise and fall
energy of ``rclk`` and ``wclk`` is 1.345 pJ at both slews in both views,
and the cell leakage is 128.9 uW.

The figures of the model with the 3.0 run as bench are listed below.

.. table::

   ======================  ===============  ===============
   Figure                  128-word,        64-word,
                           ten macros       twenty macros
   ======================  ===============  ===============
   Read clock (edges/s)    2.031e9          1.016e9
   Write clock (edges/s)   4.735e8          2.367e8
   Clock power (mW)        3.369            1.684
   Leakage (mW)            0.129            0.129
   Allowance (mW)          2.0              1.2
   Each macro (mW)         5.50             3.01
   All macros (mW)         55.0             60.3
   Logic (mW)              12.08            12.08
   ======================  ===============  ===============

Sign-off's power table gives each bank of the 3.0 run 5.51 to 5.65 mW
with its allowance (mean 5.59 mW) and 67.94 mW in all, against 5.50 and
67.06 mW here. The difference is the energy of the macros' data pins
(5 uW a macro) and the switching of their output nets (84 uW), which the
model leaves out.

2 Results
=========

The placed databases of the three arrangements of the tall derivative
(Tall Derivative Floorplan Runs, section 2) were analysed with the feed
points of ``signoff/yuv_sampler_3_0.power.toml`` and the 3.0 run as
bench, with ``make ir-estimate ESTIMATE_LAYOUT=build/tall_3_0/compare/east
IR_SOURCES=signoff/yuv_sampler_3_0.power.toml`` and the same for the other
two. The old model was run on the same databases from the committed script.
Sign-off's figures are those of the routed layouts (runs signoff-3.0-east,
ir-3.0-centred and ir-3.0-west). Drops are in percent of 0.7 V.

.. table::

   ===========  ======  ======  ======  ======  ========  ========  ========  ========
   Arrangement  Old     New     Sign-   New     Old       New       Sign-     New
                VDD     VDD     off     less    VSS       VSS       off       less
                                VDD     sign-                       VSS       sign-
                                        off                                   off
   ===========  ======  ======  ======  ======  ========  ========  ========  ========
   east         1.82    2.24    2.21    +0.03   1.51      1.78      1.65      +0.13
   centred      1.92    1.75    1.69    +0.06   1.54      1.84      1.63      +0.21
   west         1.80    1.48    1.46    +0.02   1.56      1.86      1.66      +0.20
   ===========  ======  ======  ======  ======  ========  ========  ========  ========

The new model finds east's failing point. Its summary for east reads as
follows.

.. code-block:: text

   Power            12.1 mW in 21544 cells (3428.5 um2), 55.0 mW in 10 macros
   net    sources  drop_mv drop_pct limit_mv  verdict worst_instance
   VDD         19    15.70     2.24     14.0  misses  u_staging_buffer.g_bank[4].u_bank.u_macro (80.81, 118.32)
   VSS         24    12.46     1.78     14.0  meets   u_staging_buffer.g_bank[2].u_bank.u_macro (51.00, 117.94)

Sign-off failed east at the same pin with 15.5 mV. On VDD the new model
ranks the arrangements as sign-off does and is within 0.06 points on each.
The old model put its worst points on registers of the probe queue at the
west edge, ranked centred worst and passed east. The 2.06 % recorded for
east came from the flow folder's placement of that time (14.39 mV at a
logic cell), which the chosen layout has since replaced. The database of
the comparison reads 1.82 % with the old model.

On VSS the new model reads 0.13 to 0.21 points above sign-off, and misses
the 0.2 point agreement for centred by 0.01 point. Every estimate stays
on the safe side.

3 Ground rail
=============

The excess on VSS comes from the solver of the own analysis, not from the
power. The runs on the centred layout that separate the two are listed
below.

.. table::

   ==========================================================  ======  ======
   Run                                                         VDD     VSS
                                                               (%)     (%)
   ==========================================================  ======  ======
   Placed database, new model                                  1.75    1.84
   Final database, new model                                   1.76    1.85
   Placed database, logic power by instance from the bench     1.77    1.86
   Placed database, no logic power                             1.67    1.75
   Final database, sign-off's own power of every instance      1.80    1.90
   Sign-off                                                    1.69    1.63
   ==========================================================  ======  ======

With sign-off's own instance powers on the same final database, the own
analysis still reads 0.11 points above sign-off on VDD and 0.27 on VSS. Its
solver builds 130,784 resistors on VSS where sign-off's builds 324,853,
with the same layer and via resistances and the same feed squares. Power
by instance moves the drop by 0.02 points, so the logic stays spread by
area, which also serves a new layout whose names the bench does not hold.

4 Faults
========

Each bad input below was given to ``make ir-estimate`` on the east
database. Each run stopped before the solver with the message shown, wrote
no summary, and make ended with status 2.

.. table::

   ============================================  ============================================
   Input                                         Message
   ============================================  ============================================
   Bench folder without a power table            ``.../power/instances.tsv is missing``
   Limits of the 64-word derivative              ``signoff/yuv_sampler_rf64.limits.toml gives
                                                 no macro_mw for fakeregfile_128x64``
   No bench and no rates                         ``no clock edge rate``
   Rates without the write clock                 ``no edge rate for fakeregfile_128x64 pin
                                                 wclk``
   Bank macro setting of the 64-word view        ``no Liberty view of macro
                                                 fakeregfile_128x64``
   ============================================  ============================================

With no bench and the bench's own figures given as rates and logic power
(``IR_MACRO_EDGES=rclk=2.031e9,wclk=4.735e8 IR_LOGIC_MW=12.08``), east
read 2.24 % on VDD and 12.45 mV on VSS, as with the bench.

Each estimate takes about 2 s in the tool (1.0 to 1.3 s with the old
model). Reading the bench's 165,517 power rows and 98,000 activity lines
takes about 1 s of that.

5 Not checked
=============

No layout on 64-word macros exists yet, so the analysis has not run on
twenty macros. Only the model's figures in section 1 were worked out for
them. Their logic power is that of the 1.2 function, without the half
select of each bank. The ``ir`` target of the layout make include reruns
only when the database, the script, the flow setup or the feed points
change, not for a new bench, limits file or ``flow/macro_power.py``.
``make ir-estimate`` always runs. A bench at other clocks (the 1.2 GHz
grade) gives wrong rates, and nothing checks that its clocks match. The
solver's excess on VSS was not traced further. Dynamic drop and current
density were not checked.
