# MCOR terrain correlator

MCOR is the map-relative terrain correlator of a lander navigation processor.
It takes a configuration, a 32x32 camera template and an 80x80 rendered map
tile on one 64-bit AXI4-Stream (`s_axis_`, `clk_fab`, 50 MHz) and returns
the template's position on the tile as a short result packet (`m_res_`,
`clk_core`, 78 MHz). A coarse stage runs the sign planes against each other
at 48x48 offsets in an XNOR-popcount lane array and keeps the eight strongest
local peaks. A fine stage computes the normalized cross-correlation of the
gray planes at the 3x3 offsets around each peak and picks the winner by
cross-multiplication. The block is one flat sky130hd level, `mcor`, with
ten SRAM macros.

![Routed layout, run signoff-08](runs/signoff-08.png)

The picture is the routed GDS of the frozen block in run signoff-08 (sign
macros along the north edge, the fine block's six macros in the south-east,
the result macro in the south-west, logic between them and along the west
pins).

## Release 1.0

Release 1.0 is commit 1c9912f: the RTL of 89da760 (frozen), the flow, the
constraints and both sign-off configurations. Run signoff-08 is one
`make signoff` of both blocks from a clean checkout of that commit; its
record is `runs/signoff-08.rst`.

- **The frozen block is signed off**: `signoff run signoff/mcor.toml`
  ended SIGNOFF PASS with 28 checks passed, every own check of the frozen
  block passed, the margins of the late kit update included, and the
  release run (`signoff run signoff/mcor.toml --release`) on the same build
  ended SIGNOFF PASS with 29 checks passed (lock not applicable outside
  the working checkout, where `signoff lock` passes).
