Runs
====

Each row is one run of the flow that decided something. WNS and hold are the worst setup and
hold slack in ns, at ss_100C_1v60 for setup and over every corner and mode for hold; overflow is
the global router's count of gcell edges over their reduced capacity; DRC is the count of sign-off
or router markers; area is the standard-cell area without taps and fill. Figures on paths that
touch the SRAMs rest on their typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`taps_trial`
     - 552376a
     - synthesis at three tap counts
     - +0.04 (synthesis estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 355,244 at five taps
   * - :doc:`placement`
     - c3c0d40
     - placement, S = 1,882 um
     - +0.42 (``scan_en`` held at 0)
     - 0
     - -0.33 (ideal clocks)
     - 59
     - not run
     - not measured
   * - :doc:`first_route`
     - 7360e87
     - routed, GDS, sign-off timing
     - +1.072
     - 0
     - +0.117
     - 314
     - 0 router markers
     - 458,445
   * - :doc:`signoff_base`
     - f395ac7 with the feed points of 9414e6e
     - whole sign-off, S = 1,873 um
     - +0.630
     - 0
     - +0.064
     - 273
     - 0
     - 434,850
   * - :doc:`reduced`
     - e08dd84
     - whole sign-off of the reduced outline
     - +0.642
     - 0
     - +0.092
     - 1,039
     - 0
     - 435,827
   * - :doc:`l_outline`
     - 361013d
     - whole sign-off on the L die (record figure off)
     - +0.929
     - 0
     - +0.105
     - 311
     - 2 router markers (pins on the outline), sign-off 0
     - 438,477
   * - :doc:`clock_skew`
     - 2c817ad
     - routed, sign-off clocks and slack
     - +1.039
     - 0
     - +0.090
     - 265
     - 0 router markers
     - 437,855
   * - :doc:`mutants`
     - 209216d
     - bench, coverage and mutant draws of seeds 0 to 3, before and after the new tests
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`reduced_overflow`
     - 4a3d1ab
     - reduced outline, sign-off timing, routing and DRC
     - +0.188
     - 0
     - +0.074
     - 761
     - 0
     - 432,799
   * - :doc:`release`
     - 76c3f73
     - make signoff from a clean checkout: both sign-offs pass, the base's clock report fails
     - +0.932 base, +0.164 reduced
     - 0
     - +0.101 base, +0.082 reduced
     - 553 base, 773 reduced
     - 0 sign-off (2 router markers on the notch pins in each)
     - 439,981 base, 435,983 reduced
   * - :doc:`release`
     - 4ec321c
     - release 1.0: make signoff from a clean checkout, both revisions pass, then both --release runs pass
     - +0.932 base, +0.164 reduced
     - 0
     - +0.101 base, +0.082 reduced
     - 553 base, 773 reduced
     - 0 sign-off (2 router markers on the notch pins in each)
     - 439,981 base, 435,983 reduced
   * - :doc:`eco_bench`
     - b3afaab
     - bench only: the refusal test on the patched RTL (pass) and on release 1.0's RTL and netlists (fail)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`eco`
     - 2876516
     - ECO of both revisions, whole sign-off of each
     - +0.930 base, +0.084 reduced
     - 0
     - +0.103 base, +0.085 reduced
     - not run (incremental routes of the changed nets)
     - 0 sign-off (2 router markers on the notch pins in each)
     - 440,369 base, 436,447 reduced
   * - :doc:`release_1_1`
     - 0d1282f
     - release 1.1: make signoff from a clean checkout, all four revisions pass, then both ECO --release runs pass
     - +0.932 / +0.164 / +0.930 / +0.084 (base, reduced, base ECO, reduced ECO)
     - 0
     - +0.101 / +0.082 / +0.103 / +0.085
     - 553 base, 773 reduced
     - 0 sign-off (2 router markers on the notch pins in each)
     - 439,981 / 435,983 / 440,369 / 436,447
   * - :doc:`ratio_bench`
     - 3f7c1a7
     - bench only: the release 1.2 refusal test on its RTL (pass), on release 1.1's RTL and netlists (fail)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`spares`
     - 20b5ce2
     - spare cells in both ECO revisions, whole sign-off of each with --record
     - +0.930 base, +0.053 reduced
     - 0
     - +0.103 base, +0.087 reduced
     - not run (incremental routes of the tie and freed nets)
     - 0 sign-off (2 router markers on the notch pins in each)
     - 444,536 base, 439,568 reduced (spares included)
   * - :doc:`metal_eco`
     - 20b5ce2
     - metal-only ECO of both spare-cell revisions, whole sign-off of each with --record
     - +0.930 base, +0.047 reduced
     - 0
     - +0.103 base, +0.087 reduced
     - not run (incremental routes of the changed nets)
     - 0 sign-off (2 router markers on the notch pins in each)
     - 444,536 base, 439,568 reduced
   * - :doc:`release_1_2`
     - afec3e5
     - release 1.2: make signoff from a clean checkout, all eight revisions pass, then the four new --release runs pass and make handoff
     - +0.932 / +0.164 / +0.930 / +0.084 / +0.930 / +0.053 / +0.930 / +0.047 (base, reduced, base ECO, reduced ECO, base spare, reduced spare, base metal-only, reduced metal-only)
     - 0
     - +0.101 / +0.082 / +0.103 / +0.085 / +0.103 / +0.087 / +0.103 / +0.087
     - 553 base, 773 reduced; the release 1.2 stages route incrementally
     - 0 sign-off (2 router markers on the notch pins in each)
     - 439,981 / 435,983 / 440,369 / 436,447 / 444,536 / 439,568 / 444,536 / 439,568 (spares included)
   * - :doc:`fast`
     - working tree above 51a3315, signed off on the databases of 570bff7
     - speed grade at 100 MHz: seven trials of the base, five of the reduced revision, whole sign-off of both with --record
     - +0.090 base, +0.031 reduced
     - 0
     - +0.101 base, +0.058 reduced
     - 1,106 base, 3,079 reduced
     - 0 sign-off (2 router markers on the notch pins in each)
     - 444,829 base, 456,295 reduced (spares included)
   * - :doc:`fast`, attempt 6
     - working copy of the reduced outline's scripts above b52d51e, not kept
     - reduced speed grade with the base's placement kept: global route (6a, 6c), routed with its repair (6b)
     - -0.145 / -0.016 / -0.630 at global route, +0.040 routed (6b, repair's estimate)
     - -1.140 / -0.016 / -14.034
     - +0.104 / +0.106 / +0.110
     - 2,866 / 2,320 / 2,341
     - 2 router markers on the notch pins (6b)
     - 50.4% / 50.1% / 48.7% of the free area at global route
   * - :doc:`fast`, attempt 7
     - working tree above 9e6b1ce (7a to 7c), 91c13db (7d), on the development build
     - area given back on the routed svc_reduced_fast: 7a stopped while routing, 7b and 7c signed off and failed one electrical item each, 7d signed off
     - +0.116 (7d, sign-off)
     - 0
     - +0.121 (7d)
     - 3,079 at global route (the flow of attempt 5)
     - 0 sign-off (2 router markers on the notch pins)
     - 444,194 (7d, spares included), 48.27% of the free area
   * - :doc:`fast`, attempt 8
     - working copies (8a to 8f), a01f41a (8g), 04dff01 (slew repair), on the development build
     - clock trees of svc_reduced_fast evened out: 8a to 8d on the global routes, 8e to 8g on the detailed routes; 04dff01 through sign-off's layout items (--only) and the project's layout checks
     - +0.082 (04dff01, sign-off)
     - 0
     - +0.102 (04dff01)
     - 3,079 at global route (the flow of attempt 5, unchanged)
     - 0 sign-off (2 router markers on the notch pins)
     - 441,741 (04dff01, spares included), 48.0% of the free area; register spread 0.142 ns at ss
   * - :doc:`release_1_3`, first declaration
     - 1318d44
     - release 1.3: make signoff from a clean checkout, all ten revisions pass, then the six --release runs pass and make handoff; clock-report fails svc_reduced_fast on its register spread
     - +0.932 / +0.164 / +0.930 / +0.084 / +0.930 / +0.053 / +0.930 / +0.047 / +0.090 / +0.116 (the eight of release 1.2, then base and reduced speed grade)
     - 0
     - +0.101 / +0.082 / +0.103 / +0.085 / +0.103 / +0.087 / +0.103 / +0.087 / +0.101 / +0.121
     - 553 / 773 / incremental / 1,106 fast base / 3,079 fast reduced
     - 0 sign-off (2 router markers on the notch pins in each)
     - 439,981 / 435,983 / 440,369 / 436,447 / 444,536 / 439,568 / 444,536 / 439,568 / 444,829 / 444,194
   * - :doc:`release_1_3`
     - 3a58d97
     - release 1.3: make signoff from a clean checkout, all ten revisions pass with the project's own checks, then the six --release runs pass and make handoff
     - +0.932 / +0.164 / +0.930 / +0.084 / +0.930 / +0.053 / +0.930 / +0.047 / +0.090 / +0.082 (the eight of release 1.2, then base and reduced speed grade)
     - 0
     - +0.101 / +0.082 / +0.103 / +0.085 / +0.103 / +0.087 / +0.103 / +0.087 / +0.101 / +0.102
     - 553 / 773 / incremental / 1,106 fast base / 3,079 fast reduced
     - 0 sign-off (2 router markers on the notch pins in each)
     - 439,981 / 435,983 / 440,369 / 436,447 / 444,536 / 439,568 / 444,536 / 439,568 / 444,829 / 441,741
   * - :doc:`southwest`, floorplans
     - working tree above 72eaeda
     - svc_southwest, floorplans (a) and (b) with the 90 MHz settings to global route; (b) stopped on setup
     - +0.583 (a), -0.799 (b), at global route
     - 0 (a), -4.142 (b)
     - +0.075 (a), +0.123 (b)
     - 805 (a), 1,277 (b)
     - not routed
     - 451,796 (a, spares included), 45.7% of the free area
   * - :doc:`southwest`, kept floorplan
     - working tree above 72eaeda (first sign-off), 70701b1 (final), on the development build
     - svc_southwest, floorplan (a) with its own settings: whole sign-off before and after area recovery on the routed design and the routed slew limit of 0.62 ns
     - +0.590 first, +0.179 final (sign-off)
     - 0
     - +0.115 first, +0.125 final
     - 731
     - 0 sign-off (2 router markers)
     - 444,827 first, 431,005 final (spares included), 43.5% of the free area; register spread 0.202 ns at ss
   * - :doc:`release_1_4`, candidate
     - b0cad1f, then 4fcc344 for the derivative's sign-off
     - release 1.4 candidate: make signoff from a clean checkout; the ten earlier revisions pass with their release figures, svc_southwest fails the record item alone, the hand-off of all eleven is delivered; on 4fcc344 the derivative's --release run passes
     - +0.932 / +0.164 / +0.930 / +0.084 / +0.930 / +0.053 / +0.930 / +0.047 / +0.090 / +0.082 / +0.179 (release 1.3's ten, then svc_southwest)
     - 0
     - +0.101 / +0.082 / +0.103 / +0.085 / +0.103 / +0.087 / +0.103 / +0.087 / +0.101 / +0.102 / +0.124
     - as in release 1.3; 731 for svc_southwest
     - 0 sign-off (2 router markers in each)
     - as in release 1.3; 431,005 for svc_southwest
   * - :doc:`release_1_4`
     - 842a566
     - release 1.4: make signoff from a clean checkout, all eleven revisions pass with the project's own checks, then the seven --release runs pass and make handoff delivers all eleven
     - +0.932 / +0.164 / +0.930 / +0.084 / +0.930 / +0.053 / +0.930 / +0.047 / +0.090 / +0.082 / +0.179 (release 1.3's ten, then svc_southwest)
     - 0
     - +0.101 / +0.082 / +0.103 / +0.085 / +0.103 / +0.087 / +0.103 / +0.087 / +0.101 / +0.102 / +0.124
     - as in release 1.3; 731 for svc_southwest
     - 0 sign-off (2 router markers in each)
     - as in release 1.3; 431,005 for svc_southwest
   * - :doc:`southwest`, clock trials
     - 3251a92, on the development build
     - svc_southwest: floorplan (b) with the kept settings to the first global route without and with a clock corridor through the row's east gap (4 threads); the kept layout's clock nets routed alone and with every net
     - -2.353 (b), -1.532 (b with corridor), -0.417 (a), first route before repair
     - not measured
     - -0.029 (b), -0.001 (b with corridor), -0.016 (a), first route before hold repair
     - 2,890 (b), 1,941 (b with corridor), 323 (a)
     - not routed
     - not measured; register spread at the first route 0.565 / 0.588 / 0.302 ns, (a) with the clock nets alone 0.166 ns
   * - :doc:`restart`
     - 47d032e to c40f6cb, on the development build
     - every revision but the two metal-only ECO revisions laid out again with the restart change (fe0bce2), first with release 1.4's flow, then with the flow's fixes; whole sign-off of each with --record: SIGNOFF PASS for svc, svc_reduced, svc_eco, svc_spare, svc_fast, svc_reduced_fast and svc_southwest, FAIL on slew for svc_reduced_eco and svc_reduced_spare
     - +0.116 / +0.161 / +0.093 / +0.159 / +0.097 / +0.145 / +0.088 / +0.135 / +0.032 (svc, svc_reduced, svc_eco, svc_reduced_eco, svc_spare, svc_reduced_spare, svc_fast, svc_reduced_fast, svc_southwest); first layouts: -0.451 (svc_fast), stopped in global routing (svc_southwest)
     - 0
     - +0.110 / +0.135 / +0.110 / +0.134 / +0.112 / +0.134 / +0.123 / +0.118 / +0.110
     - 1,679 over in the derivative's first layout, 192 after the fixes
     - 0 sign-off (2 router markers in each)
     - 441,790 (svc, 44.9%), 436,700 (svc_reduced, 47.8%), 431,411 (svc_southwest); first layout of svc 450,776 (45.8%)
   * - :doc:`restart`
     - 9789772 to 7b6710f, on the development build
     - the ECO, spare-cell and metal-only revisions laid out again with the ECO stage's buffer taps and routed repair and a new metal-only gate list (five versions); svc_fast with a routed tree balance, taken back; whole sign-off with --record: SIGNOFF PASS for svc_eco, svc_reduced_eco, svc_spare and svc_metal, OPEN on slew for svc_reduced_spare and svc_reduced_metal, FAIL on clock pin slew for svc_fast with the balance
     - +0.093 / +0.113 / +0.097 / +0.101 / +0.096 / +0.100 (svc_eco, svc_reduced_eco, svc_spare, svc_reduced_spare, svc_metal, svc_reduced_metal); +0.043 (svc_fast with the balance)
     - 0
     - +0.110 / +0.134 / +0.112 / +0.134 / +0.112 / +0.133
     - not rerouted globally
     - 0 sign-off (2 router markers in each)
     - 442,220 / 437,190 / 446,380 / 440,310 / 446,380 / 440,310; svc_fast's register spread 0.164 ns with the balance, 0.269 ns without
   * - :doc:`restart`
     - 3134822 to 39768a7, on the development build and a scratch build
     - the spare stage in rounds (both outlines, then the reduced one alone) and the reduced metal-only ECO with met2 freed; svc_fast's routed trees balanced with a clock pin slew limit in a scratch build, taken back; make metal-signoff: SIGNOFF PASS for svc_spare, svc_reduced_spare, svc_metal and svc_reduced_metal, the last two also with --record
     - +0.097 / +0.104 / +0.096 / +0.105 (svc_spare, svc_reduced_spare, svc_metal, svc_reduced_metal); svc_reduced_fast from the balanced base stopped at global route at -0.978
     - 0
     - +0.112 / +0.134 / +0.112 / +0.134
     - not rerouted globally; 1,948 for svc_reduced_fast from the balanced base, against 1,431
     - 0 sign-off (2 router markers in each)
     - 446,383 / 440,312 / 446,383 / 440,312; svc_fast's register spread 0.156 ns with the bounded balance
   * - :doc:`release_1_5`
     - 39768a7 and 5161241, clean checkouts
     - make signoff on releases 1.0 to 1.2, the speed grade's and the derivative's sign-off and --release runs, make handoff of all eleven revisions
     - +0.116 / +0.161 / +0.093 / +0.113 / +0.097 / +0.104 / +0.096 / +0.105 / +0.088 / +0.135 / +0.032 (svc, svc_reduced, svc_eco, svc_reduced_eco, svc_spare, svc_reduced_spare, svc_metal, svc_reduced_metal, svc_fast, svc_reduced_fast, svc_southwest)
     - 0
     - +0.110 / +0.135 / +0.110 / +0.134 / +0.112 / +0.134 / +0.112 / +0.134 / +0.123 / +0.118 / +0.110
     - as in runs/restart.rst
     - 0 sign-off (2 router markers in each)
     - 441,790 (svc, 44.9%), 436,698 (svc_reduced, 47.8%), 436,333 (svc_fast), 438,583 (svc_reduced_fast), 431,411 (svc_southwest)
   * - :doc:`fast_clock`
     - c7cbcae to dcc446b, on the development build and scratch copies
     - the speed grade's routed tree balance with a clock pin slew bound in both revisions, svc_reduced_fast started from svc_fast before its balance, single-drive cells in the alignment, the repair after the balance aimed at 0.05 ns; whole sign-off with --record: FAIL on setup by 0.007 ns for svc_fast without the aim, then SIGNOFF PASS for svc_fast and svc_reduced_fast
     - +0.054 / +0.122 (svc_fast, svc_reduced_fast); -0.007 for svc_fast without the aim
     - 0
     - +0.084 / +0.120
     - not rerouted globally in svc_fast; svc_reduced_fast's global route as in release 1.5
     - 0 sign-off (2 router markers in each)
     - 435,000 / 436,506; register spread 0.148 / 0.129 ns at ss, from 0.269 / 0.331
   * - :doc:`release_1_6`
     - dcc446b, clean checkout
     - one make signoff of all eleven revisions with the --release runs, the project's checks and the hand-off, up to three sign-off runs side by side, 2 hours 16 minutes
     - +0.116 / +0.161 / +0.093 / +0.113 / +0.097 / +0.104 / +0.096 / +0.105 / +0.054 / +0.122 / +0.032 (svc, svc_reduced, svc_eco, svc_reduced_eco, svc_spare, svc_reduced_spare, svc_metal, svc_reduced_metal, svc_fast, svc_reduced_fast, svc_southwest)
     - 0
     - +0.110 / +0.135 / +0.110 / +0.134 / +0.112 / +0.134 / +0.112 / +0.134 / +0.084 / +0.120 / +0.110
     - as in runs/restart.rst and runs/fast_clock.rst
     - 0 sign-off (2 router markers in each)
     - 441,790 (svc, 44.9%), 436,698 (svc_reduced, 47.8%), 435,000 (svc_fast, 43.8%), 436,506 (svc_reduced_fast, 47.4%), 431,411 (svc_southwest)

Sign-off's main figures of the last whole run are kept in ``signoff.csv``, which
``signoff run --record`` writes.
