===================
Sampler Layout Runs
===================

1 Runs
======

Each run that decided something is listed below, with the stage it
reached. Setup and hold slack are at the SS and FF corners with the
functional constraints, ideal clocks before the tree. Area is the standard
cell and macro area after the last stage. Each run has a record in this
folder.

.. table::

   =====================  ========  ==========  ======  =========  ========  ========  =====  ==========  ======================
   Run                    Commit    Stage       WNS     TNS        Hold      Overflow  DRC    Area        Record
                                                (ps)    (ps)       (ps)      (edges)          (um2)
   =====================  ========  ==========  ======  =========  ========  ========  =====  ==========  ======================
   trial-placement        (none)    placement   -386.3  -45,700    not run   0         n/a    6,699       ``trial_placement.rst``
   timed-placement        def2ae9   placement   +39.7   0          not run   0         n/a    6,297       ``trial_placement.rst``
   ir-first-placement     def2ae9   placement   n/a     n/a        n/a       n/a       n/a    6,297       ``ir_first_placement.rst``
   first-route            (none)    route       +32.2   0          +2.0      0         12     6,670       ``first_full_pass.rst``
   first-signoff          700de7b   sign-off    +56.6   0          +4.8      0         0      6,670       ``first_full_pass.rst``
   whole-signoff          885ce08   sign-off    +56.6   0          +4.8      0         0      6,670       ``first_full_pass.rst``
   hold-margin            827ff54   sign-off    +50.3   0          +6.3      0         0      6,748       ``hold_margin.rst``
   arrangement-tiers      (none)    route       +9.8    0          +5.5      0         0      6,772       ``bank_arrangements.rst``
   arrangement-split      (none)    route       +12.3   0          +4.8      0         0      6,782       ``bank_arrangements.rst``
   arrangement-row        (none)    route       +7.3    0          +1.8      0         0      6,756       ``bank_arrangements.rst``
   datapath-free          (none)    ECO         +16.3   0          +11.4     0         0      6,499       ``outline_52.rst``
   regions-registers      (none)    route       -10.7   n/a        +6.3      0         n/a    6,445       ``outline_52.rst``
   outline-52             e4aa164   sign-off    +41.0   0          +10.8     0         0      6,493       ``outline_52.rst``
   release-attempt        8527805   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_0.rst``
   mesh-ir-trial          (none)    sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_0.rst``
   release-1.0            ef225e4   sign-off    +39.9   0          +7.9      0         0      6,503       ``release_1_0.rst``
   eco-1.1-first          (none)    ECO patch   n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_1.rst``
   eco-1.1-views-mixup    (none)    route       n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_1.rst``
   frozen-fillers         (none)    sign-off    n/a     n/a        n/a       n/a       n/a    6,548       ``release_1_1.rst``
   eco-1.1-repeat         (none)    ECO finish  +19.1   0          +8.6      0         0      6,548       ``release_1_1.rst``
   eco-1.1-working        (none)    sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_1.rst``
   checks-1.1-working     (none)    own checks  n/a     n/a        n/a       n/a       n/a    6,548       ``release_1_1.rst``
   release-1.1            dfdad89   sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_1.rst``
   drc-draws-1.1          dfdad89   sign-off    n/a     n/a        n/a       n/a       0      6,548       ``release_1_1.rst``
   ci-1.1                 2b5c742   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_1.rst``
   restructure-1.0-1.1    (none)    ECO finish  n/a     n/a        n/a       0         0      6,548       ``release_1_2.rst``
   metal-1.2-first        (none)    metal       n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   metal-1.2-second       (none)    metal       n/a     n/a        n/a       0         0      6,548       ``release_1_2.rst``
   metal-1.2-third        (none)    metal       +24.3   0          -16.7     0         0      6,548       ``release_1_2.rst``
   metal-1.2-fourth       (none)    metal       +12.8   0          +8.6      0         0      6,548       ``release_1_2.rst``
   metal-1.2-working      (none)    metal       +19.1   0          +8.6      0         0      6,548       ``release_1_2.rst``
   metal-1.2-m2m3         (none)    metal       n/a     n/a        n/a       0         0      6,548       ``release_1_2.rst``
   frozen-layers-trials   (none)    sign-off    n/a     n/a        n/a       n/a       n/a    6,548       ``release_1_2.rst``
   signoff-1.2-working    3c12bde   sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_2.rst``
   equiv-1.2-patience     3c12bde   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   equiv-tool-1.2         bc07b99   proof       n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   release-1.2            f07cff1   sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_2.rst``
   cones-1.2-release      f07cff1   own check   n/a     n/a        n/a       n/a       n/a    6,548       ``release_1_2.rst``
   ci-1.2-first           844e1ac   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   ci-1.2                 9a64329   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   equiv-1.2-retry        f07cff1   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   functional-1.2-trial   f07cff1   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   signoff-1.2-working-2  782915c   sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_2.rst``
   release-1.2-second     782915c   sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_2.rst``
   ci-1.2-second          fcf1c8a   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   ci-1.2-third           a6c620f   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   ci-1.2-fourth          f9af365   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_2.rst``
   signoff-1.2-base-1.3   390ffd5   sign-off    +39.9   0          +7.9      0         0      6,548       ``release_1_3.rst``
   ref-1.2-def            782915c   metal       n/a     n/a        n/a       0         0      6,548       ``release_1_3.rst``
   eco-1.3-trial-route    (none)    ECO unpad   n/a     n/a        n/a       n/a       511    n/a         ``release_1_3.rst``
   eco-1.3-trial-moves    (none)    ECO         n/a     n/a        n/a       n/a       20k    n/a         ``release_1_3.rst``
   eco-1.3-trial-slew     (none)    ECO         n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_3.rst``
   signoff-1.3-working-1  (none)    sign-off    +18.8   0          +10.2     0         0      6,483       ``release_1_3.rst``
   eco-1.3-trial-removal  (none)    ECO         n/a     n/a        n/a       n/a       1,336  n/a         ``release_1_3.rst``
   eco-1.3-trial-sizes    (none)    ECO         n/a     n/a        n/a       n/a       30k+   n/a         ``release_1_3.rst``
   eco-1.3-trial-ports    (none)    ECO unpad   n/a     n/a        n/a       n/a       140    n/a         ``release_1_3.rst``
   signoff-1.3-working-2  (none)    sign-off    +15.9   0          +10.2     0         0      6,470       ``release_1_3.rst``
   release-1.3            c900320   sign-off    +15.9   0          +10.2     0         0      6,470       ``release_1_3.rst``
   ci-1.3                 c900320   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_3.rst``
   ci-1.3-records         02d19c5   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_3.rst``
   measure-1.2-at-1200    3ea1431   sign-off    -8.4    -35.7      +7.9      0         n/a    6,548       ``grade_1200.rst``
   grade-first-layout     (none)    sign-off    +11.1   0          +10.8     0         0      6,580       ``grade_1200.rst``
   grade-recovery-first   (none)    ECO         n/a     n/a        n/a       n/a       n/a    n/a         ``grade_1200.rst``
   signoff-2.0-working    (none)    sign-off    +13.3   0          +7.0      0         0      6,512       ``grade_1200.rst``
   grade-views-mixup      (none)    route       n/a     n/a        n/a       n/a       n/a    n/a         ``grade_1200.rst``
   ci-2.0-first           28f1281   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``grade_1200.rst``
   release-2.0            7c81aa8   sign-off    +13.3   0          +7.0      0         0      6,512       ``release_2_0.rst``
   ci-2.0                 c1c2e2c   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_2_0.rst``
   tall-compare-first     (none)    placement   +31.9   0          +13.9     0         n/a    n/a         ``tall_floorplan.rst``
   tall-ir-mixup          (none)    placement   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_floorplan.rst``
   tall-compare-second    b4fd648   tree        +15.9   0          +6.1      0         n/a    n/a         ``tall_floorplan.rst``
   tall-east-first        (none)    ECO         n/a     n/a        n/a       0         47     n/a         ``tall_floorplan.rst``
   signoff-3.0-east       (none)    sign-off    +19.4   0          +13.5     0         0      6,460       ``tall_floorplan.rst``
   ir-3.0-centred         (none)    sign-off    +19.6   n/a        +11.7     0         n/a    n/a         ``tall_floorplan.rst``
   ir-3.0-west            (none)    sign-off    +20.7   n/a        +14.5     0         n/a    n/a         ``tall_floorplan.rst``
   signoff-3.0-working    2ca26f5   sign-off    +19.6   0          +11.7     0         0      6,483       ``tall_floorplan.rst``
   ir-3.0-vss-first       289d717   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``tall_floorplan.rst``
   ir-3.0-shift-20        289d717   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``tall_floorplan.rst``
   ci-3.0-first           15248c9   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``tall_floorplan.rst``
   release-3.0            289d717   sign-off    +19.6   0          +11.7     0         0      6,483       ``release_3_0.rst``
   ci-3.0                 f22d15a   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_3_0.rst``
   ci-3.0-records         84a9e12   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_3_0.rst``
   ir-estimate-3.0        630d620   placement   n/a     n/a        n/a       n/a       n/a    n/a         ``ir_estimate.rst``
   ir-estimate-faults     630d620   own check   n/a     n/a        n/a       n/a       n/a    n/a         ``ir_estimate.rst``
   bump-placements-1.2    a5edef2   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   bump-placements-2.0    a5edef2   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   bump-placements-3.0    a5edef2   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   bump-table-fault       a5edef2   own check   n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   rf64-place-trial       (none)    placement   +52.5   0          +14.1     0         n/a    n/a         ``rf64_floorplan.rst``
   rf64-compare-first     (none)    tree        +16.4   0          +4.4      0         n/a    n/a         ``rf64_floorplan.rst``
   grid-trial             (none)    placement   n/a     n/a        n/a       n/a       n/a    n/a         ``rf64_floorplan.rst``
   rf64-full-first        (none)    route       n/a     n/a        n/a       0         10     n/a         ``rf64_floorplan.rst``
   rf64-full-second       (none)    finish      n/a     n/a        n/a       0         0      n/a         ``rf64_floorplan.rst``
   signoff-4.0-first      (none)    sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``rf64_floorplan.rst``
   rf64-full-third        (none)    finish      n/a     n/a        n/a       0         0      n/a         ``rf64_floorplan.rst``
   rf64-compare-second    bd449fa   tree        +17.9   0          +6.9      0         n/a    n/a         ``rf64_floorplan.rst``
   signoff-4.0-working    bd449fa   sign-off    +14.8   0          +9.7      0         0      8,490       ``rf64_floorplan.rst``
   mutants-4.0            (none)    sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``mutants.rst``
   bump-placements-4.0    bd449fa   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   ci-4.0-first           64d7cd3   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``rf64_floorplan.rst``
   ci-4.0                 1b9eeaf   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_4_0.rst``
   release-4.0-cut        1b9eeaf   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_4_0.rst``
   release-4.0            1b9eeaf   sign-off    +14.8   0          +9.7      0         0      8,490       ``release_4_0.rst``
   ci-4.0-records         1385918   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_4_0.rst``
   ci-4.0-final           7573c76   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_4_0.rst``
   bump-lattice-3.0       204b056   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   ir-lattice-3.0         204b056   own check   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   ir-shares-3.0          204b056   own check   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   grid-wide-straps       (none)    grid        n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   tall-tiers-down-20     (none)    floorplan   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   bump-lattice-1.2       204b056   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   bump-lattice-2.0       204b056   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   bump-lattice-4.0       204b056   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``bump_placements.rst``
   ci-lattice             7735b66   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   ir-path-3.0            (none)    own check   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   survivor-29-trace      19df30c   simulation  n/a     n/a        n/a       n/a       n/a    n/a         ``mutants.rst``
   bench-split            19df30c   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_4_0.rst``
   tall31-candidates      (none)    tree        n/a     n/a        n/a       0         n/a    n/a         ``tall_supply.rst``
   ir-between-3.1         (none)    own check   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   tall31-first           (none)    finish      n/a     n/a        n/a       0         0      n/a         ``tall_supply.rst``
   signoff-3.1-first      (none)    sign-off    n/a     n/a        n/a       n/a       18     n/a         ``tall_supply.rst``
   signoff-3.1-working    5806ddb   sign-off    +21.6   0          +12.9     0         0      6,455       ``tall_supply.rst``
   bump-lattice-3.1       5806ddb   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   ir-lattice-3.1         5806ddb   own check   n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   bump-between-3.1       5806ddb   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``tall_supply.rst``
   ci-3.1-first           5806ddb   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_3_1.rst``
   ci-3.1                 3fb85a8   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_3_1.rst``
   release-3.1            5806ddb   sign-off    +21.6   0          +12.9     0         0      6,455       ``release_3_1.rst``
   ci-3.1-final           b2ceab7   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_3_1.rst``
   bump-lattice-1.3       3af10f4   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   ir-lattice-1.3         3af10f4   estimate    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   ir-shares-1.3          3af10f4   estimate    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   supply-candidates-1.4  (none)    ECO         n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   bank-candidates-1.4    (none)    ECO         n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   bank-incremental-1.4   (none)    route       n/a     n/a        n/a       6,027     n/a     n/a         ``supply_1_4.rst``
   bank-fit-1.4           (none)    ECO         n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   bank-reroute-1.4       (none)    route       -11.8   -82.1      -9.7      0         0      6,470       ``supply_1_4.rst``
   reroute-control-1.4    (none)    route       -17.4   -309.8     -1.2      0         0      6,470       ``supply_1_4.rst``
   signoff-1.4-first      (none)    sign-off    +15.9   0          +10.2     0         0      6,470       ``supply_1_4.rst``
   signoff-1.4-working    e014f01   sign-off    +15.9   0          +10.2     0         0      6,470       ``supply_1_4.rst``
   bump-worst-1.4         e014f01   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   ir-crossings-1.4       e014f01   estimate    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   bump-lattice-1.4       e014f01   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   bump-band-1.4          e014f01   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   supply-2.0-planning    e014f01   estimate    n/a     n/a        n/a       n/a       n/a    n/a         ``supply_1_4.rst``
   release-1.4-killed     e014f01   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_4.rst``
   release-1.4            e014f01   sign-off    +15.9   0          +10.2     0         0      6,470       ``release_1_4.rst``
   ci-1.4                 5ce60c6   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_4.rst``
   ci-1.4-final           7310d1d   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_4.rst``
   crossing-flow-1.4      (none)    report      n/a     n/a        +32.0     n/a       n/a    n/a         ``release_1_5.rst``
   crossing-flow-2.0      (none)    report      n/a     n/a        +27.6     n/a       n/a    n/a         ``release_1_5.rst``
   crossing-flow-3.1      (none)    report      n/a     n/a        +28.5     n/a       n/a    n/a         ``release_1_5.rst``
   crossing-flow-4.0      (none)    report      n/a     n/a        +31.2     n/a       n/a    n/a         ``release_1_5.rst``
   signoff-phase-first    (none)    sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_5.rst``
   signoff-1.5-working    (none)    sign-off    +15.9   0          +10.2     0         0      6,470       ``release_1_5.rst``
   signoff-2.1-working    (none)    sign-off    +13.3   0          +7.0      0         0      6,512       ``release_1_5.rst``
   signoff-3.2-working    (none)    sign-off    +21.6   0          +6.5      0         0      6,455       ``release_1_5.rst``
   signoff-4.1-working    (none)    sign-off    +14.8   0          +9.6      0         0      8,490       ``release_1_5.rst``
   faults-1.5             4aa2a72   sign-off    n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_5.rst``
   crossing-before-1.5    (none)    report      n/a     n/a        +31.0     n/a       n/a    n/a         ``release_1_5.rst``
   crossings-1.5          (none)    report      +87.8   0          +11.0     n/a       n/a    n/a         ``release_1_5.rst``
   drc-seed-1 to 6        244d532   sign-off    n/a     n/a        n/a       n/a       0      n/a         ``release_1_5.rst``
   views-check-new        (none)    views       n/a     n/a        +7.4      n/a       n/a    n/a         ``release_1_5.rst``
   drc-windows-1.4        5e75a57   report      n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_5.rst``
   release-1.5            a3d7f24   sign-off    +15.9   0          +10.2     0         0      6,470       ``release_1_5.rst``
   release-2.1            a3d7f24   sign-off    +13.3   0          +7.0      0         0      6,512       ``release_1_5.rst``
   release-3.2            a3d7f24   sign-off    +21.6   0          +6.5      0         0      6,455       ``release_1_5.rst``
   release-4.1            a3d7f24   sign-off    +14.8   0          +9.6      0         0      8,490       ``release_1_5.rst``
   ci-1.5                 244d532   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_5.rst``
   ci-1.5-final           a4786b4   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_5.rst``
   ci-text-2.1            69cef11   CI          n/a     n/a        n/a       n/a       n/a    n/a         ``release_1_5.rst``
   =====================  ========  ==========  ======  =========  ========  ========  =====  ==========  ======================