- **The updated block (after the late kit update) is not signed off.** In
  the same `make signoff` the kit update ECO left no banned cell and kept
  98.89% of the frozen instances in place, but setup stayed negative after
  three repair rounds (-0.131 ns on one endpoint after round 3), and the
  fourth round stopped on a resizer error (RSZ-0074), so `make signoff`
  ended in an error before
  the updated block's own sign-off. Rounds 2 and 3 were finished and judged
  by hand from that run's build, round 3 with `signoff run
  signoff/mcor_eco.toml --release`, which ended SIGNOFF FAIL with 28 checks
  passed, failing on setup and on the record check (no updated figures
  were recorded). Those misses stood in `signoff/pending` at that commit.

## Since release 1.0

The flow at commit 19cb367 closes what release 1.0 left open, in the trial
run signoff-09 (`runs/signoff-09.rst`). That trial started from a build
folder that held signoff-08's results up to the route stage, whose inputs
had not changed, so it is not the clean run that a release needs:

- the frozen block again ended SIGNOFF PASS (28 checks) with every own
  check passing (setup +0.175 ns, hold +0.029 ns, clk_core 2.210 to
  2.628 ns with 0.418 ns of skew and 104 ps of clock-pin slew, 2.775 ns,
  0.510 ns and 110 ps on the scaled rules), and its post-route stage took
  14 minutes at 8 threads, down from about 65, because its repair keeps
  only the margins that the extraction needs;
- the kit update ECO closed in two rounds (setup +0.016 ns, hold
  +0.041 ns, no slew or capacitance miss on the scaled rules, 98.72% of
  the frozen instances kept, clk_core 2.272 to 2.756 ns with 0.484 ns of
  skew and 111 ps), after its repair rounds were changed to go past RSZ-0074
  (eco-05) and to buffer the driver of a detoured net that `repair_design`
  leaves over its slew limit (eco-06);
- the updated block then ended SIGNOFF PASS (29 checks,
  `signoff run signoff/mcor_eco.toml --record` on the same build) once
  the pending rows under which nothing failed any more were removed, and
  every own check of the updated block passed;
- `signoff run --release` on the same build ended SIGNOFF PASS for both
  configurations (29 and 30 checks, lock not applicable outside the
  working checkout).

A clean `make signoff` of both blocks from an empty build, with the
release runs on its build, is still to be made; until then release 1.0
stands as described above.

## Targets and results

This table is release 1.0's (commit 1c9912f); the trial figures of the
current flow are in the section above. The frozen column is run signoff-08. The updated column is round 3 of
signoff-08's kit update ECO, finished by hand and judged by
`signoff run signoff/mcor_eco.toml --release` on the scaled rules, with
its own checks run by their commands; rows that depend on the RTL and the
bench alone ran in that judgement too.

| Target | Limit | Frozen block | Updated block | Run |
|---|---|---|---|---|
| Setup, both modes, all corners, 5% OCV | >= 0 | +0.184 ns (func, ss_100C_1v60) | **-0.131 ns** (func, ss; 1 endpoint) | signoff-08 |
| Hold, both modes, all corners | >= 0 | +0.037 ns (ff_n40C_1v95) | met | signoff-08 |
| clk_core insertion to every flop and SRAM clock pin, ss_100C_1v60 | 3.2 ns (frozen margin 2.9 ns) | 2.210 to 2.617 ns | 2.269 to 2.766 ns (scaled rules) | signoff-08, `make check-clock-tree` |
| clk_core skew, ss_100C_1v60 | 0.6 ns (frozen margin 0.45 ns) | 0.407 ns | 0.497 ns | signoff-08 |
| Clock-pin slew at typical | 150 ps (frozen margin 140 ps) | 104 ps | 110 ps | signoff-08 |
| The frozen tree on the kit update's scaled rules | 3.2 ns, 0.6 ns, 150 ps | 2.762 ns, 0.498 ns, 110 ps | | signoff-08, `make check-clock-tree-scaled` |
| Banned cells, instances kept in place | 0; at least 85% | 504 (allowed in the frozen kit) | 0; 98.89% of 51,967 | signoff-08 |
| Equivalence with the frozen synthesized netlist | pass | pass | pass | signoff-08 |
| Port register skew | 0.5 ns clk_core, 0.6 ns clk_fab (func) | 0.164 ns, 0.542 ns | passes | signoff-08 |
| Slew (SDC 1.0 ns), capacitance | none over | 0 and 0 (worst SRAM dout 22.0 fF of 27.56) | 0 and 0 | signoff-08 |
| SRAM input slew, dout load at ss | 0.8 ns, 22 fF | worst input 0.344 ns, worst dout 22.00 fF | not checked | signoff-08, `make check-sram-pins` |
| Antennas | none | 0 nets | 0 nets | signoff-08 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, DRC and LVS clean (SRAMs as black boxes) | routing, DRC and LVS clean | signoff-08 |
| Global route overflow, met1 to met4 | 0 | 0 | | signoff-08 |
| Static IR drop per rail | 3% | 0.49% (8.76 mV) at 138.6 mW of workload power | passes | signoff-08 |
| Crossings, equivalence with the netlist and the RTL | pass | pass | pass | signoff-08 |
| Die area (outline fixed at RTL freeze) | 6,320,000 to 6,322,000 um2 | 6,321,392.7 um2 | kept | signoff-08 |
| Starting utilization at 1.3:1 | 45% | 45.0% at global placement, 47.2% routed | | place-09, signoff-08 |
| Standard cells (estimate) | about 38,000 | 40,799 after synthesis, 8,510 flops | | signoff-08 |
| Full-adder, xor3 and xnor3 cells | under about 10% | 504 of 40,823 (1.2%) | 0 | place-09, signoff-08 |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 cycles | 6,685 cycles | signoff-08 |
| clk_core cycles per tile, sustained | (none) | 5,856 on average, 5,956 for the slowest tile | same RTL | signoff-08 |
| Bench against the model, gate-level simulation | pass | pass | pass | signoff-08 |
| Line and branch coverage | 90% | 99.8% of lines, 99.5% of branches | same | signoff-08 |
| Mutants | 26 of 30, 14 of 20 control | 100% and 100% | pass | signoff-08 |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops; the shift simulation on the final netlist passes with ideal clocks | not simulated | signoff-08 |
| Input FIFO crossing proof | pass | unbounded (PDR) through any number of flushes and core resets | same RTL | signoff-08, `make formal` |

## Closed and open

Closed: the specification, the interface description, the design review
and the integration notes (`doc/`); the reference model and the
self-checking testbench with mutants and coverage; the RTL at full size,
frozen; constraints for `func` and `shift`, with every crossing listed; the
flow from synthesis to a routed GDS with a signal wire model fitted to the
kit's extraction, SRAM pin drivers beside every macro, antenna repair to
zero nets, and a post-route stage that balances the SRAM clock pins and
routes overloaded SRAM pin nets again on the kit's extraction; the frozen
block's sign-off (signoff-08); its hand-off folder (`make handoff`); the
late kit update by script with its check (`make kit-update`,
`check-kit-update`); scan stitching into eight chains; an unbounded proof
of the input FIFO crossing; CI.

Open:

- a clean `make signoff` of both blocks from an empty build at the current
  commit, and `signoff run --release` on both configurations, which would
  make the next release; the flow's fixes since release 1.0 were proven
  only in the trial signoff-09 and the eco-05 and eco-06 trials;
- the updated block's setup margin, +0.016 ns in signoff-09: each ECO
  round reads its estimate 0.2 to 0.4 ns better than its extraction,
  because the incremental global route detours some rerouted u_fine nets
  (eco-05), and this is met by further rounds, not fixed;
- the updated block's SRAM pin check and scan shift simulation, which are
  not among its own checks.

The SRAM views are typical only, so every slack that starts or ends at a
macro pin is an estimate, and the SRAMs' power is the 5 mW estimate of the
limits plus what their Liberty states. The lock check compares
the locked limits with a folder outside the repository, so it is not
applicable in a clean checkout elsewhere. `signoff lock` passes in the
working checkout of this commit.

## RTL freeze

The RTL is frozen as of commit 89da760 (the files in `rtl/` have not changed
since), declared in the commit that adds `flow/outline_fixed.tcl`. After
freeze, an RTL change needs a failing test, a review finding or a report
that calls for it, named in its commit. At freeze the synthesized
standard-cell area is 394,994 um2 (40,823 cells, 8,510 flops), and scan
replacement adds 53,257 um2. With the ten SRAMs (2,282,429 um2) and taps,
45% starting utilization at 1.3:1 gives this outline, which the floorplan
now takes from `flow/outline_fixed.tcl`:

| Figure | Value |
|---|---|
| Core width x height | 2,841.88 x 2,186.88 um |
| Core area | 6,214,850.5 um2 |
| Die width x height | 2,862.12 x 2,208.64 um |
| die_area_um2 | 6,321,392.7 |

The die figures are the sign-off placement check's (signoff-01).

## Using it

You need the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, SBY, KLayout, the sky130A kit in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, and the
`signoff` command, which is the project's sign-off. Python 3 with NumPy runs
the model.

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs `signoff run signoff/mcor.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
unmatched constraints, macro legality, supply connections),
`signoff run --early` on the placed database and the floorplan check. From
an empty build it takes about 6 minutes on 4 threads.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan replacement, taps, placement and the placement report |
| `make scan-stitch` | stitches the chains in placement order |
| `make cts route post-route final views` | clock trees, routing with antenna repair, the post-route stage on the kit's extraction (SRAM clock pins balanced, overloaded SRAM pin nets routed again, slew and hold repaired), final database, GDS and SPEF for each corner, hand-off views in `build/views/` |
| `make handoff` | the frozen block's hand-off folder `build/handoff/mcor/` with a MANIFEST; `make check-handoff` checks it |
| `make signoff` | both blocks: the frozen block to GDS, then side by side its views, picture, hand-off folder, `signoff run signoff/mcor.toml --record` and every own check, and the kit update ECO with the updated block's views, picture, hand-off folder, `signoff run signoff/mcor_eco.toml --record` and its own checks; it runs them all and fails at the end if any failed |
| `make check-clock-tree` | insertion, skew and clock-pin slew at every flop and SRAM clock pin, each mode and corner, on the kit's extraction of the final database; `check-clock-tree-margin` holds them to 2.9 ns, 0.45 ns and 140 ps, and `check-clock-tree-scaled` measures them on the kit update's rules |
| `make check-sram-pins` | slew of every SRAM input and load of every dout pin at ss on the kit's extraction, and each input's driver beside it |
| `make check-scan-shift` | shifts a pattern through every chain of the final netlist |
| `make eco` | repair round on the extracted routed database, rerouting only the nets that it changed (eco-02; not in the main path) |
| `make kit-update` | the late kit update over the installed kit, written to `build/kit_update/`; `make check-kit-update` fails unless exactly the met1 to met3 capacitances moved by exactly 12% |
| `make eco-kit` | the kit update ECO on the final database, written to `build/eco_kit/`: the swap round, then repair rounds on the extraction of the last until no miss is left (six rounds at most); `make eco-kit-checks` runs its own checks, and `signoff run signoff/mcor_eco.toml` judges it |
| `make handoff-eco` | the updated block's hand-off folder `build/handoff/mcor_eco/` |
| `make picture` | small picture of the routed GDS |
| `make cases` | regenerates the bench cases in `tests/cases/` from the model |
| `make formal` | unbounded proof of the input FIFO crossing, its handshake bounds and covers; `make formal-selftest` breaks it four ways |
| `make reset-x-check` | four-state Icarus simulation: no control output is unknown after reset |

Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout. From an empty build, `make signoff` took
84 minutes with the default threads (signoff-06) and 88 minutes
(signoff-07), with other runs on the machine; with both blocks
(signoff-08), the frozen block's part took 2 hours 53 minutes. In the
signoff-09 trial the post-route stage took 14 minutes and the kit update
ECO 50 minutes (two rounds and the final database), at 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `formal/` | SBY proof of the FIFO crossing |
| `signoff/` | sign-off configuration; `mcor.limits.toml` is the locked part |
| `scripts/` | the project's own checks |
| `runs/` | run table and run records |
