Runs
====

Runs place-01 to place-09 went from synthesis to detailed placement on the
full design (``make place``). Their slack is at the slow corner
(ss_100C_1v60) with the 5% derates, the 10% SRAM derate and the locked
uncertainty, from placement parasitics and ideal clocks, and their hold is at
the fast corner (ff_n40C_1v95). Overflow is the global router's total on met1
to met4 with the flow's layer adjustments. The cts and route rows continue
from place-09 and give their own basis in their records: route-01's slack is
from the flow's own extraction of the routed database, one corner a session,
not from the sign-off rules. The commit column names the checkout that the
RTL came from; the flow files of the placement runs were not yet committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - place-01
     - 2026-12-24
     - 27a9f40
     - global placement, stopped after 30 min
     -
     -
     -
     -
     -
     - 77,585 cells, 0.559 mm2
   * - place-02
     - 2026-12-24
     - 27a9f40
     - detailed placement
     - -15.554
     - -656.7
     - 0.109
     - not run
     -
     - 44,993 cells, 0.441 mm2
   * - place-03
     - 2026-12-24
     - 576bf7a
     - detailed placement
     - -0.797
     - -7.74
     - 0.106
     - 346
     -
     - 44,971 cells, 45.8%
   * - place-04
     - 2026-12-24
     - 76ce5e6
     - detailed placement
     - -1.361
     - -12.62
     - 0.106
     - not read
     -
     - 44,971 cells, 45.8%
   * - place-05
     - 2026-12-24
     - 76ce5e6
     - detailed placement
     - -3.332
     - -61.01
     - 0.107
     - 0
     -
     - 45,820 cells, 45.8%
   * - place-07
     - 2026-12-24
     - 6abc235
     - detailed placement
     - 0.095
     - 0.00
     - 0.106
     - 0
     -
     - 47,460 cells, 0.450 mm2, 45.8%
   * - place-08
     - 2026-12-24
     - b9c2175
     - detailed placement
     - 0.029
     - 0.00
     - 0.105
     - 0
     -
     - 46,565 cells, 0.450 mm2, 45.8%
   * - place-09
     - 2026-12-24
     - 89da760
     - detailed placement
     - 0.095
     - 0.00
     - 0.111
     - 0
     -
     - 40,823 cells, 0.395 mm2, 45.8%
   * - cts-01
     - 2026-12-24
     - 89da760
     - clock tree and repair (build E)
     - 0.10
     - 0.00
     - 0.07
     - not run
     -
     - 24 lanes, on the unstitched placement
   * - route-01
     - 2026-12-24
     - 89da760
     - detailed route, fill and GDS
     - 0.20
     - 0.00
     - 0.01 (func), -1.34 (shift)
     - 0
     - 0
     - 24 lanes, on the unstitched placement
   * - signoff-02
     - 2026-12-24
     - 89da760
     - sign-off timing on route-01 (extracted, sign-off rules)
     - 0.159
     - 0.00
     - 0.034
     - 0
     - 0 (router check), decks not run
     - 50,619 placed cells, 46.3%
   * - signoff-03
     - 2026-12-24
     - 22e4f18
     - full ``make signoff`` from a clean checkout, sign-off command by hand after the clock check stopped make
     - 0.016
     - 0.00
     - 0.034
     - 0
     - 0 (DRC and LVS clean)
     - 50,893 placed cells, 46.3%
   * - cts-02
     - 2026-12-24
     - 22e4f18
     - clock tree with gate copies, trial route (scratch build)
     - 0.064
     - 0.00
     - 0.051
     - 0
     - 0 (router), antennas not repaired
     - clk_core 2.43 to 3.01 ns, skew 0.575 ns
   * - eco-01
     - 2026-12-24
     - 22e4f18
     - repair round on route-01, detailed route stopped with 13 shorts
     - 0.100 (estimated)
     - 0.00
     - 0.064 (estimated)
     -
     - 13 shorts at pass 32
     - 78 buffers, 956 resized, 633 diodes
   * - signoff-04
     - 2026-12-25
     - 6c2b924
     - full ``make signoff`` from a clean checkout, cts-02 tree, repair at global route, antenna rounds
     - 0.189
     - 0.00
     - 0.025
     - 0
     - 0 (DRC and LVS clean), 1 antenna net
     - 53,345 placed cells, 46.9%
   * - route-02
     - 2026-12-25
     - (working build, flow of the commit that adds this record)
     - placement repair to GDS, then antenna, electrical, slack, clocks and routing checks
     - 0.189
     - 0.00
     - 0.030
     - 0
     - 0 (router), 2 antenna nets, DRC not run
     - 63 slew and 1 capacitance misses at ss
   * - signoff-05
     - 2026-12-25
     - 9a67b5b
     - full ``make signoff`` from a clean checkout, flow of route-02
     - 0.189
     - 0.00
     - 0.030
     - 0
     - 0 (DRC and LVS clean), 2 antenna nets
     - 569,148 um2 of cells, 63 slew and 1 capacitance misses at ss
   * - route-03
     - 2026-12-25
     - (route-02 database)
     - antenna rounds from round 3, buffers in front of unprotected gates
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router), 0 antenna nets
     - 2 buf_6 added
   * - place-10
     - 2026-12-25
     - (working build of ff1dcf8's flow)
     - fitted wire model and SRAM pin buffers, placement repair to GDS
     - -0.388
     - n/a
     - 0.026
     - 0
     - 0 (router), 2 antenna nets
     - 294 slew misses at ss on diode-loaded dout nets
   * - cts-03
     - 2026-12-25
     - (route-02 placement, trial clock tree)
     - clock tree with size balance to the final GDS, own clock checks
     - -0.081
     - -0.22
     - 0.018
     - 0
     - 0 (router), 0 antenna nets
     - skew 0.712 ns, insertion 3.020 ns, clock-pin slew 115 ps
   * - eco-02
     - 2026-12-25
     - (route-02 database)
     - post-route repair round, 71 nets rerouted
     - 0.188
     - 0.00
     - 0.045
     - n/a
     - 0 (router), 1 antenna net
     - 3 slew and 0 capacitance misses at ss
   * - eco-03
     - 2026-12-25
     - (route-02 database, scaled rules)
     - kit update ECO, swap round and second round, partial sign-off
     - -0.132
     - -0.152
     - 0.050
     - n/a
     - 0 (router), 1 antenna net
     - 0 banned cells, 98.94% kept, 20 slew misses
   * - signoff-06
     - 2026-12-25
     - 31e66bf
     - full ``make signoff`` from a clean checkout
     - 0.218
     - 0.00
     - 0.028
     - 0
     - 0 (DRC clean), 1 open net, 0 antenna nets
     - 571,612 um2 of cells, 46.9%, 2 slew and 1 capacitance misses
   * - eco-04
     - 2026-12-25
     - (layout of the signoff-06 flow, scaled rules)
     - kit update ECO, swap round and second round, partial sign-off
     - -0.071
     - -0.074
     - 0.041
     - n/a
     - 0 (router), 2 open nets
     - 0 banned cells, 98.74% kept after the swap round, 9 slew misses
   * - signoff-07
     - 2026-12-25
     - fa24e2b
     - full ``make signoff`` from a clean checkout
     - 0.174
     - 0.00
     - 0.029
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets
     - 590,192 um2 of cells, 47.2%, 1 capacitance miss
   * - post-01
     - 2026-12-25
     - 1c9912f
     - post-route stage on signoff-07's routed database, by hand
     - 0.184
     - 0.00
     - 0.037
     - 0
     - 0 router violations, 0 antenna nets (no GDS)
     - clk_core skew 0.407 ns
   * - signoff-08
     - 2026-12-25
     - 1c9912f
     - full ``make signoff`` of both blocks from a clean checkout; frozen block SIGNOFF PASS
     - 0.184
     - 0.00
     - 0.037
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets
     - 590,772 um2 of cells, 47.2%
   * - eco-05
     - 2026-12-25
     - 8b1484b (on signoff-08's databases, scaled rules)
     - why rerouted ECO nets come back long; round 4 again past RSZ-0074
     - 0.098
     - 0.00
     - 0.051
     - n/a
     - 0 (router), no GDS
     - 24 nets routed in round 4
   * - eco-06
     - 2026-12-25
     - 8b1484b, 19cb367 (on the signoff-09 trial's databases, scaled rules)
     - ECO rounds 1 to 4 with three slew misses left; round 5 with the driver buffer
     - 0.300
     - 0.00
     - 0.050
     - n/a
     - 0 (router), no GDS
     - 0 slew and capacitance misses after round 5
   * - signoff-09
     - 2026-12-25
     - 8b1484b (frozen), 19cb367 (updated)
     - trial ``make signoff`` of both blocks on signoff-08's stages up to routing; frozen SIGNOFF PASS, updated block see record
     - 0.175 (frozen), 0.016 (updated, scaled rules)
     - 0.00
     - 0.029, 0.041
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets, both blocks
     - 590,270 um2 (frozen), 589,520 um2 (updated)
   * - signoff-10
     - 2026-12-25
     - 6fe109f (release 1.0)
     - clean ``make signoff`` of both blocks from an empty build, then ``--release`` on both; frozen and updated SIGNOFF PASS
     - 0.175 (frozen), 0.016 (updated, scaled rules)
     - 0.00
     - 0.029, 0.041
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets, both blocks
     - 590,266 um2 (frozen), 589,515 um2 (updated)
   * - post-02
     - 2026-12-25
     - 756ce2a (on signoff-10's route.odb)
     - post-route stage and final; dout buffers over the load target back to ``buf_4``
     - 0.175
     - 0.00
     - 0.029
     - n/a
     - 0 (router), 0 antenna nets
     - worst dout load 16.897 fF
   * - signoff-11
     - 2026-12-25
     - 756ce2a
     - clean ``make signoff`` of both blocks: every check passed; frozen and updated SIGNOFF PASS; no release runs
     - 0.175 (frozen), 0.095 (updated ECO round 2, scaled rules)
     - 0.00
     - 0.029, 0.041
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets, both blocks
     - 590,261 um2 (frozen); worst dout load 16.897 fF
   * - post-03
     - 2026-12-26
     - 756ce2a and the change (on signoff-11's route.odb)
     - post-route stage and final; SRAM pin nets dropped get guides of their own
     - 0.174
     - 0.00
     - 0.029
     - n/a
     - 0 (router), 0 antenna nets
     - worst SRAM input load 12.296 fF (56.694 fF before)
   * - compact-01
     - 2026-12-26
     - 1d979e9
     - compact derivative, placement; default mapping of ``u_fine``
     - -1.999
     - -15.40
     - 0.112
     - 0
     -
     - 41,398 cells, 392,755 um2
   * - compact-02
     - 2026-12-26
     - ae56224
     - compact derivative, placement and trial clock tree
     - -0.069 (placed), -0.19 (tree)
     - -0.33, -0.40
     - 0.112, 0.05
     - 0
     -
     - 43,642 cells, 62.6% at placement
   * - compact-03
     - 2026-12-26
     - b951276
     - compact derivative, route stage stopped at global route
     -
     -
     -
     - 148 (lane band)
     -
     -
   * - compact-04
     - 2026-12-26
     - b43af59 to 4c36c4e
     - compact derivative, route stage stopped at its timing gate after global route
     - -0.472 (global route)
     - -0.96
     - -0.096
     - 0
     -
     - fine channel 230 um, lane band 251 um
   * - compact-05
     - 2026-12-26
     - 347ef6a and trial settings
     - compact derivative, four trials to the route stage's timing gate, none passed
     - -0.82 to -1.41 (global route)
     -
     - -0.05 to -0.50
     - 0
     -
     - tree partitions span macro rows
   * - compact-06
     - 2026-12-26
     - 645c62d and the change
     - compact derivative, clock loads kept on their side of the macros, route stage stopped at its gate
     - -0.60 before, -1.167 after repair (global route)
     - -7.95
     - -0.324
     - 0
     -
     - registers 1.97 to 2.83 ns at global route
   * - compact-07
     - 2026-12-26
     - 0216819 and trial settings
     - compact derivative, timing-driven placement and region-aware tree, stopped in the repair at global route
     - -0.43 before repair (global route)
     -
     - -0.10
     - 0
     -
     - +0.19 ns after the tree's repair
   * - rebuild-01
     - 2026-12-26
     - 53183ec
     - both released blocks rebuilt from an empty build: frozen SIGNOFF PASS, every own check passed; updated block see its record
     - 0.174 (frozen), 0.062 (ECO round 2)
     - 0.00
     - 0.029, 0.041
     - 0
     - 0 (DRC and LVS clean, frozen)
     - 590,254 um2 (frozen)
   * - compact-08
     - 2026-12-26
     - 0216819 and trial settings (kept in 3a9bcfe)
     - compact derivative, trials from compact-07's placement: delay-cell balance of the tree, 1,000 um wire cap at global route; route gate passed, detailed route converged
     - +0.157 (global route)
     - 0.00
     - -0.115
     - 0
     - 0 violations (detailed route)
     - clk_core 2.695 to 3.099 ns at placement
   * - signoff-12
     - 2026-12-26
     - 4bf97f5
     - release 1.1 run: clean ``make signoff`` of the three levels; frozen and updated SIGNOFF PASS with every own check, ``--release`` on both; compact stopped in its post-route stage
     - 0.174 (frozen), 0.062 (updated)
     - 0.00
     - 0.029, 0.041
     - 0
     - 0 (DRC and LVS clean, frozen and updated)
     - 590,254 um2 (frozen)
   * - compact-09
     - 2026-12-26
     - 1c9c948 (from signoff-12's routed compact database)
     - compact derivative to GDS, views and hand-off folder: SIGNOFF FAIL, 26 passed (antenna, clocks, electrical failed); own clock check failed
     - 0.528
     - 0.00
     - 0.025
     - 0
     - 0 (DRC and LVS clean)
     - 599,087 um2, 66.1% of the core
   * - compact-10
     - 2026-12-26
     - cab4f60, 1a36b7a, 59a9916 (trials on compact-09's routed database)
     - post-route stage and clock trim, four trials, no sign-off; the last routed clean with clk_core 2.646 to 3.162 ns and 13 root-net slew pins left
     - 0.528
     - 0.00
     - 0.043
     - 0
     - 0 violations (detailed route), 0 antenna nets
     - tree stage trial: 2.506 to 2.919 ns at placement, 278 delay cells
   * - signoff-13
     - 2026-12-26
     - 59a9916
     - clean ``make signoff`` of the three levels: frozen SIGNOFF PASS with every own check; updated ECO closed in round 2 at +0.062 ns as in signoff-12, sign-off not run (make stopped at 00:00 to land); compact SIGNOFF FAIL only on pending rows with nothing under them (antenna, clk_fab port skew now pass), electrical open (14 slew pins), own clock check failed (3.488 ns)
     - 0.174 (frozen), 0.295 (compact, post-route stage)
     - 0.00
     - 0.029 (frozen), 0.003 (compact, post-route stage)
     - 0
     - 0 (DRC and LVS clean, frozen and compact)
     - 590,254 um2 (frozen)
   * - compact-11
     - 2026-12-26
     - ca5a5e2 (clock detour ratio 1.5 in a scratch clone, on signoff-13's routed derivative)
     - post-route stage and clock trim: latest clk_core sink 3.389 ns against 3.488; not committed
     - 0.306
     - 0.00
     - 0.003
     - 0
     - 0 violations (detailed route), 0 antenna nets
     -
   * - compact-12
     - 2026-12-27
     - 59a9916 and c2e305a (trials on signoff-13's tree and post-route database)
     - first global route in five ways, then the route stage to its global route and the clock trim session; resistance-aware mode kept (c2e305a): root nets within 1.19 times their span, clk_core 2.615 to 3.020 ns at global route
     - 0.087 (global route)
     -
     - 0.050 (global route)
     - 0
     -
     -
   * - signoff-14
     - 2026-12-27
     - c2e305a
     - clean ``make signoff`` of the three levels: frozen SIGNOFF PASS with every own check; updated SIGNOFF PASS with every own check (ECO closed in round 2 at +0.062 ns, as in signoff-12); compact SIGNOFF FAIL (slack: hold -7.9 ps at tt on one path; electrical open: 2 slew pins), own clock check failed (2.411 to 3.245 ns, 0.834 ns)
     - 0.174 (frozen), 0.399 (compact)
     - 0.00
     - 0.029 (frozen), -0.008 (compact, tt)
     - 0
     - 0 (DRC and LVS clean, frozen and compact)
     - 586,685 um2 cell area (compact)
   * - compact-13
     - 2026-12-27
     - 1671ec3 (a) and 55a512d (b), trials on signoff-14's routed derivative
     - post-route stage, clock trim and final stage; own clock check 2.548 to 3.100 ns, 0.552 ns (a); ``signoff run --only slack,clocks,electrical,corners``: no miss
     - 0.399
     - 0.00
     - 0.038
     - 0
     - 0 violations (detailed route), 0 antenna nets
     -
   * - signoff-15
     - 2026-12-27
     - aad694d (``make signoff``), 4018994 (configuration and record of the derivative's record run and the release runs)
     - clean ``make signoff`` of the three levels: frozen SIGNOFF PASS with every own check; updated SIGNOFF PASS with every own check (ECO closed in round 2 at +0.062 ns, as in signoff-12 to signoff-14); compact: every own check passed, ``make signoff``'s sign-off FAIL only on aad694d's stale pending rows, SIGNOFF PASS (29) with 4018994's configuration on the same build; ``--release`` PASS on all three (30, 31, 30 checks): release 1.2
     - 0.174 (frozen), 0.399 (compact)
     - 0.00
     - 0.029 (frozen), 0.038 (compact)
     - 0
     - 0 (DRC and LVS clean, three levels)
     - 587,063 um2 cell area (compact)
   * - compact-14
     - 2026-12-27
     - c2e305a and d931528 (trials on signoff-14's routed derivative)
     - cause of signoff-14's root net on met1 and met2 read (the antenna round's route of a clock net on its own); post-route stage with the fix: 2.411 to 3.102 ns at c2e305a's settings; at d931528's, final stage, own clock check 2.549 to 3.101 ns, 0.553 ns, and 19 sign-off checks pass
     - 0.399
     - 0.00
     - 0.038
     - 0
     - 0 violations (detailed route), 0 antenna nets; DRC and LVS clean (d931528)
     -
   * - ci-01
     - 2026-12-27
     - 3b9e0db (before), e9724bc (after)
     - ``.ci/run`` from fresh clones with an empty ``HOME``: 33:18 one part after the other, 23:56 with the function groups and both levels side by side; the compact derivative's global placement (21 to 23 minutes) sets the floor
     -
     -
     -
     -
     -
     -

   * - compact-eco-bench-01
     - 2026-12-27
     - 7b654ea
     - function checks of ``mcor_compact_eco`` (patched RTL and bench): design, bench, coverage and mutants PASS; the patched bench fails on the released result unit
     -
     -
     -
     -
     -
     -
   * - compact-eco-01
     - 2026-12-27
     - ec0d9e0 to 24853f0 (stand-in base: signoff-14's routed derivative with five spare clusters added in a scratch build)
     - ``make compact-eco``: patch found by function and proved on 262,144 patterns, 21 spare cells, 0 route violations, 0 antenna nets, no instance changed; probe of the frozen layers (an mcon via counts on li1)
     -
     -
     - 0.149 (leaf's data pins, fast)
     -
     - 0 violations
     -
   * - compact-15
     - 2026-12-27
     - 33d374d (``make signoff-compact``, fresh clone, empty build)
     - derivative with 43 spare clusters to sign-off: spare checks pass; SIGNOFF FAIL 27 passed (clocks, electrical); own clock check 3.649 ns, 1.171 ns at 1,284 pins (a root net on met1/met2 after the incremental route); SRAM pin 40.8 fF
     - 0.028
     - 0.00
     - 0.022
     - 0
     - 0 (DRC and LVS clean)
     - 600,430 um2 cell area
   * - compact-eco-02
     - 2026-12-27
     - 54e8237 (ECO), 6fff0ed (configuration), on compact-15's database
     - ECO and first sign-off of ``mcor_compact_eco``: SIGNOFF FAIL 26 passed (frozen li1 via changes, electrical on long ECO nets, compact-15's clock misses; record); equivalence, bench, gate-level simulation, DRC, LVS pass
     -
     -
     - 0.083 (leaf's data pins, fast)
     - 0
     - 0 (DRC and LVS clean)
     -
   * - compact-16
     - 2026-12-27
     - 7eba15e (trial from compact-15's stitched database)
     - route stage with clock guides kept and SRAM pin nets held: setup +0.047 ns and hold +0.044 ns at global route; stopped in the third antenna round on a range error in the router's full global route
     - 0.047 (global route)
     - 0.00
     - 0.044 (global route)
     - 0
     -
     -
   * - ci-02
     - 2026-12-27
     - 1614b65, c1b549d
     - ``.ci/run`` from fresh clones with an empty ``HOME`` after the spare cells and the ECO level's function checks joined CI: 20:04 at 1614b65 beside a 6-thread route run, 16:50 at c1b549d beside a 4-thread ECO run; the compact part (with placement repair, spare cells and detailed placement for the floorplan check) sets the time
     -
     -
     -
     -
     -
     -
   * - compact-eco-03
     - 2026-12-27
     - e60bb28 (``make compact-eco`` on compact-15's database)
     - ECO with spare buffers on long nets: 34 spare cells, 62 nets, 0 route violations, 1 antenna net; ``--only antenna,electrical,equiv,slack,frozen``: equivalence and slack pass, only the base's clock pin over the slew limit, li1 60 changes (11 of 222 via landings outside the cells' li1); scan shift passes
     - 0.023
     - 0.00
     - 0.022
     - 0
     - 0 violations, 1 antenna net
     -
   * - compact-17
     - 2026-12-27
     - ab2133a (continuation from compact-15's clock tree)
     - route stage with clock guides kept (72 nets), the clock cells held for the repair's legalization and hand-made guides for one antenna buffer: 0 antenna nets, 0 violations; sign-off passes but for compact-15's stale pending rows; own clock tree check 3.254 ns at 103 pins and skew 0.638 ns (a root net taken onto met2 by the diode rounds)
     - 0.307
     - 0.00
     - 0.027
     - 0
     - 0 (DRC and LVS clean)
     -
   * - compact-18
     - 2026-12-27
     - 055d0c5 (continuation from compact-15's clock tree)
     - clock nets keep their guides through the diode rounds: route stage 0 antenna nets, 0 violations; SIGNOFF PASS, 29 checks; clk_core 2.604 to 3.111 ns, skew 0.507 ns; every own check passes
     - 0.331
     - 0.00
     - 0.034
     - 0
     - 0 (DRC and LVS clean)
     -
   * - compact-eco-04
     - 2026-12-27
     - fa6e6af (``make compact-eco`` on compact-15's database)
     - ECO with buffer stages held by the gate area they end on: 4 nets over the antenna rule after routing, each mended by a spare diode, 0 left; ``--only antenna,electrical``: antenna passes (only the stale pending row fails), only the base's clock pin over the slew limit; 15 of 289 via landings outside the cells' li1; scan shift and floorplan pass
     -
     -
     - 0.083 (leaf's data pins, fast)
     - 0
     - 0 violations, 0 antenna nets
     -
   * - compact-eco-05
     - 2026-12-27
     - a144abd (``make compact-eco`` on compact-15's database)
     - ECO with the li1 landing step: 9 mcon vias moved, 214 of 214 landings within the cells' li1 (11 outside in compact-eco-03), own base layer check PASS; ``--only drc,lvs,routing,antenna,frozen``: DRC, LVS and routing PASS, antenna (1 net) and frozen li1 (60 nets) open as before
     -
     -
     - 0.083 (leaf's data pins, fast)
     - 0
     - 0 (DRC and LVS clean), 1 antenna net
     -
   * - compact-eco-06
     - 2026-12-27
     - dde2adf (``make signoff-compact-eco`` on compact-17's database)
     - ECO with the landing step: 3 of 17 via moves dropped for router markers, 5 of 348 landings outside the cells' li1; SIGNOFF FAIL 28 passed (parasitics: 3 nets whose via had been put back, partial; record: stale row), frozen li1 open (77); equivalence, bench, gatesim, DRC, LVS, antenna, clocks, electrical pass; own clock tree check on the base's 3.254 ns
     - 0.307
     - 0.00
     - 0.027
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets
     -
   * - compact-eco-07
     - 2026-12-27
     - 1f4860a (``make signoff-compact-eco`` on compact-18's database)
     - ECO on the signed-off derivative: SIGNOFF OPEN, 29 passed, open only on the frozen item layer/li1 (114, a tool row); every own check but the base layer check (29 of 422 landings outside) passes; new sinks within 2 ps of their prediction
     - 0.331
     - 0.00
     - 0.034
     - 0
     - 0 (DRC and LVS clean), 0 antenna nets
     -
   * - fabreset-01
     - 2026-12-28
     - 637e81c (old RTL against the new bench), d0a099f and 0097a5d
     - function checks of the fab reset repair: the old RTL fails ``test=reset_fab_hold`` (10 failures); with the repair bench 16 of 16, coverage 99.77% of lines, 99.46% of branches, mutants 30 of 30 and 20 of 20; latency 6,686 cycles; no layout
     -
     -
     -
     -
     -
     -
   * - signoff-16
     - 2026-12-28
     - 0097a5d
     - clean ``make signoff`` of the four levels after the fab reset repair: frozen SIGNOFF PASS (29) but own clock tree checks fail (3.308 ns, skew 1.203 ns: root nets on met1 and met2 from the first global route); updated FAIL (frozen clock tree, port skew); compact FAIL (hold -5 ps at ff, clock slew 165.5 ps at 7 pins, spare cell in a pin strip, own skew 0.678 ns); compact ECO FAIL
     - 0.284
     - 0.00
     - 0.015
     - 0
     - 0 (DRC and LVS clean)
     -
   * - signoff-17
     - 2026-12-28
     - ab000f2
     - ``make signoff``, stopped after the frozen block's route stage: root clock nets off met1 and met2, but clk_core still 2.058 to 3.211 ns (a 1.8 mm root net and a clkbuf_8 over 1.5 mm unsplit); CI passed at ab000f2 in 18 min 39 s
     - 0.125 (global route)
     -
     - 0.050 (global route)
     - 0
     - 0 violations (detailed route), 0 antenna nets
     -
   * - signoff-18
     - 2026-12-28
     - 666309d
     - ``make signoff`` (frozen part stopped after its tree stage): derivative SIGNOFF FAIL, 28 passed, only the clock slew at typical (23 pins at 162.7 ps behind three gate copies), every own check passes, clk_core 2.423 to 2.963 ns; its ECO SIGNOFF FAIL on the same item, frozen open on the li1 tool row, new flops 2.842 ns against 2.837 predicted, own base layer check 12 of 239 outside
     - 0.444
     - 0.00
     - 0.029
     - 0
     - 0 (DRC and LVS clean)
     -
   * - signoff-19
     - 2026-12-28
     - 286a1d6
     - ``make -j2 signoff-frozen signoff-eco``: frozen SIGNOFF PASS, 29 checks, clk_core 2.202 to 2.664 ns (skew 0.462 ns: own margin of 0.45 ns missed); updated block: see its record
     - 0.406
     - 0.00
     - 0.035
     - 0
     - 0 (DRC and LVS clean)
     -
   * - compact-19
     - 2026-12-28
     - 830eafc (signoff-18's placement of the derivative)
     - tree and route stages with the gate copies at the centre of their registers; post-route stage running at landing: no register clock pin over 230 ps at slow on the route stage's extraction (23 in signoff-18), worst 224.7 ps
     - 0.095 (global route)
     -
     - 0.054 (global route)
     - 0
     - 0 violations (detailed route), 0 antenna nets
     -
   * - ci-03
     - 2026-12-28
     - 208962a
     - ``.ci/run`` from a fresh clone with an empty ``HOME``, beside signoff-20's back end: every part passed in 20 min 49 s (1,249 s)
     -
     -
     -
     -
     -
     -
   * - signoff-20
     - 2026-12-28
     - 208962a (``make signoff``), 9773a08 (pending rows and recorded figures)
     - clean ``make signoff`` of the four levels with the repaired RTL: frozen SIGNOFF PASS (29), updated SIGNOFF PASS (30, ECO in two rounds), derivative and sequence number ECO FAIL only on stale pending rows (830eafc closed the clock slew miss: 132.9 ps); own misses: one SRAM pin driven from 68 um (frozen, updated), 16 of 251 li1 landings (ECO); release runs on the same build in the Releases section
     - 0.315 (frozen), 0.113 (updated), 0.401 (compact)
     - 0.00
     - 0.014 (frozen), 0.051 (updated), 0.028 (compact)
     - 0
     - 0 (DRC and LVS clean, four levels)
     - 592,970 um2 (frozen), 594,498 um2 (compact) cell area
   * - route-04
     - 2026-12-29
     - 208962a with ``route_hold_sram_pin_nets`` 1 (signoff-20's frozen tree, 4 threads)
     - frozen route, post-route and final stages with the SRAM pin nets held through the repair at global route: every SRAM input driven from within 40 um (one at 68 um in signoff-20); own SRAM pin check only
     - 0.281 (flow's extraction)
     - 0.00
     - 0.028 (flow's extraction)
     - 0
     - 0 violations (detailed route), 0 antenna nets
     -
   * - ci-04
     - 2026-12-29
     - 720b132
     - ``.ci/run`` from a fresh clone with an empty ``HOME``, beside signoff-21's front end: every part passed in 20 min 28 s (clone 03:29:43, last line 03:50:11 UTC; function 7 min 3 s, mcor 3 min 43 s, compact 20 min 28 s)
     -
     -
     -
     -
     -
     -
   * - clock-paths-01
     - 2026-12-29
     - 012ed64 (script) on signoff-20's frozen build (208962a)
     - timing of release 1.3's routed tree with and without the constraints' clock port driving cells and derates, three corners: the timing models' clock tree paths are the tree without both, and at the slow corner the ``buf_4`` gives 0.37 ns and the derate 0.11 to 0.13 ns of the 0.48 to 0.50 ns gap
     -
     -
     -
     -
     -
     -

Area gives the synthesized cell count and area, or the core utilization after
repair. place-06 was a trial of the place-07 mapping in a scratch build
(WNS -0.055 ns, TNS -0.42 ns with no setup margin in repair) and has no
record of its own.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Levels signed off
     - Notes
   * - 1.0 (first naming, withdrawn)
     - 1c9912f
     - signoff-08
     - frozen block only
     - the updated block ended at -0.131 ns of setup after three ECO rounds
   * - 1.0
     - 6fe109f
     - signoff-10
     - frozen and updated blocks (``--release`` 29 and 30 checks)
     - one dout pin at 22.004 fF, 4 aF over the frozen block's 22 fF
       margin, passed by the own check's rounding (fixed in 756ce2a)
   * - 1.1
     - 4bf97f5
     - signoff-12
     - frozen and updated blocks (``--release`` 30 and 31 checks)
     - the compact derivative is not signed off (compact-09; its clean run
       signoff-13 at 59a9916 still misses its clock limits and 14 slew
       pins, ``signoff/pending``)
   * - 1.2
     - 4018994
     - signoff-15
     - frozen block, updated block and compact derivative (``--release`` 30, 31 and 30 checks)
     - the first release of the compact derivative; ``make signoff`` ran at
       aad694d, and 4018994 takes the derivative's stale pending rows out,
       with which its sign-off in ``make signoff`` failed, and commits its
       recorded figures; no build input differs
   * - 1.3
     - 9773a08
     - signoff-20
     - frozen block, updated block and compact derivative with spare cells (``--release`` 30, 31 and 30 checks)
     - the repaired RTL (fab reset repair) at every level; ``make signoff``
       ran at 208962a, and 9773a08 takes out the pending rows under which
       nothing failed any more and commits the recorded figures; no build
       input differs. ``mcor_compact_eco`` is not released (its ``tool:``
       row for li1 stays open). Own misses: one SRAM input driven from
       68 um (frozen and updated), 16 li1 landings (``mcor_compact_eco``).
       The first release runs, four side by side, ran out of memory in the
       routing check; the frozen block and the derivative were run again
       one after the other
