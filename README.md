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

![Routed layout of the compact derivative with spare cells, run signoff-20](runs/signoff-20-compact.png)

The picture is the compact derivative's routed GDS in run signoff-20
(release 1.3): the result macro and the three sign macros along the north
edge, the fine block's macros in two rows below them with the lane band
between, and the west column with the result unit under the result macro.

## Release

The current release is **1.3, commit 9773a08, run signoff-20**: one clean
`make signoff` of the four levels at 208962a with the repaired RTL (the fab
reset repair), and on that build `signoff run --release` of each level
with 9773a08's configuration, which differs from 208962a only in pending
rows and recorded figures. The frozen block (30 checks), the updated
block (31) and the compact derivative with spare cells (30) pass. The
sequence number ECO level `mcor_compact_eco` is not released: its only
item not passed is the `tool:` row of the li1 layer (see Closed and open),
and the release bars let no item stay open. Own checks of release 1.3 that
fail: the SRAM pin rule at one pin of the frozen and updated blocks, and
the base layer check of `mcor_compact_eco`.

Release 1.2 (4018994) was built from the RTL before the fab reset repair,
and its three levels carry both faults that the repair removes: ingest can
take a beat in the clk_fab cycles after `rst_fab_n` falls while
`s_axis_tready` is low, and a fab reset can drop complete packets whose
answers the source cannot then predict. Chip integration should take
release 1.3. The history of releases is in the Releases section of the run
records (`runs/`).

`main` after release 1.3 holds the SRAM pin nets through the route stage's
repair at every level (route-04, a trial on signoff-20's frozen tree: every
SRAM input then driven from within 40 um). No level has been laid out and
signed off with it yet.

## Targets and results

