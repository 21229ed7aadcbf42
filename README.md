# MCOR terrain correlator

MCOR is the map-relative terrain correlator of a lander navigation processor.
It takes a configuration, a 32x32 camera template and an 80x80 rendered map
tile on one 64-bit AXI4-Stream (`s_axis_`, `clk_fab`, 50 MHz) and returns
the template's position on the tile as a short result packet (`m_res_`,
`clk_core`, 78 MHz). A coarse stage runs the sign planes against each other
at 48x48 offsets in an XNOR-popcount lane array and keeps the eight strongest
local peaks. A fine stage computes the normalized cross-correlation of the
gray planes at the 3x3 offsets around each peak and picks the winner by
cross-multiplication. The block is one flat sky130hd level with ten SRAM
macros, built at three levels from the same RTL:

| Level | Configuration | What it is |
|---|---|---|
| `mcor` (frozen) | `signoff/mcor.toml` | the block signed off on the kit as first released, 6.32 mm2 at 45% starting utilization |
| `mcor_eco` (updated) | `signoff/mcor_eco.toml` | the frozen database carried through the late kit update (14 banned cells, met1 to met3 capacitance +12%) as an ECO |
| `mcor_compact` | `signoff/mcor_compact.toml` | the same design placed and routed again on the updated kit in a 4.5 mm2 outline |

![Routed layout of the frozen block, run signoff-12](runs/signoff-12.png)

The picture is the frozen block's routed GDS in run signoff-12: the sign
macros along the north edge, the fine block's six macros in the south-east,
the result macro in the south-west.

## Release

The current release is **1.1, commit 4bf97f5** (run signoff-12, one clean
`make signoff` of the three levels, then `signoff run --release` on the
frozen and the updated block). It signs off the frozen and the updated
block. The compact derivative is **not signed off** and is not part of the
release: its latest clean run, signoff-14 (commit c2e305a), ends its
sign-off failing on hold at one scan path (7.9 ps at tt) and open on two
slew pins, and its own clock check misses the insertion and skew limits
(open list below). The history of releases is in the Releases section of
the run records (`runs/`). The figures of the frozen and updated columns
come from commit 4bf97f5 (signoff-12; signoff-14 at c2e305a gave the frozen
block and the updated block the same figures, both SIGNOFF PASS with every own check), those of the compact column from commit
c2e305a (signoff-14).

## Targets and results

| Target | Limit | Frozen `mcor` (signoff-12) | Updated `mcor_eco` (signoff-12) | Compact `mcor_compact` (signoff-14) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | PASS, 30 checks; `--release` PASS, 31 | FAIL, 27 passed: slack failed (hold), electrical open (slew) |
| Setup, hold, all corners and modes | >= 0 | +0.174 ns, +0.029 ns | +0.062 ns, +0.041 ns | +0.399 ns, **-0.008 ns** (tt, one scan path) |
| clk_core insertion, every flop and SRAM clock pin, ss | 3.2 ns | 2.206 to 2.625 ns | 2.270 to 2.772 ns | **2.411 to 3.245 ns** |
| clk_core skew, ss | 0.6 ns | 0.419 ns | 0.501 ns | **0.834 ns** |
| Port register skew at ss, clk_core and clk_fab | 0.5 ns, 0.6 ns | 0.161 ns, 0.543 ns | 0.173 ns, 0.552 ns | 0.253 ns, 0.320 ns |
| Die area, aspect | 6,320,000 to 6,322,000 um2 (compact: at most 4,500,000, 1.28 to 1.32) | 6,321,393 um2 | 6,321,393 um2 | 4,499,906 um2, 1.300 |
| Starting utilization | 45% (compact: see the open list) | 45.0% | 45.0% | 62.6% |
| Banned cells; instances kept | 0; at least 85% (updated) | 504 (allowed then) | 0; 98.71% | 0 |
| SRAM input slew, dout load at ss | 1.0 ns, 27.56 fF (frozen margins 0.8 ns, 22 fF) | 0.107 ns, 16.897 fF | 0.109 ns, 18.109 fF | 0.129 ns, 20.386 fF |
| Slew pins, capacitance, antenna nets | none | 0, 0, 0 | 0, 0, 0 | **2 slew pins** (1.001 ns), 0, 0 |
| DRC, LVS | clean | clean | clean | clean |
| Static IR drop | 3% | 0.49% at 138.5 mW | 0.50% at 140.1 mW | 0.46% at 143.4 mW |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 | 6,685 | 6,685 |
| Bench, coverage, mutants, gate-level simulation | pass, 90%, 26 of 30, pass | pass, 99.8% lines, 100% | pass | pass |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops, shift passes | passes | 618 and 7 x 1,127 to 1,128 flops, shift passes |

## Closed and open

