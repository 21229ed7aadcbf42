MCOR design review
==================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second review of the
plan found five more cases. The closure of the frozen block found the
flow faults in the third table. Each row gives the failing case, its severity, the
fix in the specification (or the reason for none), and the bench run or flow
run that covers it. Bench runs are named by their plusargs (see the test plan
in the testbench's README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - TEMPLATE, TILE 1, TILE 2 back to back. Tile 2's gray beats arrive about
       250 cycles after tile 1 ends, before fine 1 has read tile 1's rows
     - serious
     - Owner bit on every buffer from the start of loading to its last use.
       A fine pass starts only when its coarse pass is done, its TILE ended
       well and its gray plane is complete
     - ``test=sequence``, ``test=backpressure``
   * - R2
     - CONFIG A, TEMPLATE A, TILE 1, CONFIG B, TEMPLATE B, TILE 2. Job 1
       finishes with B's thresholds, count, sums and origin
     - serious
     - Job descriptor latched at the TILE header and carried with the job
     - ``test=workload``, ``test=sequence``
   * - R3
     - One top-8 list serves coarse 2 and fine 1. Coarse 2 drains into the
       list while fine 1 still takes survivors from it
     - serious
     - The finished list is copied into the survivor register, and the next
       pass drains only after the copy
     - ``test=sequence``
   * - R4
     - A flat template gives ``num = 0`` everywhere and passes any threshold.
       An incumbent with NCC -0.8 beats a later +0.7 because only squares are
       compared
     - serious
     - No winner at the start; only offsets with ``num > 0`` and ``varM > 0``
       are eligible; a job without one reports NO_FIT
     - ``test=content``
   * - R5
     - The 512x32 macro has ``addr1[6:2]`` and ``csb1`` on its right edge,
       so a macro flush with the east edge loses port 1
     - serious
     - True pin table in the plan, 60 um from the core edge on every used
       side, port-1 addresses driven from the channel side
     - floorplan check in CI, global route
   * - R6
     - The coarse pass started before the TILE was known to be good, with no
       way to cancel it. A TILE with an early ``tlast`` was completed by the
       next TILE's beats
     - serious
     - Only a well-formed end makes a job final. The provisional coarse pass
       is dropped with its buffers on a bad end or a fab reset
     - ``test=malformed``, ``test=reset_fab``
   * - R7
     - A core reset in mid-packet makes the parser read payload as a header.
       A fab reset that clears pointers asynchronously while the core reads
       gives mixed beats or a jumping Gray pointer
     - serious
     - Pointers are reset only by the core reset. Ingest drops to the next
       ``tlast`` after a core reset alone. A fab reset alone flushes by a
       synchronized request and acknowledgement, once the parser has taken
       every stored beat, so only the packet cut at the port is dropped
     - ``test=reset_core``, ``test=reset_fab``, ``test=reset_sweep``,
       ``test=reset_fab_hold``
   * - R8
     - TEMPLATE B ends at beat 40 after its sign plane replaced the sign
       register; the next TILE runs on a mixture
     - serious
     - CONFIG staged and committed at a good end with range checks. A
       TEMPLATE header clears the current template. A TILE without a valid
       CONFIG and template gets ERROR 4
     - ``test=malformed``
   * - R9
     - Job 9 overwrites tag 1's record on port 0 while a READBACK of tag 1
       reads it on port 1
     - serious
     - The old tag is removed before the first write and the new tag
       installed after the last; a slot is never read while written; a
       record is visible only after its MATCH
     - ``test=readback``
   * - R10
     - A registered ``m_res_tready`` takes a word twice
     - minor
     - ``m_res_tready`` drives the output register's load enable directly
     - ``test=backpressure``
   * - R11
     - The MATCH coarse score was undefined for a winner away from its
       survivor
     - minor
     - It is the score of the survivor whose neighbourhood gave the winner
     - model comparison in every run
   * - R12
     - ``set_max_delay -datapath_only`` is not an OpenSTA option
     - minor
     - ``-ignore_clock_latency`` with ``set_false_path -hold``
     - ``signoff run --early`` in CI
   * - R13
     - An SRAM output pin drives about 28 fF, and a rotator behind the
       half-cycle read leaves about 0.5 ns
     - minor
     - Capture registers beside both ports' pins; rotator in the next cycle
     - placed timing (estimate, typical-only SRAM view)
   * - R14
     - Out-of-range CONFIG, fewer survivors than the count and a core reset
       during a result packet had no stated outcome
     - minor
     - ERROR 3, a survivor count in each MATCH and record, and a cut packet
       without ``tlast``
     - ``test=malformed``, ``test=content``, ``test=reset_core``
   * - R15
     - A 32-input count tree behind the window fan-out misses the cycle by
       about 1.8 ns
     - minor
     - Two 16-bit counts in one stage, their sum and the accumulation in the
       next
     - placed timing at the slow corner
   * - R16
     - About 4,600 to 5,200 full adders among 45,000 instances leave the
       ECO's 85% placement figure little slack
     - minor
     - Full-adder, xor3 and xnor3 cells counted at the first synthesis; the
       select multiplier is narrowed first if they pass about 10%
     - synthesis cell report
   * - R17
     - The farthest ``clk_core`` sinks are about 3.2 mm from the pin, and an
       extra gate level costs 0.45 to 0.67 ns of the 3.2 ns cap
     - minor
     - Those sinks are ungated, or their gate replaces a buffer level
     - ``make check-clock-tree`` and the sign-off clocks check; met with
       gate copies as leaf drivers (signoff-04: 2.94 ns, 0.598 ns of skew)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tiles 1 and 2 back to back with eight survivors each. Coarse 2 ends
       while fine 1 is on its third survivor, and the copy into the survivor
       register replaces survivors 4 to 8
     - serious
     - The list is copied only when the previous job has left the fine,
       select and result units. Until then the list is held and the next
       pass waits
     - ``test=sequence``
   * - S2
     - TEMPLATE A ends well, TEMPLATE B fails in its gray plane. A is still
       valid, but the single sign register holds B's sign plane
     - serious
     - A TEMPLATE header clears the current template. TILEs before the next
       good TEMPLATE end get ERROR 4. Jobs already bound continue
     - ``test=malformed``
   * - S3
     - TEMPLATE A, TILE 1, TEMPLATE B, TEMPLATE C. C's gray beats change
       slot 0's sums while select still uses them for job 1
     - serious
     - The template's pixel sum and sum of squares are latched into the job
       descriptor at the TILE header
     - ``test=sequence``
   * - S4
     - A row of equal peaks fills the list, an isolated weaker peak is
       dropped, and the next row's stronger peaks then suppress the listed
       ones. The list ends with free places and without the real peak
     - serious
     - Peaks are local maxima of the 8-neighbourhood with a raster tie-break,
       decided from three buffered rows. A listed entry is never removed
     - ``test=content``
   * - S5
     - ``rst_fab_n`` falls just before a ``clk_fab`` edge while the input
       register holds a beat. The asynchronous clear of the valid flop
       changes the pointer increment inside its setup window
     - serious
     - The fab reset acts synchronously on every register that feeds the
       write pointer; only the ``tready`` register is cleared at once. A beat
       counts only if the ``s_axis_tready`` register was high at the edge
       that took it. The flush request is raised after writes have
       stopped
     - ``test=reset_sweep``, ``test=reset_fab_hold``, the crossing proof

Closure findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Every repair before routing saw wires lighter than the kit's
       extraction. The platform's values read the placement capacitance of
       nets over 100 um 15.6% light and their global-route wire delay 30.7%
       short, and 3,818 slew misses appeared only after extraction
       (eco-01)
     - serious
     - Placement and global-route values fitted to the kit's extraction
       of route-02, sourced by every stage that repairs. The 25% repair
       margins stay, because the capacitance error of long nets still has
       a standard deviation of about 25%
     - place-10
   * - C2
     - One buffer drove ``addr1`` of both template macros across the fine
       channel (3.47 ns), and SRAM address pins ran to 1.4 ns at the slow
       corner. The 12% more wire capacitance of the kit update would put
       more of them over 1.0 ns and 27.56 fF
     - serious
     - A buf_4 12 um outside the macro for every SRAM input, and for every
       dout pin without a single near load. Pins held to 0.8 ns and 22 fF by
       ``make check-sram-pins``
     - place-10 (inputs 28 to 0 over 0.8 ns, dout loads 17 to 1 over
       22 fF), signoff-06
   * - C3
     - Diodes that find no free site beside their gate join the net on
       another piece of metal and protect nothing. Repair kept adding them,
       and two nets stayed over the antenna ratio (701.6 and 477.2 against
       400). At global route such diodes loaded nine dout nets until 294
       pins missed slew
     - serious
     - Two diode passes at global route, before the timing repair so that
       it sees their load. After detailed routing, two diode rounds and
       then a buf_6 in front of every gate still over the rule
     - route-03, signoff-06
   * - C4
     - The clock tree met 0.6 ns of skew with 2 ps to spare (signoff-04)
       and missed it routed again (0.637 ns, signoff-05). One root buffer
       drove the whole first level, and the step that weakened early
       branches put the latest registers behind weakened buffers
     - serious
     - Four root buffers at the pin, no dummy loads, branch buffers at the
       centre of their loads, leaf nets split for slew, far SRAM pins
       buffered at the pin, and no weakening or size balance (cts-03 showed
       that balancing by size on long wires reads later once routed)
     - cts-03, signoff-06, ``make check-clock-tree-margin``
   * - C5
     - The kit update's 12% more capacitance costs 0.32 ns of setup on
       route-02's worst path (+0.189 to -0.132 ns), and replacing its 504
       xor3 and xnor3 cells with xor2 pairs costs 1.21 ns more before
       repair
     - serious
     - The frozen block's clock-tree and global-route repair keep 0.3 ns
       of setup in hand. The ECO repairs after the swap and again on the
       extraction of the routed swap. No RTL change, because the loss sits
       on the drive of the new cells and the detours of their rerouted
       nets, which an ECO can size
     - ``scripts/kit_cost.tcl`` on route-02, eco-03
   * - C6
     - The post-route repair repaired antennas before its edits (633
       diodes), which ripped 2,556 nets, and it sized cells on wire-load
       models because the SPEF gave the resizer no wire model. Its detailed
       route stalled at 13 shorts after two hours
     - minor
     - Estimate before reading the SPEF, lock unchanged cells, rip only the
       nets whose pins changed, and repair antennas after the patch is
       routed
     - eco-02 (71 nets rerouted, 0 violations, 35 minutes at 4 threads)
   * - C7
     - The input FIFO proof was a 44-step bounded check, shorter than one
       flush and recovery (75 to 90 steps)
     - minor
     - An unbounded proof (PDR) over any number of flushes and core
       resets, with the handshake bounds proven and reached by covers
     - ``make formal``, ``make formal-selftest``
   * - C8
     - The clock tree missed its 0.45 ns skew margin (0.476 ns, signoff-07)
       on two SRAM clock pins that the extraction puts ahead of every
       register (``u_template0.u_macro/clk0`` 2.152 ns,
       ``u_template1.u_macro/clk1`` 2.179 ns, registers from 2.209 ns). The
       tree stage's estimate of the SRAM pins was off from the extraction
       by -0.41 to +0.47 ns, so they cannot be balanced there
     - minor
     - A post-route stage on the kit's extraction puts a ``clkbuf_16`` at
       every SRAM clock pin that arrives before the first register. The
       SRAM read paths keep 3 ns or more of setup slack
     - post-01, signoff-08 (skew 0.407 ns)
   * - C9
     - One dout pin's 14 um net to its buffer was routed on a 180 um loop
       through the crowded met3 band above the macro (49.3 fF against
       27.56 fF, signoff-07), and five more SRAM pin nets read 20 to 57 fF
     - serious
     - The post-route stage drops the wires of every SRAM pin net over
       20 fF on the extraction and routes them again, on guides of their
       own, because the incremental global route kept the old detours.
       Every SRAM pin held to 22 fF by ``make check-sram-pins``
     - post-01, signoff-08 (worst dout load 22.0 fF)
   * - C10
     - Every detailed route on a reloaded routed database (a one-net
       reroute, the post-route stage, the kit update ECO) stopped on
       DRT-1231 at ``u_parser.g_sign_pair[7].u_gate.u_cell_413/CLK``, a
       clock pin that no edit touched. Routing again in the same session
       started from the failed attempt's 1,529 violations and stalled at
       about 1,550
     - serious
     - The route stage's detailed router leaves the pin's clock net cut
       at y = 1,497.3 um, an edge of its first-pass boxes that the pin
       crosses by 5 nm, and a fresh session's box beyond the edge finds no
       access point. Every stage on a routed database now drops the wires
       of a net with such a cut inside one of its pins before its edits.
       The drop list and the fresh session stay as the fallback
     - post-01, signoff-08, post-04 (no restart, the same database)
   * - C11
     - The hand-off timing models counted the constraints' ``buf_4`` on the
       clock ports into every arc: ``clk_core``'s fast clock tree path read
       0.765 ns with it and 0.686 ns without, which would hide hold misses
       at the parent
     - serious
     - The views are written from the constraints without their
       ``set_driving_cell`` commands
     - the views of signoff-08 (the fast view's clock tree path of the
       frozen block reads 0.688 ns)
   * - C12
     - The kit update ECO's repair read closure on its estimate in every
       round and missed it on the extraction (-0.978, -0.357, -0.131 ns,
       signoff-08). The incremental global route detours some rerouted
       nets of the dense u_fine accumulators (a 107 um net routed about
       165 um off its pins, 40 fF estimated and 112 fF extracted), and a
       full global route of the swapped block overflows there. Round 4
       then stopped on RSZ-0074
     - serious
     - Repair rounds on the extraction of the last routed result until no
       miss is left (six at most). Where the resizer stops on RSZ-0074, the
       net is kept as it is and the repair runs again
     - eco-05 (round 4 again: +0.098 ns after routing), eco-06 (a net
       that ``repair_design`` leaves over its slew limit gets a ``buf_8``
       after its driver), signoff-09 and signoff-10 (two rounds, +0.016 ns)
   * - C13
     - The post-route repair kept the placement margins (25%, 0.05 ns) on
       the extraction that sign-off reads. On a database without a miss it
       resized 103 cells and added 33 hold buffers, and routing their 473
       nets took most of the stage's 65 minutes (signoff-08)
     - minor
     - The post-route repair keeps 10% of slew and capacitance margin and
       no hold margin
     - signoff-09 (post-route stage: 25 nets routed, 10.7 minutes at 8
       threads), signoff-10 (12 minutes with the DRT-1231 restart)

Compact derivative
------------------

The plan of the compact derivative (the specification's section of that
name) was reviewed by reading it against the requirements and the released
block's physical plan, with the derivative's synthesis report and limits,
and working its geometry, clock reach and checks through. Rows D1 to D3 were
found while the arrangement was first drawn, and D4 to D10 by that review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the result macro at the east end of the sign row, beside the
       peak list, its 87 signal nets run about 2.7 mm to the result unit in
       the west column, 1.3 mm of it west through the lane band, which
       already carries the 111 broadcast nets of the window and the
       template row
     - serious
     - The result macro stands at the west end of the sign row, above the
       west column, and its nets run about 1.4 mm down that column
     - the derivative's global route, placed timing of the record paths
   * - D2
     - With ``clk_core`` among the result pins in the south-west, the east
       end of the lane band is 3.3 to 3.5 mm and the pocket east of S2 up
       to 4.0 mm from the pin, against 3.2 mm in ``mcor`` with 12% more
       wire capacitance
     - serious
     - The pin stays under the T1 to G2 gap (farthest sinks 2.7 to 3.0 mm)
       and the pocket east of S2 is a soft blockage without flops
     - compact-02 (trial tree on the scaled clock model),
       ``make compact-check-floorplan``, ``make compact-check-clock-tree``
   * - D3
     - The plan's own checks held clock-pin slew at typical to 150 ps,
       which the sign-off command's clock check already judges
     - minor
     - The own clock tree check measures insertion and skew, and pin slew
       only as the released block's 140 ps margin; the constraints set no
       clock-path slew limit
     - ``make check-clock-tree-selftest``, the derivative's sign-off run
   * - D4
     - The first trial tree was read as built by the released rules, yet
       one branch net had 17 loads where branch nets are split above 16.
       The fanout split treats the copies that it makes as first-level
       buffers, so a copy made under a net that was already passed adds a
       load to it (``mcor``'s tree has one such net, ``clkbuf_3_1_0``, with
       17 loads)
     - minor
     - Kept in both levels, so that the released tree is unchanged. The
       derivative's branch split for slew (0.45 ns) catches the heavy
       nets whatever their fanout
     - compact-02
   * - D5
     - The tree's estimate read 0.69 ns of skew and 2.84 ns of insertion on
       placement, and the released block's SRAM pin estimate was off from
       the extraction by -0.41 to +0.47 ns. The post-route stage can delay
       an early SRAM pin but cannot speed up a late one
     - serious
     - Insertion and skew are judged on the extraction of the routed
       derivative before its arrangement is taken as fixed
     - compact-03 and later routed runs, ``make compact-check-clock-tree``
   * - D6
     - The requirements fix the starting utilization at 45%. Within the
       derivative's locked die area of 4.5 mm2 the macros alone fill
       51.8% of the largest core, so no outline of the derivative can
       start at 45%
     - serious
     - Recorded as a departure of the derivative, set by its locked die
       area. The released block keeps its 45% outline
     - none (a limit of the derivative, not a check)
   * - D7
     - The region table gave the lane band only the sign macros' capture,
       but the upper fine row's top edges (T0, G0, G1 in R0) also face the
       band with 96 dout1 bits, five addr1 bits and three clock pins
     - minor
     - The band's row names them, and the band's route is judged with them
     - compact-03 (global route)
   * - D8
     - The plan said the record macro's nets never cross the lane band. In
       R0 at x = 70.38 um its ``addr1[7:4]`` pins (x about 484 um) stand
       above T0 east of the west column, and ``addr1[3:1]`` and ``csb1``
       leave through the R to S0 gap, so about eight nets enter the west
       end of the band
     - minor
     - The plan says so. Those nets are short and end at the band's west
       end
     - compact-03 (global route)
   * - D9
     - The synthesis report counts only the full-adder, xor3 and xnor3
       masters against a 10% bound, while the derivative may hold no
       banned instance at all, and ``clkbuf_1`` and ``dlygate4sd1_1`` can
       only appear at the clock tree or hold repair
     - minor
     - ``make compact-check-banned`` reads all 14 masters from the kit
       update's list and fails on any instance of them in the final
       database. The synthesis report's bound applies to the released
       block's ECO only
     - ``make compact-check-banned``
   * - D10
     - At 24 lanes the coarse pass takes 3,072 cycles and the fine pass
       4,608, which would miss the 7,000-cycle latency goal unless the
       coarse pass overlaps the tile's ingest
     - none
     - No change. The derivative runs the released RTL and stream order
       (the sign plane of a TILE comes first, so the coarse pass runs while
       the gray plane arrives), whose workload run measures 6,686 cycles
     - ``signoff run`` bench figure ``bench_latency_cycles``
   * - D11
     - In the compact outline the clock tree builder's geometric partitions
       span macro rows. A branch buffer in the lane band drives leaves in
       the fine channel round G0, and the latest registers arrive at 3.2 to
       3.75 ns at global route against 2.7 ns in ``mcor`` (found by trial,
       not by the review)
     - serious
     - Branch loads beyond a macro move to a buffer of the same level on
       their side, eight root buffers stand at the pin, and delay cells
       balance the early drivers to within 0.4 ns of the latest sink at
       placement (2.70 to 3.10 ns, compact-08). The post-route stage routes
       again a clock net that the extraction reads over twice its estimate
       (one net, which had put 53 sinks at 3.48 to 3.64 ns, signoff-12).
       Routed on the scaled rules that tree read 2.646 to 3.252 ns, 0.606
       ns of skew (compact-09): its delay cells on the latest paths read
       0.3 to 0.45 ns later than the estimate that the balance worked on.
       The post-route stage now takes out, in a session of its own, the
       delay cells whose sinks the extraction puts after 3.1 ns (compact-10:
       2.646 to 3.162 ns on compact-09's routed database), and the tree
       stage splits root nets over 0.6 ns of slew at placement (288 delay
       cells instead of 1,429). In the clean run signoff-13 the
       tree reads up to 3.488 ns: its latest sinks have no delay cell and
       hang on a root net that the route stage took 4.0 mm round for
       1.65 mm. Every global route of the derivative now runs in the
       router's resistance-aware mode, which orders clock nets first
       (compact-12: root nets within 1.19 times their span, 2.615 to
       3.016 ns at global route). signoff-14 routed the tree at 2.411 to
       3.101 ns, 0.69 ns of skew, and its post-route stage routed one root
       net again on met1 and met2 (up to 3.245 ns). The post-route stage now
       delays the early branches to within 0.5 ns of the latest sink:
       2.548 to 3.100 ns, 0.552 ns, in a trial on signoff-14's routed
       database (compact-13). The root net of signoff-14 left its layers
       in the antenna round, whose route of a net on its own does not hold
       a clock net to the clock layers; such a net now keeps its earlier
       guides (compact-14). Clean run signoff-15: 2.548 to 3.101 ns,
       0.553 ns, in both modes. Closed
     - compact-05, compact-06, compact-08, signoff-12, compact-09,
       compact-10, signoff-13, compact-12, signoff-14, compact-13,
       compact-14, signoff-15, ``make compact-check-clock-tree``
   * - D12
     - The lane band is the derivative's densest region, and the global
       router took scan enable nets of its upper half over the sign row:
       net18915 (23 SCE loads within 454 x 60 um) 2.7 mm long, 2.52 ns of
       slew at its pins; 105 pins over the 1.0 ns limit (found on the
       routed derivative, not by the review)
     - serious
     - The post-route stage routes again, on guides of their own, the
       signal nets that the extraction reads over twice their estimate
       (24 nets on compact-09's database), and splits the nets of strong
       buffers that still read over 0.9 ns (three nets). In signoff-13 no scan
       enable pin is over the limit; 14 pins remain, 13 of them on one SRAM
       output net with twelve diodes of the route stage, routed again after
       the post-route repair. The clock trim session now repairs the slew
       and capacitance misses of its own extraction (compact-12: 14 to 1 on
       signoff-13's database). signoff-14: two pins, both on the root net
       that its post-route stage routed again on met1 and met2 (1.001 ns);
       none in the trial compact-13. Clean run signoff-15: no pin over the
       limit. Closed
     - compact-09, compact-10, signoff-13, compact-12, signoff-14,
       compact-13, signoff-15 (sign-off ``electrical``)
   * - D13
     - After routing, a buffer in front of one gate of a net over the
       antenna rule routes the whole net again, and the 42-gate scan
       enable net of the clock gates came back over the rule at another
       gate in each of three rounds (found on the routed derivative)
     - serious
     - Once nets were routed on their own, a net over the rule gets a
       diode beside each of its gate pins (compact-10: closed in one
       round). signoff-13: no antenna violation
     - compact-09, compact-10, signoff-13 (sign-off ``antenna``)
   * - D14
     - ``clk_fab``'s free registers, the ``s_axis_`` input registers among
       them, arrive about 0.8 ns before its 512 gated word registers, and
       the sign-off command holds port registers to within 0.6 ns of the
       mean of all its sinks: ``u_ingest.in_data[36]`` missed by 48 ps
       (found on the routed derivative)
     - minor
     - The post-route stage puts a delay cell in front of the subtree whose
       sinks all arrive more than 0.45 ns before the mean (one
       ``clkdlybuf4s15_2`` for 98 registers). signoff-13: the port window passes
     - compact-09, compact-10, signoff-13 (sign-off ``clocks``)
   * - D15
     - The derivative's root nets reach branch buffers up to 1.3 mm from
       the pin: the root net of ``clock_root`` gave its loads 1.10 ns of
       slew on the extraction, over the 1.0 ns limit (compact-09, found
       on the routed derivative)
     - serious
     - The tree stage splits root nets whose loads see over 0.6 ns at
       placement (nine in signoff-13). Splitting them after routing moved
       sinks by up to 0.45 ns and was not kept (compact-10).
       In signoff-13 a root net that the route
       stage detoured still gives its load 1.044 ns. With the root nets
       routed first (compact-12) signoff-14's route stage left no root net
       over the limit; its post-route stage routed ``clock_root_split_6_net``
       again on met1 and met2, whose load then read 1.001 ns. The antenna
       round had routed that net on its own after giving it a diode, and
       that route does not hold a clock net to the clock layers; a clock
       net with a new diode now keeps its earlier guides (compact-14: the
       net stayed on met3 and met4). Clean run signoff-15: no root net
       over the limit. Closed; that the router can still take a clock net
       off its layers in the post-route stage's other routes stays in the
       README's open list
     - compact-10, signoff-13, compact-12, signoff-14, compact-14,
       signoff-15 (sign-off ``electrical``)
   * - D16
     - The post-route stage and the clock trim repair hold to zero at the
       slow and fast corners, and their routing moves paths by a few
       picoseconds: signoff-14's derivative missed hold by 7.9 ps at tt
       (which the flow does not time) and 0.9 ps at ff on one scan path
       (found on the routed derivative)
     - minor
     - The derivative's post-route repair keeps 30 ps
       (``post_route_hold_margin``): +0.038 ns at ff and +0.094 ns at tt in
       a trial on signoff-14's routed database, and the same in the clean
       run signoff-15. Closed
     - signoff-14, compact-13, signoff-15 (sign-off ``slack``)

Spare cells and metal-only ECO
------------------------------

The plan's section on spare cells and the metal-only ECO was reviewed by
reading it against the requirements, the derivative's floorplan and its
scan and clock figures, and working the header and record words, the scan
chains, the clock leaf and the cluster budget through it. Its cluster
figures were recomputed and hold (a cluster is 18 cells and 170.2 um2 with
the clock buffer).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A READBACK cannot return the number that its MATCH carried. The
       MATCH of tag 0x05 carries 3 in record word 0, but a READBACK pushes
       its own header and then record words 1 to 16, so word 0 is never
       read, and returning it would change the packet's length
     - serious
     - The number belongs to the port. Record word 0 keeps bits 15:12 at
       zero, and one gating point on the word pushed into the output queue
       covers all three headers, so a READBACK's header carries its own
       number
     - the patched bench's READBACK runs (``test=readback`` and every run
       with READBACK packets) on ``mcor_compact_eco`` (compact-eco-bench-01:
       bench PASS; the released result unit fails on the second header)
   * - E2
     - All four new flops on the nearest chain unbalance the chains: the
       core chains hold 1,127 and 1,128 flops, four on one make 1,132, and
       the nearest chain can be chain 0 on ``clk_fab``
     - serious
     - One flop into each of the four shortest ``clk_core`` chains, at a
       link near the result unit, so the core chains stay within one flop
       of each other
     - the scan shift check of ``mcor_compact_eco`` with its new order
       (compact-eco-02 and compact-eco-07: chains 2, 4, 6 and 7 joined,
       every core chain 1,128 flops, shift passes), and the floorplan
       check's chain clock rule
   * - E3
     - Tied spare flops stop the scan stitch: it takes every instance with
       SCD and Q, traces the spare flop's CLK and SCE to a tie cell and
       stops on two errors a flop
     - serious
     - The stitch leaves spare flops out by their name prefix
     - the derivative's rebuild through the scan stitch (compact-15: 86
       spare flops left out, chains of 1,127 and 1,128 flops)
   * - E4
     - Four new sinks move a leaf by tens of picoseconds: 9.4 fF of clock
       pins and about 15 fF of wire on a ``clkbuf_8`` leaf move its sinks
       by about +47 ps at ss and its slew at typical from 132 to about
       173 ps, against 47 ps of skew margin and the 150 ps clock pin slew
       limit, and a metal-only ECO cannot resize the driver
     - serious
     - A ``clkbuf_4`` in every cluster. The ECO takes a leaf whose figures
       leave room, or gives the flops the spare clock buffer on a branch
       net, and writes the predicted shift before the edit and the
       measured one after it
     - the clock tree check and sign-off of ``mcor_compact_eco``
       (compact-eco-07 on compact-18's database: leaf
       ``clock_split_220_net``, new sinks predicted at 2.745 ns and
       measured at 2.743 to 2.744 ns, insertion 3.111 ns and skew
       0.504 ns, hold on the leaf 0.096 ns predicted and 0.100 ns
       measured; the clock tree check and the command's clocks pass, the
       level is not signed off because of its li1 item)
   * - E5
     - 86 spare flops are on no chain and carry no function, against the
       rules that every cell serves the function and that scan is full
     - minor
     - No change. Spare cells are the back end's ECO resource, placed like
       fill, taps and antenna diodes. The specification counts them apart
       from the design's cells and flops, full scan covers every flop that
       carries function, and a spare flop that takes function joins a chain
     - the specification's spare cell counts, the floorplan check's tie
       rule, the scan shift check of both levels
   * - E6
     - The 250 um reach cannot hold in the strips in front of the macro
       pins (the 61 um strip north of the sign row, the 60 um strip south
       of the lower fine row), where pin buffers stand and no cluster may go
     - minor
     - The reach rule covers the logic areas outside the pin strips, and
       the check reports the farthest cell in the strips
     - the floorplan check (reach, and its note on the strips; compact-15:
       farthest logic cell 222 um, farthest strip cell 644 um)
   * - E7
     - With the sequence number only in a patch, the interface description
       would be wrong for every released level
     - minor
     - The interface description and the specification give bits 15:12 as
       a feature of ``mcor_compact_eco`` alone, and ``eco/`` holds the RTL,
       model and bench changes
     - the interface description's result header table
