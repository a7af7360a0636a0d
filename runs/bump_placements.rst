.. ===========================================================================
.. bump_placements.rst    Sign-off drop at four placements of the bumps
.. ===========================================================================

=====================
Bump Placement Runs
=====================

1 Placements
============

The block's M8 and M9 mesh is fed from a checkerboard of 16 um bumps at
a 40 um pitch, and every release is signed off with a VDD bump centred on
the die's lower-left corner (``signoff/yuv_sampler.power.toml`` for the
wide die, ``signoff/yuv_sampler_3_0.power.toml`` for the tall one). The
sign-off ``ir`` check was run on the release databases of 1.2, 2.0 and
3.0 with the array in that place and shifted by 20 um in x, in y and in
both, twelve runs in all (runs bump-placements-1.2, bump-placements-2.0
and bump-placements-3.0). The releases were run one after the other with
the commands below.

.. code-block:: text

   make bump-placements BUMP_CONFIG=signoff/yuv_sampler_1_2.toml BUMP_DEF=build/eco_1_2/final.def
   make bump-placements BUMP_CONFIG=signoff/yuv_sampler_2_0.toml BUMP_DEF=build/grade_2_0/final.def
   make bump-placements BUMP_CONFIG=signoff/yuv_sampler_3_0.toml BUMP_DEF=build/tall_3_0/final.def

The target runs ``flow/bump_placements.py write``, which writes the feed
points of each placement with ``flow/bump_sources.py`` and a scratch
configuration under ``build/bump_placements/``. That configuration is the
release's own with the new feed point file in place of the committed one.
The target then runs ``signoff run SCRATCH --only ir -j 2`` on the four,
three side by side, and ``flow/bump_placements.py table`` reads their
reports. The three final DEFs match their release digests in
``checks/release_defs.sha256``.

The committed feed points were written from the placed DEFs
(``build/flow/place.def`` and ``build/tall_3_0/flow/place.def``). The
final DEFs of 1.2, 2.0 and 3.0 reproduce them exactly, and at the three
shifted placements give the same points as the placed DEFs of 1.0, 2.0
and 3.0. The script fails where the placement as signed off does not
reproduce the committed file, as it did with the wide DEF given for 3.0.

2 Feed points
=============

The pads of each rail at each placement are listed below. A pad feeds
the mesh where at least one crossing of its rail's straps lies wholly
under it and on the die, which is the count that ``flow/bump_sources.py``
prints. The pads that lie wholly on the die are as many or fewer.

.. table::

   ==========  ========  ======  ======  ======  ======  ======  ======
   Die         Origin    Pads feeding    Pads wholly     Feed points
               (um)                      on the die
   ----------  --------  --------------  --------------  --------------
   \                     VDD     VSS     VDD     VSS     VDD     VSS
   ==========  ========  ======  ======  ======  ======  ======  ======
   Wide        (0, 0)    6       6       2       1       19      24
   Wide        (20, 0)   5       6       1       2       18      24
   Wide        (0, 20)   4       4       3       3       21      16
   Wide        (20, 20)  3       4       3       3       17      16
   Tall        (0, 0)    6       6       2       1       19      24
   Tall        (20, 0)   4       4       3       3       21      16
   Tall        (0, 20)   5       4       1       2       18      21
   Tall        (20, 20)  3       3       3       3       17      14
   ==========  ========  ======  ======  ======  ======  ======  ======

3 Drop
======

The drop of each rail is listed below against the 2 % limit, with the
bank of the worst drop on the worse rail.

.. table::

   =======  ========  ======  ======  =======  ==========================
   Release  Origin    VDD     VSS     Verdict  Worst drop
            (um)      (%)     (%)
   =======  ========  ======  ======  =======  ==========================
   1.2      (0, 0)    1.50    1.45    pass     VDD, ``g_bank[7]``
   1.2      (20, 0)   1.46    1.29    pass     VDD, ``g_bank[9]``
   1.2      (0, 20)   1.71    1.67    pass     VDD, ``g_bank[2]``
   1.2      (20, 20)  1.86    1.71    pass     VDD, ``g_bank[4]``
   2.0      (0, 0)    1.56    1.51    pass     VDD, ``g_bank[7]``
   2.0      (20, 0)   1.51    1.34    pass     VDD, ``g_bank[9]``
   2.0      (0, 20)   1.78    1.74    pass     VDD, ``g_bank[2]``
   2.0      (20, 20)  1.94    1.78    pass     VDD, ``g_bank[4]``
   3.0      (0, 0)    1.69    1.63    pass     VDD, ``g_bank[4]``
   3.0      (20, 0)   1.66    2.36    fail     VSS, ``g_bank[4]``
   3.0      (0, 20)   2.22    1.99    fail     VDD, ``g_bank[2]``
   3.0      (20, 20)  2.92    2.39    fail     VDD, ``g_bank[4]``
   =======  ========  ======  ======  =======  ==========================