Figures of release 1.3 (run signoff-20, `make signoff` at 208962a; the
sign-off verdicts are the release runs' on the same build).

| Target | Limit | Frozen `mcor` | Updated `mcor_eco` | Compact `mcor_compact` | Sequence number ECO `mcor_compact_eco` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks with `--release` | PASS, 31 checks with `--release` | PASS, 30 checks with `--release` | SIGNOFF OPEN, 30 passed, open only on frozen `layer/li1` (a `tool:` row); FAIL with `--release`, which lets no item stay open |
| Setup, hold, all corners and modes | >= 0 | +0.315 ns, +0.014 ns | +0.113 ns, +0.051 ns | +0.401 ns, +0.028 ns | +0.401 ns, +0.028 ns |
| clk_core insertion, every flop and SRAM clock pin, ss | 3.2 ns (frozen own margin 2.9 ns) | 2.259 to 2.675 ns | 2.299 to 2.754 ns (scaled rules) | 2.422 to 2.969 ns | 2.422 to 2.969 ns; new flops 2.807 to 2.808 ns, predicted 2.804 to 2.805 ns |
| clk_core skew, ss | 0.6 ns (frozen own margin 0.45 ns) | 0.415 ns | 0.455 ns | 0.547 ns | 0.546 ns |
| Register clock slew at tt | 150 ps | 104.1 ps | 118.1 ps | 132.9 ps | 132.9 ps |
| Port register skew at ss, clk_core and clk_fab | 0.5 ns, 0.6 ns | 0.200 ns, 0.400 ns | 0.208 ns, 0.405 ns | 0.225 ns, 0.546 ns | 0.225 ns, 0.546 ns |
| Die area, aspect | 6,320,000 to 6,322,000 um2 (compact: at most 4,500,000, 1.28 to 1.32) | 6,321,393 um2 | 6,321,393 um2 | 4,499,906 um2, 1.300 | the derivative's |
| Starting utilization | 45% (compact: see the open list) | 45.0% | 45.0% | 62.6% | the derivative's |
| SRAM input slew, load at ss | 1.0 ns, 27.56 fF (frozen margins 0.8 ns, 22 fF); each input driven from within 40 um (own rule) | 0.116 ns, 16.9 fF; one input driven from 68 um (own check fails) | 0.136 ns, 18.8 fF; the same input (own check fails) | 0.112 ns, 16.5 fF | pass |
| Slew pins, capacitance pins, antenna nets; DRC, LVS | none; clean | 0, 0, 0; clean | 0, 0, 0; clean | 0, 0, 0; clean | 0, 0, 0; clean |
| Static IR drop | 3% | 0.50% at 139.9 mW | 0.51% at 141.4 mW | 0.49% at 143.7 mW | 0.49% at 143.7 mW |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,686 | 6,686 | 6,686 | 6,686 |
| Bench, coverage, mutants, gate-level simulation | pass, 90%, 26 of 30, pass | pass (16 runs), 99.77% lines, 30 of 30 and 20 of 20, pass | the same | the same | pass (patched bench), 99.78% lines, 30 of 30 and 20 of 20, pass; equivalence with the patched RTL passes |
| ECO | 85% of the frozen instances kept | | 98.74% kept, two rounds | | 16 gates and 4 flops of spare cells, floorplan check 179 of 179 |
| Spare cells | every logic cell within 250 um of a cluster | none | none | 43 clusters; floorplan check 178 of 178 | as the derivative |
| Metal-only | only met1 to met4 and their cuts change | | | | every base cell kept; li1 changed at 16 of 251 mcon landings (own base layer check fails) |

## Closed and open

Closed: the specification, interface description, design review and
integration notes (`doc/`); the reference model, the testbench with mutants
and coverage; the RTL, with the fab reset repair (48dc342 and 0097a5d,
after the bench case `test=reset_fab_hold` failed on the earlier RTL and
the crossing proof found a counterexample; runs/fabreset-01), its crossing
proof with a source that may keep a beat offered through a fab reset;
constraints for `func` and `shift`; the flow from synthesis to GDS for all
four levels, the post-route stage, the kit update ECO and the metal-only
ECO; release 1.3 with the repaired RTL (signoff-20): the frozen block,
the updated block and the compact derivative with spare cells SIGNOFF PASS
with `--release`, and their clock limits, port skews and slews met; the
gap between the timing models' clock tree paths and the block's own
clock arrival table, which is the constraints' clock port driving cell and
derate (runs/clock-paths-01, integration notes, Clocks). CI
(`.ci/run` with an empty `HOME`, three parts side by side) passed at
208962a in 20 min 49 s beside signoff-20's back end (runs/ci-03 row).

Open (each sign-off miss of the last runs stands in `signoff/pending` with
its figure):

- `mcor_compact_eco` is not signed off. The sign-off command's frozen item
  `layer/li1` counts every added or removed mcon via as a change of li1,
  wherever it lands, and its `layers` key cannot keep li1 while letting
  mcon change, so this item stays open as a `tool:` row (tried again with
  signoff 1.6d in signoff-20: 57 nets counted). The own base layer check
  (`scripts/check_base_layers.py`, a mask comparison with a self-test)
  stands in, and it fails: the router puts some mcon cuts 5 to 60 nm past
  the end of a 0.17 um li1 pin, and base nets routed again lose vias that
  stood so (16 of 251 landings outside in signoff-20, 12 of 239 in
  signoff-18). Three attempts: the router as it is, its via in pin on li1
  (base pins lost access), and the landing step (crowded neighbours,
  partial parasitics).
- The frozen and updated blocks of release 1.3 fail the own SRAM pin rule
  at one pin: `u_gray2.u_macro/din0[24]` is driven by a buf_16 68 um away,
  put there by the route stage's repair at global route (0.075 ns and
  14.8 fF frozen, within every margin). The fix (the pin nets held through
  that repair, as the derivative's have been since compact-15) is on
  `main` and was tried on signoff-20's frozen tree (route-04), but no
  level has been laid out and signed off with it; it changes the
  settings file of every level, so every level's back end runs again.
- Frozen hold slack is +0.014 ns at sign-off in release 1.3 (+0.035 ns in
  signoff-19).
- The ECO binds the spare flops nearest its logic, so `frozen.except`
  names them by pattern (`spare*_sdfrtp_1_*`, ab000f2): no other clock
  tree cell may change, but the pattern would also let another spare flop
  join the tree.
- The chains that the four new flops join are chosen as the four
  shortest; one has passed 1.67 mm from the result unit, buffered by spare
  cells.
- The router puts clock leaf nets on met1 and met2, and the clock layers
  apply only to clock nets without a register clock pin. The route stage
  notes the guides of such nets after the first antenna repair, so a net
  that that repair's reroute moved keeps its moved guides. The route
  stage's report of clock nets left "on met1 and met2" counts pin access
  guides too.
- The compact level's route stage takes about an hour and its post-route
  stage 25 to 45 minutes at 6 threads; the post-route stage leans on the
  global router's incremental state, where four router faults have been
  met.
- ECO make rules are dated, not stamped by content.
- The compact level's starting utilization is 62.6%, because its locked
  die area (4.5 mm2) cannot hold the ten macros at 45% (they alone fill
  51.8% of the largest core); the released block keeps 45%.
- CI's time rests on the derivative's global placement: 16 min 50 s to 26
  minutes in earlier runs (runs/ci-01), 20 min 49 s at 208962a beside a
  back-end run, against an aim of 20.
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
it). It runs three parts side by side, each to its own log in `build/ci/`:
the function checks (`signoff run signoff/mcor.toml --only
lock,design,bench,coverage,mutants`, then `make compact-eco-source` and the
same groups of `signoff/mcor_compact_eco.toml` on the patched design), and
the flow of `mcor` and of `mcor_compact` through global placement with
their checks (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, the floorplan check, for the derivative with
its spare cells after detailed placement) and `signoff run --early` on each
placed database.

| Command | What it does |
|---|---|
| `make place`, `make cts route post-route final views` | the frozen block's flow, stage by stage, into `build/` |
| `make compact-TARGET` | TARGET of the same flow for the compact derivative, into `build/compact/` |
| `make eco-kit` | the kit update ECO on the frozen final database, into `build/eco_kit/` |
| `make compact-eco-source` | the sequence number patch of `eco/` applied to a copy of the RTL, model and testbench, in `build/compact_eco/source/` |
| `make compact-eco` | the metal-only ECO on the derivative's final database, into `build/compact_eco/` |
| `make handoff`, `handoff-eco`, `handoff-compact`, `handoff-compact-eco` | the hand-off folders under `build/handoff/` |
| `make signoff` | every level from an empty build to GDS, each level's sign-off with `--record` and its own checks; it fails at the end if any failed |
| `make check-clock-tree`, `check-sram-pins`, `check-scan-shift`, `check-floorplan` | the own checks of a level (prefix `compact-` for the derivative) |
| `make compact-eco-checks` | the own checks of `mcor_compact_eco`, the base layer check and the li1 landing self-test among them |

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
| `eco/` | the sequence number patch to the RTL, model and testbench, and its design description generator |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the locked part |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and the release history |
