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

![Routed layout of the compact derivative with spare cells, run signoff-18](runs/signoff-18.png)

The picture is the compact derivative's routed GDS in run signoff-18 (the
repaired RTL): the result macro and the three sign macros along the north
edge, the fine block's macros in two rows below them with the lane band
between, and the west column with the result unit under the result macro.

## Release

The current release is **1.2, commit 4018994, run signoff-15**: the frozen
block, the updated block and the compact derivative without spare cells,
each SIGNOFF PASS with `signoff run --release` and every own check. The
history of releases is in the Releases section of the run records
(`runs/`).

Release 1.2 was built from the RTL before the fab reset repair, and its
three levels carry both faults that the repair removes: ingest can take a
beat in the clk_fab cycles after `rst_fab_n` falls while `s_axis_tready` is
low, and a fab reset can drop complete packets whose answers the source
cannot then predict (the specification's Resets and Fab reset alone
sections give the repaired behaviour). Chip integration should not take
release 1.2 for a system in which the stream source is not reset with the
block.

Release 1.3 (the repaired RTL at every level, the derivative with spare
cells, and `mcor_compact_eco`) has not been made: no single `make signoff`
of the four levels from one commit has passed yet (see Closed and open).

## Targets and results

Figures of `main`'s RTL (the fab reset repair, 0097a5d). The frozen column
is run signoff-19 (commit 286a1d6, a clean build of the frozen block); the
compact columns are run signoff-18 (commit 666309d, a clean `make signoff`
whose frozen part was stopped after its tree stage). Release 1.2's figures
(the RTL before the repair) are in runs/signoff-15. The updated block's
column is release 1.2's (signoff-15, the RTL before the repair): its ECO on
signoff-19's frozen database had not ended when these figures were
written.

