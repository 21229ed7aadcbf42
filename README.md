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

![Routed layout of the frozen block, run signoff-11](runs/signoff-11.png)

The picture is the frozen block's routed GDS in run signoff-11: the sign
macros along the north edge, the fine block's six macros in the south-east,
the result macro in the south-west.

## Release

The current release is **1.0, commit 6fe109f** (run signoff-10): the frozen
and the updated block are signed off (`signoff run --release` passed with 29
and 30 checks). The compact derivative is not part of it. Release 1.1, which
is to name all three levels, has not been made; see the open list. The
history of releases is in `runs/README.rst`.

## Targets and results

Each column names its run. The frozen and updated columns are release 1.0
(signoff-10, commit 6fe109f). The compact column comes from the trial runs
compact-01 to compact-06 (commits 1d979e9 to 0216819), whose records are in
`runs/`. Rows that depend only on the RTL and the bench are the same at
every level.

| Target | Limit | Frozen `mcor` | Updated `mcor_eco` | Compact `mcor_compact` |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (signoff-10) | PASS, 29 checks (signoff-10) | not run: the route stage stops at its timing gate (compact-06) |
| Setup, both modes, all corners, 5% OCV | >= 0 | +0.175 ns | +0.016 ns | -0.472 ns at best, at global route (compact-04) |
| Hold, both modes, all corners | >= 0 | +0.029 ns | +0.041 ns | open |
| clk_core insertion, every flop and SRAM clock pin, ss | 3.2 ns | 2.210 to 2.628 ns | 2.272 to 2.756 ns | registers 1.973 to 2.825 ns at global route, not routed (compact-06) |
| clk_core skew, ss | 0.6 ns | 0.418 ns | 0.484 ns | 0.85 ns at global route (compact-06) |
| Die area | 6,320,000 to 6,322,000 um2 (compact: at most 4,500,000, 1.28 to 1.32) | 6,321,393 um2 | 6,321,393 um2 | 4,499,906 um2, 1.300 (compact-01) |
| Starting utilization | 45% (see the open list for the compact level) | 45.0% | 45.0% | 62.6% (compact-01) |
| Banned cells, instances kept in place | 0; at least 85% (updated) | 504 (allowed then) | 0; 98.72% of 51,924 | 0 in synthesis (compact-02) |
| SRAM input slew, pin load at ss | 1.0 ns, 27.56 fF (frozen margins 0.8 ns, 22 fF) | 0.344 ns, 22.004 fF (4 aF over the margin) | 0.383 ns, 24.03 fF | open |
| Slew, capacitance, antennas, DRC, LVS | none, clean | 0, 0, 0, clean | 0, 0, 0, clean | open |
| Static IR drop per rail | 3% | 0.49% at 138.5 mW | 0.50% at 140.1 mW | open |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 cycles | 6,685 | same RTL |
| Bench, coverage, mutants | pass, 90%, 26 of 30 | pass, 99.8% lines, 100% | the same | same RTL and bench |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops, shift passes | passes | 618 and 7 x 1,127 to 1,128 (compact-02) |

## Closed and open

Closed: the specification, interface description, design review and
integration notes (`doc/`); the reference model, the testbench with mutants
and coverage; the RTL, frozen at 89da760; constraints for `func` and
`shift`; the flow from synthesis to GDS, the post-route stage and the kit
update ECO; the sign-off of the frozen and the updated block (release 1.0)
with every own check; both of their hand-off folders; the unbounded proof
of the input FIFO crossing; CI, which now also places the compact
derivative and holds it to its floorplan check and `signoff run --early`.

Since release 1.0: one set of stage scripts serves every level through
settings; the post-route stage reroutes overloaded SRAM pin nets on guides
of their own (post-03: the worst SRAM input net from 56.7 to 12.3 fF), and
the own SRAM pin check holds every pin's load; the post-route and ECO
stages drop the one clock net that the route stage leaves cut on a
router box edge inside a pin, which removed the DRT-1231 restart (post-04);
the own clock tree checks leave clock-pin slew to the sign-off command
apart from the frozen block's 140 ps margin. Run rebuild-01 rebuilt both
released blocks with these changes from an empty build (`make final`, then
the two blocks' sign-off targets, not `make signoff` and without
`--release`): the frozen block ended SIGNOFF PASS with every own check
passing and its figures within 0.12% of release 1.0, and the kit update ECO
closed in its second round at +0.062 ns, after which the updated block
ended SIGNOFF PASS with every own check passing (`runs/rebuild-01.rst`).

Open:

- the compact derivative is not signed off. Its outline (4,499,906 um2,
  1.300), macro rows, pins and keep-outs are in place and pass the floorplan
  check, it places with positive setup after repair, and it routes globally
  without overflow since the fine channel was narrowed to 230 um
  (compact-04). Its clock tree is the open item: the builder's partitions
  span the macro rows of the compact outline, and although branch loads now
  stay on their side of the macros (compact-06), the route stage still
  stops at its timing gate (-1.167 ns after repair at global route, -0.472
  ns at best in compact-04). A tree built for each region from the pin is
  the next step. Its hand-off folder has not been built;
- the compact level's starting utilization is 62.6%, because its locked
  die area (4.5 mm2) cannot hold the ten macros at 45% (they alone fill
  51.8% of the largest core); the released block keeps 45%;
- release 1.1: one clean `make signoff` of all three levels and
  `signoff run --release` on each;
- the updated block's setup margin is small (16 ps in signoff-10, 95 ps in
  signoff-11's ECO), and each ECO round reads its estimate 0.2 to 0.4 ns
  better than its extraction;
- the SRAM views are typical only, so every slack at a macro pin is an
  estimate; the scan shift simulation bypasses the clock trees; only
  `LANES = 24` is simulated at the top.

The lock check compares the locked files with a folder beside the
checkout, so it is not applicable in a clean checkout elsewhere.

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