The IR run gave a static drop of 8.59 mV on VDD and 9.42 mV on VSS (1.23
and 1.35 % of 0.7 V) with an estimated 100 mW, against 14 mV.

Overflow is that of the global route after its extra rounds. DRC is not
counted before detailed routing, and from the route on it is the router's
count (the sign-off DRC deck found none in either sign-off run). Slack
after the clock tree is from extraction at the worst corner (setup at SS,
hold at FF). The first placement used the first form of the RTL, and the
first route the floorplan before the bank spacing fix, neither of which
was committed. The whole-signoff and hold-margin runs gave SIGNOFF PASS, and
the figures of the latter are in ``signoff.csv``. ``make signoff`` on a
clean checkout of commit e311975 rebuilt the block from the committed
files and gave SIGNOFF PASS again, with all 16 recorded figures within 2 %
of ``signoff.csv`` and every own check passing but the listed starting
utilization.

The arrangement trials and the run with regions that held only the
registers used forms of the floorplan script that were not committed, and
stopped at routing. The regions-registers run stopped in the route stage
on its global-route limit, and its figures are those of the global-route
repair, with the area of its clock tree stage. The outline-52 run's area is the cell area and the bank area of
the sign-off report. Its sign-off failed only on the record of the first
outline's figures, as its record explains. The datapath-free run had
the floorplan with regions that held no cells, because the scan swap
dropped the registers from them; it routed and passed the ECO, and was the
free-placement case of ``outline_52.rst``. The release-attempt run was a
first clean-checkout sign-off of commit 8527805, stopped by hand during the
sign-off command when the floorplan review found the faults R9 to R12, so
it gave no verdict. The mesh-ir-trial ran only the sign-off ``power`` and
``ir`` checks on the layout with the new M8 and M9 straps, to see whether
one feed point at each strap crossing under a bump kept the drop within
2 % (1.51 % on VDD, 1.44 % on VSS). The release-1.0 run rebuilt
the block from a clean checkout after the review fixes, gave SIGNOFF PASS
and recorded ``signoff.csv``. The eco-1.1 runs and the checks are described in ``release_1_1.rst``,
Section 7; the slack of eco-1.1-repeat is the flow's own at the end of
its repair stage, on the flow's extraction. The frozen-fillers run was the sign-off ``frozen`` check alone on the
first database of the 1.1 change, with the 1,640 replaced fillers listed
as exceptions, and failed on those names, which match no change (review
finding R16). The eco-1.1-working run was the first whole sign-off of the
change in the working copy, after the review fixes but before the views
read-back learnt to count open spare outputs, and gave SIGNOFF PASS. The
release-1.1 run rebuilt release 1.0 from its commit and the change on it
from a clean clone, gave SIGNOFF PASS with ``frozen``, ``rebuilt`` and
``lock`` passing, and recorded ``signoff.csv``. The 1.2 runs are described
in ``release_1_2.rst``, Section 8; the slack of the metal runs is the
flow's own at the end of the finish stage, on the flow's extraction (the
third read the fast corner without parasitics, which gave its hold miss).
The release-1.2 run built all three releases from a clean clone and
recorded ``signoff.csv`` for each configuration. The cones-1.2-release run
was the cone comparison of the 1.1 and 1.2 final netlists on the release
build, run by hand. The ci-1.2 runs were ``.ci/run`` with an empty home
folder on clean clones, both green. The equiv-1.2-retry run was the 1.2
``equiv`` alone with the command's version 1.6d on the first release
run's build, and left the same four registers undecided; the
functional-1.2-trial ran ``rtl``, ``equiv`` and ``size`` there with the
functional netlist of the change as the synthesized netlist, in a scratch
configuration, and all three passed. The signoff-1.2-working-2 run was
the whole 1.2 configuration on the working build with the functional
netlist (SIGNOFF PASS), made before the changes were committed, so its
commit column names the commit that holds them. The release-1.2-second
run built all three releases from a clean clone of commit 782915c and
gave SIGNOFF PASS and ``--release`` PASS on each. The ci-1.2-second run was
``.ci/run`` with an empty home folder on a clean clone of fcf1c8a, green,
and ci-1.2-third and ci-1.2-fourth the same on a6c620f and f9af365 (the
latter changes wording only), both green.
The 1.3 runs are described in ``release_1_3.rst``, Sections 1 and 8. The
signoff-1.2-base-1.3 run was the whole 1.2 sign-off on main before the
job, whose power table, activity and parasitics Section 2 reads. The
ref-1.2-def run built the 1.2 release's design commit from a clean clone
for the digest that ``make release-defs`` now holds the 1.2 DEF to. The
slack of the ECO trials is the flow's own on its extraction; their DRC is
the router's markers left (20k for 20,213, 30k+ for 29,589 to 48,391 over
four tries). The working sign-off runs ran on the working copy before the
change was committed. The ci-1.3 run was ``.ci/run`` with an empty home
folder on a clean clone, green in 3 minutes 47 seconds, and ci-1.3-records
the same on the commit that added the records, green in 5 minutes.
The 3.0 runs are described in ``tall_floorplan.rst``. The comparison rows
give the east arrangement, and the record lists all three; their slack is
the placement's with ideal clocks (first) and the clock tree stage's after
its repair (second). The tall-east-first run stopped in the hold repair
after detailed routing on 47 router markers at the bank pin edges. The
ir runs were the sign-off ``slack`` and ``ir`` checks alone on the routed
west and centred layouts, from scratch configurations, and the two
bump placement runs the ``ir`` check alone on the chosen layout with feed
points of another placement of the bump array. The
signoff-3.0-working run was the whole 3.0 sign-off of the working copy,
whose files were then committed as 2ca26f5; it failed only ``faults``,
whose pin fault lacked the floorplan DEF in its copy, and that check
passed alone once the fault named it. The ci-3.0-first run was ``.ci/run``
with an empty home folder on a clean clone, green in 6 minutes 13
seconds. The release-3.0 run built all six
releases from a clean clone and gave SIGNOFF PASS and ``--release`` PASS
on 1.0 to 1.2, 2.0 and 3.0, with 1.3 open on its two listed goals
(``release_3_0.rst``). The ci-3.0 run was
``.ci/run`` with an empty home folder on a clean clone of the records
commit, green in 5 minutes 17 seconds. The ci-3.0-records run
was the same on the commit that added the CI row, green in 5 minutes 24
seconds.
The ir-estimate-3.0 run was the own drop analysis with workload power on
the placed databases of the three tall arrangements, set against the
sign-off drop of each, and ir-estimate-faults the same analysis given bad
inputs, each of which stopped it (``ir_estimate.rst``). The
bump-placements runs were the sign-off ``ir`` check alone on the final
databases of 1.2, 2.0, 3.0 and 4.0 at four placements of the bump array
each (``make bump-placements``), and bump-table-fault the table step on
reports with the ``ir`` section removed and one missing, which failed.
The 4.0 runs are described in ``rf64_floorplan.rst``. The comparison
rows give the facing arrangement, and the record lists both; their slack
is the clock tree stage's after its repair. The rf64-full-first run
stopped in detailed routing on 10 M4 spacing markers between the tiers,
and the signoff-4.0-first run was stopped when a report target rebuilt
the layout under it. The signoff-4.0-working run was the whole 4.0
sign-off of the working copy, built from the design files of bd449fa; it
failed only ``record``, which needs the release run's row. The mutants-4.0
run was the mutant and coverage checks of the 4.0 configuration alone.
The ci-4.0-first run was ``.ci/run`` with an empty home folder on a clean
clone, green in 8 minutes 5 seconds, and ci-4.0 the same on the 4.0
design commit, green in 7 minutes 57 seconds beside the release run. The
release-4.0-cut run was a first release run on a clean clone of the
design commit, ended by a restart of the machine after SIGNOFF PASS on
1.0 to 1.2 and ``--release`` PASS on 1.0; its build was lost. The
release-4.0 run built all seven releases anew from a clean clone and gave
SIGNOFF PASS and ``--release`` PASS on 1.0 to 1.2, 2.0, 3.0 and 4.0, with
1.3 open on its two listed goals (``release_4_0.rst``). The ci-4.0-records
run was ``.ci/run`` with an empty home folder on a clean clone of the
records commit with the releases document's record commit, green in 15
minutes 46 seconds on an idle machine. The ci-4.0-final run was the same on
the commit that added that row, green in 14 minutes 18 seconds. The
bump-lattice runs were the sign-off drop check at the 32 shifts of the
bump array on a 10 um lattice, on the final databases of 1.2, 2.0, 3.0
and 4.0 (``bump_placements.rst``, Section 5, and ``tall_supply.rst``).
The ir-lattice and ir-shares runs were the own estimate of 3.0 at the
same shifts and its share of each layer in the worst drop. The
grid-wide-straps run was stopped by the grid generator, which refuses M8
and M9 straps wider than 2 um, and tall-tiers-down-20 stopped in the
floorplan stage with the datapath regions below the core. The
ci-lattice run was ``.ci/run`` with an empty home folder on a clean clone
of 7735b66, green in 27 minutes 4 seconds at a lower priority beside
twelve sign-off drop runs, so its time says nothing of the 20-minute
budget. The
ir-path-3.0 run tried to follow the worst path of 3.0 through the
segment currents of the drop runs. A solve of the estimate's network by
conjugate gradients did not converge in 20,000 iterations (19 minutes),
and the current files leave out 172,323 of the 441,345 segments, so the
path drops came out 7 to 19 mV under the pins' drop. The method was
dropped for the layer shares of ir-shares-3.0. The survivor-29-trace run
was the locked testbench in the simulator on a copy of the 4.0 sources
with the mutant in the bank wrapper, twelve runs, each giving BENCH PASS
with the samples of the unchanged design (``mutants.rst``, Section 3).
The bench-split run measured ``make bench`` with the cores shared out
among the configurations' runs, against the runs at ``-j 4``: 130 s
against 124 s for seven configurations on an idle machine, and 169 s
against 129 s with an eighth, so the change was not applied
(``release_4_0.rst``, Section 8).

