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
macros, built at four levels from the same RTL:

| Level | Configuration | What it is |
|---|---|---|
| `mcor` (frozen) | `signoff/mcor.toml` | the block signed off on the kit as first released, 6.32 mm2 at 45% starting utilization |
| `mcor_eco` (updated) | `signoff/mcor_eco.toml` | the frozen database carried through the late kit update (14 banned cells, met1 to met3 capacitance +12%) as an ECO |
| `mcor_compact` | `signoff/mcor_compact.toml` | the same design placed and routed again on the updated kit in a 4.5 mm2 outline, with 43 clusters of spare cells in its base |
| `mcor_compact_eco` | `signoff/mcor_compact_eco.toml` | the compact derivative with a packet sequence number in bits 15:12 of every result header, carried as a metal-only ECO on its spare cells |

![Routed layout of the compact derivative with spare cells, run compact-15](runs/compact-15.png)

The picture is the compact derivative's routed GDS in run compact-15: the
result macro and the three sign macros along the north edge, the fine
block's macros in two rows below them with the lane band between, and the
west column with the result unit under the result macro.

## Release

The current release is **1.2, commit 4018994, run signoff-15**: the frozen
block, the updated block and the compact derivative without spare cells,
each SIGNOFF PASS with `signoff run --release` and every own check. The
history of releases is in the Releases section of the run records
(`runs/`).

Release 1.3 (the derivative with spare cells and `mcor_compact_eco`) has not
been made. Since release 1.2, `main` adds the spare cells to the
derivative's base, the sequence number as a patch in `eco/` with its
testbench, the metal-only ECO stage `make compact-eco` and its sign-off
configuration. The derivative with spare cells missed its clock limits in
its first build (compact-15), and two route stage fixes for it have had a
trial only (compact-16). The ECO stage has run on compact-15's database
(compact-eco-02), not on a signed-off one.

## Targets and results

| Target | Limit | Frozen `mcor` | Updated `mcor_eco` | Compact `mcor_compact` |
|---|---|---|---|---|
| Sign-off verdict (signoff-15) | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 | PASS, 30 checks; `--release` PASS, 31 | PASS, 29 checks; `--release` PASS, 30 |
| Setup, hold, all corners and modes | >= 0 | +0.174 ns, +0.029 ns | +0.062 ns, +0.041 ns | +0.399 ns, +0.038 ns |
| clk_core insertion, every flop and SRAM clock pin, ss | 3.2 ns | 2.206 to 2.625 ns | 2.270 to 2.772 ns | 2.548 to 3.101 ns |
| clk_core skew, ss | 0.6 ns | 0.419 ns | 0.501 ns | 0.553 ns |
| Port register skew at ss, clk_core and clk_fab | 0.5 ns, 0.6 ns | 0.161 ns, 0.543 ns | 0.173 ns, 0.552 ns | 0.109 ns, 0.320 ns |
| Die area, aspect | 6,320,000 to 6,322,000 um2 (compact: at most 4,500,000, 1.28 to 1.32) | 6,321,393 um2 | 6,321,393 um2 | 4,499,906 um2, 1.300 |
| Starting utilization | 45% (compact: see the open list) | 45.0% | 45.0% | 62.6% |
| Banned cells; instances kept | 0; at least 85% (updated) | 504 (allowed then) | 0; 98.71% | 0 |
| SRAM input slew, dout load at ss | 1.0 ns, 27.56 fF (frozen margins 0.8 ns, 22 fF) | 0.107 ns, 16.897 fF | 0.109 ns, 18.109 fF | 0.129 ns, 20.037 fF |
| Slew pins, capacitance, antenna nets | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC, LVS | clean | clean | clean | clean |
| Static IR drop | 3% | 0.49% at 138.5 mW | 0.50% at 140.1 mW | 0.46% at 143.5 mW |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 | 6,685 | 6,685 |
| Bench, coverage, mutants, gate-level simulation | pass, 90%, 26 of 30, pass | pass, 99.8% lines, 100% | pass | pass |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops, shift passes | passes | 618 and 7 x 1,127 to 1,128 flops, shift passes |

## Closed and open

Closed: the specification, interface description, design review and
integration notes (`doc/`); the reference model, the testbench with mutants
and coverage; the RTL, frozen at 89da760; constraints for `func` and
`shift`; the flow from synthesis to GDS, the post-route stage and the kit
update ECO; one set of stage scripts for all three levels; release 1.2 of
the frozen block, the updated block and the compact derivative with every
own check and their hand-off folders (`make handoff`, `handoff-eco`,
`handoff-compact`); the findings on release 1.0 (this short README with
the release history among the run records, the DRT-1231 restart removed,
SRAM input nets routed again by the post-route stage and held by the own
SRAM pin check, clock-pin slew left to the sign-off command); the compact
derivative's clock insertion and skew, slew pins and hold (signoff-15);
CI, which also places the compact derivative and holds it to its
floorplan check and `signoff run --early` (`.ci/run` with an empty
`HOME` passed at a9d579c in 33 minutes, alone on the machine, against an
aim of 20; later commits change only this README).

Open:

- The global router does not always hold a clock net that drives no
  register to the clock layers (met3 to met4) when it routes it after the
  route stage: signoff-14's post-route stage routed a root net on met1
  and met2 and missed the derivative's clock limits by it. d931528 removes
  the route that did that (a clock net given an antenna diode keeps its
  earlier guides), but the incremental route of the same stage put 274 um
  of another such net on met2 in a trial (compact-14), and the detour
  reroute of clock nets (`clock_route_detour_ratio`, set for the
  derivative) goes through the route that fails; no clock net took it in
  signoff-14, compact-13, compact-14 or signoff-15. The cause in the tool
  was not traced. d931528 has had trials (compact-14), not a clean run.
- The router also puts clock leaf nets on met1 and met2 (972 clock nets
  with over 50 um there in signoff-14's routed derivative, mostly leaf
  nets of 50 to 90 um). In the router's public source the clock layers
  apply only to clock nets without a register clock pin; that was not
  checked against the installed version.
- The compact level's insertion margin is about 0.1 ns (3.101 against
  3.2 ns) and its skew margin about 50 ps (0.553 against 0.6 ns).
- The compact level's post-route stage takes about 30 to 45 minutes at 6
  threads (trim session included), and its code leans on the global
  router's incremental state, where three router faults were worked round,
  not traced in the tool.
- The compact level's starting utilization is 62.6%, because its locked
  die area (4.5 mm2) cannot hold the ten macros at 45% (they alone fill
  51.8% of the largest core); the released block keeps 45%.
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