As signed off the runs give the release figures again (1.497 and
1.4476 % for 1.2, 1.5579 and 1.5087 % for 2.0, 1.693 and 1.6284 % for
3.0), and the 3.0 figures at (0, 0) and (20, 20) um equal those of Tall
Derivative Floorplan Runs, Section 6. The worst run reported the lines
below.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 302 s
         fail drop/VDD: 2.917 % (at most 2), 20.4 mV at u_staging_buffer.g_bank[4].u_bank.u_macro (73.03, 118.32)
         fail drop/VSS: 2.3926 % (at most 2), 16.7 mV at u_staging_buffer.g_bank[0].u_bank.u_macro (13.414, 117.936)
         note: static, with ideal supplies: VDD at the 17 points of power.sources; VSS at the 14 points of power.sources

On the wide die every placement passes, and the shift in both directions
leaves 0.14 % of the chip's 2 % for 1.2 and 0.06 % for 2.0. On the tall
die the worst drop lies in the upper tier of banks (y about 118 um). The
shift in x moves the VSS bump at (80, 120) um off the die to (100, 120)
um. The shift in y leaves no bump row that feeds the mesh above that
tier, since the row at 140 um gives no feed point and the nearest row
lies at 100 um. Only the placement as signed off passes, so the chip must
keep a VDD bump centred on the derivative's lower-left corner. At (0, 20)
um VSS passes by 0.006 points (1.9941 %).

Each run spent 224 to 302 s in the ``ir`` check. The four runs of a
release took 480 s (1.2), 501 s (2.0) and 572 s (3.0), 26 minutes for the
twelve.

4 Not checked
=============

The array with a VSS bump at the origin (a shift of 40 um) and shifts
other than 20 um were not run, nor were releases 1.0, 1.1 and 1.3. The
drop rests on the banks' typical-only view and is an estimate, as at
sign-off. The runs used the working copy at commit 1248f53, which held
uncommitted changes of other work, and no input that their reports list
was among them. The three shifted placements of 3.0 ended with SIGNOFF
FAIL (exit 1) on ``ir``, which is their result and not a failed run.

The table step was seen failing once, on the 3.0 reports with the ``ir``
section taken out of one and another removed (exit 1).

.. code-block:: text

   shift_y     (0, 20)      5         4         1          2          -        -        not run  -
   shift_xy    (20, 20)     3         3         3          3          -        -        not run  -
   bump_placements: build/bump_placements/bad_input/shift_y/report.json: no ir check
   bump_placements: build/bump_placements/bad_input/shift_xy/report.json: [Errno 2] No such file or directory: ...

5 Lattice placements
====================

The pads of one rail repeat every 80 um in x and 40 um in y, so the four
placements above cover a small part of the array's period. With
``BUMP_LATTICE=10`` the target runs the sign-off ``ir`` check at the 32
shifts of a 10 um lattice over that period, from (0, 0) to (70, 30) um,
and ``flow/bump_placements.py table`` adds the worst shift of each rail
(runs bump-lattice-1.2, bump-lattice-2.0, bump-lattice-3.0 and
bump-lattice-4.0, with the scripts of commit 204b056 on the final
databases of the working build, whose DEFs equal their release digests).

.. code-block:: text

   make bump-placements BUMP_CONFIG=signoff/yuv_sampler_1_2.toml BUMP_DEF=build/eco_1_2/final.def \
        BUMP_LATTICE=10 BUMP_SIDE=3 BUMP_OUT=build/bump_placements/eco_1_2_lattice

The configured shift reproduced the committed feed points on all four
databases. The worst drop of each release and rail is listed below.

.. table::

   =======  ==========================  ==========================  ===========
   Release  VDD worst (%, shift um)     VSS worst (%, shift um)     Shifts over
                                                                    2 %
   =======  ==========================  ==========================  ===========
   1.2      1.86 at (20, 20)            2.16 at (70, 10)            8
   2.0      1.94 at (20, 20)            2.25 at (70, 10)            8
   3.0      2.92 at (20, 20)            3.54 at (50, 20)            22
   4.0      1.98 at (30, 30)            2.14 at (0, 30)             1
   =======  ==========================  ==========================  ===========

On the wide die VDD passes everywhere, while VSS misses the limit at all
eight shifts of 10 um in y (1.2: 2.01 to 2.16 %, 2.0: 2.09 to 2.25 %),
at bank 4 at the east end of the lower tier, (101.5, 68.3) um. The four
placements of Section 3 had missed that row. Release 4.0 misses only at
(0, 30) um, on VSS at the north-east macro, and 3.0's drop at every shift
is given in ``runs/tall_supply.rst``, Section 1. The integration notes
(Section 16) give the shifts that each release needs.

The 128 runs took 390 to 650 s each, up to twelve side by side, from
14:43 to 16:27 for the three releases after 3.0. The table of 4.0 was
written by hand with ``flow/bump_placements.py table`` after its last
runs were restarted four side by side, the first runner having been
stopped with two of its runs under way, which then ended and were read.
The 4.0 runs shared the machine with a CI run at a lower priority. The
new summary step of ``ir-lattice`` (``flow/ir_lattice.py``) was seen
failing on a summary with one rail's row of a placement taken out and on
one with a garbled row (exit 1 both). Shifts between the lattice points
and releases 1.0, 1.1 and 1.3 were not run.