Closed: the specification, interface description, design review and
integration notes (`doc/`); the reference model, the testbench with mutants
and coverage; the RTL, frozen at 89da760; constraints for `func` and
`shift`; the flow from synthesis to GDS, the post-route stage and the kit
update ECO; release 1.1 of the frozen and the updated block with every own
check and their hand-off folders; the findings on release 1.0 (this short
README with the release history among the run records, the DRT-1231 restart
removed, SRAM input nets routed again by the post-route stage and held by
the own SRAM pin check, clock-pin slew left to the sign-off command); one
set of stage scripts for all three levels; the compact derivative's scan
enable nets, antenna nets, clk_fab port registers and SRAM pins, and its
route stage's root-net detours (signoff-14); CI, which also places the
compact derivative and holds it to its floorplan check and `signoff run
--early` (it passed at c2e305a in 34 minutes, run beside a sign-off run,
against an aim of 20).

Open:

- The compact derivative is not signed off. signoff-14 built it from an
  empty build to GDS, views and hand-off folder (`make handoff-compact`),
  DRC and LVS clean, setup +0.399 ns, with these misses, each in
  `signoff/pending` with its figure and cause:
  - clk_core insertion 3.245 ns against 3.2 ns and skew 0.834 ns against
    0.6 ns (own check). The routed tree read 2.411 to 3.101 ns before the
    post-route stage, which then routed one root net again on met1 and
    met2 (`clock_root_split_6_net`); the 30 sinks behind it read up to
    3.245 ns. Why the router took a clock net onto those layers was not
    read.
  - 2 pins over 1.0 ns of slew at ss (1.001 ns): the load of that root
    net and its antenna diode.
  - hold -7.9 ps at tt and -0.9 ps at ff on one scan path; the post-route
    repair kept no margin and times ss and ff only.

  1671ec3 delays the early part of clk_core after routing to within 0.5 ns
  of its latest sink, and 55a512d gives the derivative's post-route hold
  repair 30 ps. On signoff-14's routed database, in trials of the last
  stages only (compact-13), the own clock check then read 2.548 to 3.100 ns
  (skew 0.552 ns), and of the sign-off command's checks run there
  (slack, clocks, corners, electrical) only electrical failed, on the
  committed pending row of signoff-13's slew pins, under which nothing
  failed; DRC, LVS and the other checks were not run on those trials. A
  clean `make signoff` at 55a512d or later is the open step; it was not
  started, since it takes over three hours.
- The router puts clock nets on met1 and met2 although their layers are
  met3 to met4: a scan of signoff-14's routed derivative found 972 clock
  nets with over 50 um there (mostly leaf nets of 50 to 90 um), and the
  post-route stage's reroute of a root net there caused signoff-14's
  misses. The cause was not read.
- The compact level's insertion margin is about 0.1 ns and its skew margin
  about 50 ps in those trials; a root net routed again on the lower layers
  takes the insertion margin.
- The compact level's post-route stage takes about 45 minutes at 6
  threads (trim session included), and its code leans on the global
  router's incremental state, where two router faults were worked round,
  not traced in the tool.
- The compact level's starting utilization is 62.6%, because its locked
  die area (4.5 mm2) cannot hold the ten macros at 45% (they alone fill
  51.8% of the largest core); the released block keeps 45%.
- `make signoff` ends with "failed:" naming the compact level's sign-off
  and own clock check for as long as these misses stand.
- The updated block's setup margin is small (+0.062 ns).
- The SRAM views are typical only, so every slack at a macro pin is an
  estimate; the scan shift simulation bypasses the clock trees; only
  `LANES = 24` is simulated at the top.

## Using it

You need the tools of the `chip` machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, SBY, KLayout, the sky130A kit in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, and the
`signoff` command, which is the project's sign-off. Python 3 with NumPy runs
the model.

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs `signoff run signoff/mcor.toml --only lock,design,bench,coverage,mutants`,
then the flow of `mcor` and of `mcor_compact` through global placement with
their checks (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, the floorplan check) and `signoff run --early`
on each placed database.

| Command | What it does |
|---|---|
| `make place`, `make cts route post-route final views` | the frozen block's flow, stage by stage, into `build/` |
| `make compact-TARGET` | TARGET of the same flow for the compact derivative, into `build/compact/` |
| `make eco-kit` | the kit update ECO on the frozen final database, into `build/eco_kit/` |
| `make handoff`, `handoff-eco`, `handoff-compact` | the hand-off folders under `build/handoff/` |
| `make signoff` | every level from an empty build to GDS, each level's sign-off with `--record` and its own checks; it fails at the end if any failed |
| `make check-clock-tree`, `check-sram-pins`, `check-scan-shift`, `check-floorplan` | the own checks of a level (prefix `compact-` for the derivative) |

The lock check compares the locked files with a folder beside the
checkout, so it is not applicable in a clean checkout elsewhere.

Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout. Back-end stages take 8 threads for `mcor`
and 6 for the derivative, so that both can run side by side.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `mk/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, and the level settings |
| `formal/` | SBY proof of the FIFO crossing |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the locked part |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and the release history |