| Target | Limit | Frozen `mcor` | Updated `mcor_eco` | Compact `mcor_compact` | Sequence number ECO `mcor_compact_eco` |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | release 1.2: PASS, 30 checks; repaired RTL: not yet signed off | FAIL, 28 passed; failed: clocks (slew at typical) | FAIL, 28 passed; failed: clocks (the derivative's slew miss); open: frozen (`layer/li1`, a `tool:` row) |
| Setup, hold, all corners and modes | >= 0 | +0.406 ns, +0.035 ns | +0.062 ns, +0.041 ns (release 1.2) | +0.444 ns, +0.029 ns | +0.444 ns, +0.029 ns |
| clk_core insertion, every flop and SRAM clock pin, ss | 3.2 ns (frozen own margin 2.9 ns) | 2.202 to 2.664 ns | 2.270 to 2.772 ns (release 1.2) | 2.423 to 2.963 ns | the derivative's |
| clk_core skew, ss | 0.6 ns (frozen own margin 0.45 ns) | 0.462 ns: the own margin missed by 12 ps | 0.501 ns (release 1.2) | 0.541 ns | the derivative's |
| Register clock slew at tt | 150 ps | 103.9 ps | pass (release 1.2) | 162.7 ps at 23 pins behind three gate copies (miss) | the derivative's (miss) |
| Port register skew at ss, clk_core and clk_fab | 0.5 ns, 0.6 ns | 0.130 ns, 0.394 ns | 0.173 ns, 0.552 ns (release 1.2) | 0.208 ns, 0.535 ns | pass |
| Die area, aspect | 6,320,000 to 6,322,000 um2 (compact: at most 4,500,000, 1.28 to 1.32) | 6,321,393 um2 | 6,321,393 um2 | 4,499,906 um2, 1.300 | the derivative's |
| Starting utilization | 45% (compact: see the open list) | 45.0% | 45.0% | 62.6% | the derivative's |
| SRAM input slew, dout load at ss | 1.0 ns, 27.56 fF (frozen margins 0.8 ns, 22 fF) | 0.108 ns, 20.112 fF | 0.109 ns, 18.109 fF (release 1.2) | 0.113 ns, 17.662 fF | pass |
| Slew pins, capacitance pins, antenna nets; DRC, LVS | none; clean | 0, 0, 0; clean | 0, 0, 0; clean (release 1.2) | 0, 0, 0; clean | 0, 0, 0; clean |
| Static IR drop | 3% | 0.50% at 140.3 mW | 0.50% at 140.1 mW (release 1.2) | 0.49% at 143.8 mW | 0.49% at 143.8 mW |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,686 | 6,685 (release 1.2's RTL) | 6,686 | 6,686 |
| Bench, coverage, mutants, gate-level simulation | pass, 90%, 26 of 30, pass | pass (16 runs), 99.77% lines, 30 of 30 and 20 of 20, pass | pass (release 1.2's RTL) | pass | pass (patched bench), equivalence with the patched RTL passes; new flops 2.842 ns, predicted 2.837 ns |
| Spare cells | every logic cell within 250 um of a cluster | none | none | 43 clusters; floorplan check 178 of 178 | 16 gates and 4 flops of spare03, spare08 and spare09, 12 spare buffers on scan links; floorplan check 179 of 179 |
| Metal-only | only met1 to met4 and their cuts change | | | | every base cell kept, none added, 61 nets routed again; li1 changed at 12 of 239 mcon landings (own base layer check fails) |

## Closed and open

Closed: the specification, interface description, design review and
integration notes (`doc/`); the reference model, the testbench with mutants
and coverage; the RTL, with the fab reset repair (48dc342 and 0097a5d,
after the bench case `test=reset_fab_hold` failed on the earlier RTL and
the crossing proof found a counterexample; runs/fabreset-01), its crossing
proof with a source that may keep a beat offered through a fab reset;
constraints for `func` and `shift`; the flow from synthesis to GDS for all
four levels, the post-route stage, the kit update ECO and the metal-only
ECO; release 1.2. The frozen block with the repaired RTL passes the
sign-off command and its clock limits (signoff-19). CI (`.ci/run` with an
empty `HOME`, three parts side by side) passed at ab000f2 in 18 min 39 s
beside a back-end run (later commits change the tree stage, the
post-route stage's settings, run records and documents).

Open (each sign-off miss of the last runs stands in `signoff/pending` with
its figure):

- Release 1.3 has not run: no single `make signoff` of the four levels
  from one commit has passed with the repaired RTL. signoff-16 (0097a5d)
  and signoff-17 (ab000f2) found the frozen block's tree over its limits;
  286a1d6 closed it (signoff-19). The latest commits carry two changes
  of the flow that no layout run has yet carried through sign-off:
  830eafc (each clock gate copy at the centre of its registers, for the
  derivative's slew miss, at every level) and e30db13 (the post-route
  skew window of 0.4 ns for the frozen and updated blocks' own skew
  margin). A trial of the derivative at 830eafc (run compact-19, from
  signoff-18's placement) routed with no register clock pin over 230 ps
  at the slow corner on its route stage's extraction (23 pins at 269 to
  277 ps in signoff-18; worst 224.7 ps), and was in its post-route stage
  at landing; its global route read setup +0.095 ns, hold +0.054 ns.
- The derivative misses the clock slew limit at the typical corner at 23
  register clock pins (162.7 ps against 150 ps, signoff-18), behind three
  copies of u_peak's row gate that stood 80 to 200 um from their
  registers; 830eafc is the fix, not yet routed.
- The frozen block's own clock margin check fails on skew (0.462 ns
  against its margin of 0.45 ns, signoff-19); the limit of 0.6 ns is met.
- The updated block has not been signed off with the repaired RTL. The
  kit update ECO on signoff-19's frozen database was in its first round's
  detailed route when this was written (first round at global route:
  1,145 new or changed cells, no slew or capacitance miss, setup
  +0.278 ns, hold +0.053 ns estimated). signoff-16's ECO, on the frozen
  database whose tree missed its limits, failed the frozen clock tree
  and clk_core port skew.
- li1 in the ECO level. The sign-off command's frozen item `layer/li1`
  counts every added or removed mcon via as a change of li1, wherever it
  lands, and its `layers` key cannot keep li1 while letting mcon change, so
  this item stays open as a `tool:` row (tried again with signoff 1.6d in
  signoff-16 and signoff-18: still counted); the own base layer check
  (`scripts/check_base_layers.py`, a mask comparison with a self-test)
  stands in. That check fails: the router puts some mcon cuts 5 to 60 nm
  past the end of a 0.17 um li1 pin, and base nets routed again lose vias
  that stood so (10 of 233 landings outside in signoff-16, 12 of 239 in
  signoff-18, 29 in compact-eco-07). Three attempts: the router as it is, its via in pin on
  li1 (base pins lost access), and the landing step (crowded neighbours,
  partial parasitics).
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
  that that repair's reroute moved keeps its moved guides (clock_root_net_2
  in signoff-17, 793 um on met1 and met2; it feeds the earliest sinks). The
  route stage's report of clock nets left "on met1 and met2" counts pin
  access guides too.
- The compact level's route stage takes about an hour and its post-route
  stage 25 to 45 minutes at 6 threads; the post-route stage leans on the
  global router's incremental state, where four router faults have been
  met.
- ECO make rules are dated, not stamped by content.
- The compact level's starting utilization is 62.6%, because its locked
  die area (4.5 mm2) cannot hold the ten macros at 45% (they alone fill
  51.8% of the largest core); the released block keeps 45%.
- CI's time rests on the derivative's global placement: 16 min 50 s to 26
  minutes in earlier runs (runs/ci-01), 18 min 39 s at ab000f2 beside a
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