The tall31-candidates runs laid out each candidate of release 3.1 through
the tree with the own drop estimate at the 32 placements of the bump
array; the first ones ran with a first version of the grid script whose
wide straps the layout deck refused. The tall31-first run was the first
full layout of 3.1 with those straps, and signoff-3.1-first its sign-off,
whose ``drc`` found 18 markers of the M7 width rule. The
signoff-3.1-working run was the sign-off of the committed design in the
working copy, and bump-lattice-3.1 and ir-lattice-3.1 the sign-off drop
and the own estimate of that database at the 32 placements.

The bump-lattice-1.3, ir-lattice-1.3 and ir-shares-1.3 runs were the
sign-off drop, the own estimate at 128 shifts and the layer shares of
the 1.3 final database. The supply-candidates-1.4 runs were the supply
stage with three sets of edges on copies of the 1.3 database, each with
the estimate at 128 shifts, and bank-candidates-1.4 the straps on M6 and
M7 over the upper tier, drawn without routing, for the estimate. The
bank-incremental-1.4 run routed the 426 crossed nets incrementally and
stopped with 52,324 markers (its overflow is the global router's), the
bank-fit-1.4 run cut the straps between the signal wires, and
bank-reroute-1.4 routed every signal anew around the straps, with
reroute-control-1.4 the same route with no straps; their slack is the
stage's own extraction. The signoff-1.4 runs, bump-worst-1.4,
bump-lattice-1.4 and bump-band-1.4 signed off 1.4 and its drop over the
bump array, and ir-crossings-1.4 estimated the drop at the shifts where a
pad starts or stops covering an edge strap. The release-1.4-killed runs were the
sign-off runs of 1.1, 3.1 and 4.0 in the release run, killed for want of
memory with nine runs side by side, and run again in the same clone.

The crossing-flow runs reported the paths between the two clocks on the
final databases of 1.4, 2.0, 3.1 and 4.0 with the flow's own extraction
and the constraints of those releases (hold at FF in the Hold column, the
setup at SS is larger). The signoff-phase-first runs were the first
sign-off of the four new configurations, stopped at their frozen
section, and the signoff-1.5-working to 4.1-working runs their sign-off
in the working copy, whose ``faults`` failed on a fault patch replaced
during the run; faults-1.5 ran the two faults that replaced it. The
crossing-before and crossings runs reported the paths between the clocks
with the sign-off parasitics without and with the tolerance (1.5 shown;
2.1 to 4.1 in the record). The drc-seed runs drew other windows of the
layout deck on the 1.5 GDS, and drc-windows-1.4 looked for the 1.4
supply change in the seven draws. The views-check-new runs read the views
of 1.5, 2.1, 3.2 and 4.1 back with their new constraint views (the least hold of the
constraints against the netlist at FF in the Hold column). The release-1.5 to 4.1 runs are the
thirteen-configuration release run with ``--release`` on the four, and
ci-1.5, ci-1.5-final and ci-text-2.1 the CI runs on clean clones.
