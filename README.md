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

![Routed layout, run signoff-10](runs/signoff-10.png)

The picture is the routed GDS of the frozen block in run signoff-10 (sign
macros along the north edge, the fine block's six macros in the south-east,
the result macro in the south-west, logic between them and along the west
pins). The updated block's picture is beside it in `runs/signoff-10.rst`.

## Release 1.0

Release 1.0 is commit 6fe109f: the RTL of 89da760 (frozen), the flow, the
constraints and both sign-off configurations. Run signoff-10 is one
`make signoff` of both blocks from a clean checkout of that commit with an
empty build, followed by `signoff run --release` on each configuration on
the same build; its record is `runs/signoff-10.rst`. The commits after
6fe109f change only records, documents and, where the section below says
so, the list of own checks.

- **The frozen block is signed off**: `signoff run signoff/mcor.toml`
  ended SIGNOFF PASS with 28 checks passed, every own check of the frozen
  block passed, the margins of the late kit update included, and the
  release run on the same build ended SIGNOFF PASS with 29 checks passed.
  One margin was passed by a rounding fault of the own SRAM pin check:
  `u_template0.u_macro/dout1[29]` reads 22.004 fF against the 22 fF
  margin (the pin's limit is 27.56 fF); see below.
- **The updated block (after the late kit update) is signed off**: the
  kit update ECO in the same `make signoff` replaced all 504 banned cells
  and closed in the swap round and one repair round,
  `signoff run signoff/mcor_eco.toml` ended SIGNOFF PASS with 29 checks
  passed, every own check of the updated block passed, and the release run
  ended SIGNOFF PASS with 30 checks passed.
- In both release runs `lock` is not applicable outside the working
  checkout, where `signoff lock` passes.

Commit 1c9912f was named release 1.0 in an earlier version of this page
while its updated block was not signed off (setup -0.131 ns after three
ECO rounds, signoff-08). This release replaces it.

## After release 1.0

Commit 425e027 adds the SRAM pin check (held to 1.0 ns of input slew and
27.56 fF of dout load on the scaled rules, with a selftest of those limits)
and the scan shift simulation of the updated netlist to the updated block's
own checks (`check-eco-sram-pins`, `check-eco-sram-pins-selftest`,
`check-eco-scan-shift`). At release 1.0 they were not among its own checks.
After the release runs they were run by their make targets at 425e027 on
signoff-10's build, and passed: worst input slew 0.383 ns, worst dout load
24.03 fF, all eight chains shift.

Commit 756ce2a changes the post-route stage: the load buffer of every dout
net that it routes again (over 20 fF) goes back to the pin buffer's size
(`buf_4`, 2.41 fF of input, where repair had left `buf_6`, 4.63 fF), and
the SRAM pin table writes loads to 0.001 fF, so that the own check no
longer rounds 22.004 fF down to its 22 fF margin. In the post-02 trial on
signoff-10's routed database `u_template0.u_macro/dout1[29]` read 5.921 fF
after routing (the router no longer took the detour), the worst dout
16.897 fF, with setup +0.175 ns and hold +0.029 ns unchanged.

Run signoff-11 is one `make signoff` from a clean checkout of 756ce2a with
an empty build (`runs/signoff-11.rst`; no `--release` runs on it). The
frozen block ended SIGNOFF PASS (28 checks) with every own check passing
and every margin met: worst dout load 16.897 fF (22 fF), worst SRAM input
slew 0.344 ns (0.8 ns), setup +0.175 ns, hold +0.029 ns, clk_core 2.210 to
2.628 ns with 0.418 ns of skew and 104 ps of clock-pin slew (2.9 ns,
0.45 ns, 140 ps), and 2.775 ns, 0.506 ns and 110 ps on the scaled rules.
The updated block ended SIGNOFF PASS (29 checks) with every own check
passing, the added SRAM pin check (0.393 ns, 18.268 fF) and scan shift
among them: ECO in two rounds, setup +0.095 ns, hold +0.041 ns, 98.71%
kept, clk_core skew 0.477 ns. `make signoff` ended with every check of
both blocks passing. No `--release` run was made on this build, so
release 1.0 stays signoff-10.

## Targets and results

The frozen column is run signoff-10 on the kit's rules. The updated column
is the same run's kit update ECO, judged on the scaled rules; rows that
depend on the RTL and the bench alone ran in both sign-off runs.

| Target | Limit | Frozen block | Updated block | Run |
|---|---|---|---|---|
| Setup, both modes, all corners, 5% OCV | >= 0 | +0.175 ns (func, ss_100C_1v60) | +0.016 ns (func, ss_100C_1v60) | signoff-10 |
| Hold, both modes, all corners | >= 0 | +0.029 ns (ff_n40C_1v95) | +0.041 ns (ff_n40C_1v95) | signoff-10 |
| clk_core insertion to every flop and SRAM clock pin, ss_100C_1v60 | 3.2 ns (frozen margin 2.9 ns) | 2.210 to 2.628 ns | 2.272 to 2.756 ns | signoff-10, `make check-clock-tree`, `check-eco-clock-tree` |
| clk_core skew, ss_100C_1v60 | 0.6 ns (frozen margin 0.45 ns) | 0.418 ns | 0.484 ns | signoff-10 |
| Clock-pin slew at typical | 150 ps (frozen margin 140 ps) | 104 ps | 111 ps | signoff-10 |
| The frozen tree on the kit update's scaled rules | 3.2 ns, 0.6 ns, 150 ps | 2.775 ns, 0.510 ns, 110 ps | | signoff-10, `make check-clock-tree-scaled` |
| Banned cells, instances kept in place | 0; at least 85% | 504 (allowed in the frozen kit) | 0; 98.72% of 51,924 (377,714 with fill and taps) | signoff-10 |
| Equivalence with the frozen synthesized netlist | pass | pass | pass | signoff-10 |
| Port register skew | 0.5 ns clk_core, 0.6 ns clk_fab (func) | 0.160 ns, 0.543 ns | 0.170 ns, 0.551 ns | signoff-10 |
| Slew (SDC 1.0 ns), capacitance | none over | 0 and 0 | 0 and 0 | signoff-10 |
| SRAM input slew, dout load at ss | frozen margin 0.8 ns, 22 fF; limit 1.0 ns, 27.56 fF | worst input 0.344 ns, worst dout **22.004 fF, 4 aF over the margin** (the check rounded it to 22.00 and passed) | worst input 0.383 ns, worst dout 24.03 fF (by hand, see below) | signoff-10, `make check-sram-pins`, `check-eco-sram-pins` |
| Antennas | none | 0 nets | 0 nets | signoff-10 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, DRC and LVS clean (SRAMs as black boxes) | the same | signoff-10 |
| Global route overflow, met1 to met4 | 0 | 0 | | signoff-10 |
| Static IR drop per rail | 3% | 0.49% (8.75 mV) at 138.5 mW of workload power | 0.50% (9.02 mV) at 140.1 mW | signoff-10 |
| Crossings, equivalence with the netlist and the RTL | pass | pass | pass | signoff-10 |
| Die area (outline fixed at RTL freeze) | 6,320,000 to 6,322,000 um2 | 6,321,392.7 um2 | 6,321,392.7 um2 | signoff-10 |
| Starting utilization at 1.3:1 | 45% | 45.0% at global placement, 47.2% routed | 47.2% routed | place-09, signoff-10 |
| Standard cells (estimate) | about 38,000 | 40,799 after synthesis, 8,510 flops | | signoff-10 |
| Full-adder, xor3 and xnor3 cells | under about 10% | 504 of 40,823 (1.2%) | 0 | signoff-10 |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 cycles | 6,685 cycles | signoff-10 |
| clk_core cycles per tile, sustained | (none) | 5,856 on average, 5,956 for the slowest tile | the same | signoff-10 |
| Bench against the model, gate-level simulation | pass | pass | pass | signoff-10 |
| Line and branch coverage | 90% | 99.8% of lines, 99.5% of branches | the same | signoff-10 |
| Mutants | 26 of 30, 14 of 20 control | 100% and 100% | the same | signoff-10 |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops; the shift simulation on the final netlist passes with ideal clocks | passes on the updated netlist (by hand, see below) | signoff-10 |
| Input FIFO crossing proof | pass | unbounded (PDR) through any number of flushes and core resets | same RTL | signoff-10, `make formal` |

## Closed and open

Closed at release 1.0 (signoff-10): the specification, the interface
description, the design review and the integration notes (`doc/`); the
reference model and the self-checking testbench with mutants and
coverage; the RTL at full size, frozen; constraints for `func` and
`shift`, with every crossing listed; the flow from synthesis to a routed
GDS with a signal wire model fitted to the kit's extraction, SRAM pin
drivers beside every macro, antenna repair to zero nets, and a post-route
stage that balances the SRAM clock pins and routes overloaded SRAM pin
nets again on the kit's extraction; the frozen block's sign-off with the
margins of the late kit update; the late kit update by script with its
check; the kit update ECO and the updated block's sign-off; both hand-off
folders (`make handoff`, `make handoff-eco`); scan stitching into eight
chains; an unbounded proof of the input FIFO crossing; CI.

Open, and weaknesses that stay listed:

- `signoff run --release` on a clean build of 756ce2a or later, to make
  signoff-11's state a release;
- the frozen block's dout load margin at release 1.0 (signoff-10):
  `u_template0.u_macro/dout1[29]` at 22.004 fF, 4 aF over 22 fF, passed
  by the own check's rounding; fixed in 756ce2a (16.897 fF worst in
  signoff-11), not yet in a release;
- the updated block's setup margin is 16 ps: each ECO round reads its
  estimate 0.2 to 0.4 ns better than its extraction, because the
  incremental global route detours some rerouted u_fine nets (eco-05), and
  further rounds, not a better estimate, close it;
- `u_template0.u_macro/dout1[29]` sits on the frozen block's 22 fF margin
  (22.00 fF, the table rounds to 0.01 fF; 24.03 fF on the scaled rules),
  and four SRAM input nets stay long after the post-route stage routes
  them again (slew within 0.8 ns; signoff-09 traced them);
- DRT-1231 at one clock gate pin costs the post-route stage a restart in
  every run;
- the scan shift simulation bypasses the clock trees and leaves shift
  timing to static timing; only `LANES = 24` is simulated at the top.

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
| `make eco-kit` | the kit update ECO on the final database, written to `build/eco_kit/`: the swap round, then repair rounds on the extraction of the last until no miss is left (six rounds at most); `make eco-kit-checks` runs its own checks (banned cells, cells kept, clock tree, SRAM pins on the scaled rules, scan shift), and `signoff run signoff/mcor_eco.toml` judges it |
| `make handoff-eco` | the updated block's hand-off folder `build/handoff/mcor_eco/` |
| `make picture` | small picture of the routed GDS |
| `make cases` | regenerates the bench cases in `tests/cases/` from the model |
| `make formal` | unbounded proof of the input FIFO crossing, its handshake bounds and covers; `make formal-selftest` breaks it four ways |
| `make reset-x-check` | four-state Icarus simulation: no control output is unknown after reset |

Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout. From an empty build, `make signoff` of
both blocks took 2 hours 12 minutes with the default threads (8 for the
back end) in signoff-10, alone on the machine: the frozen block to its GDS
in 54 minutes (routing 34, the post-route stage 12), then its sign-off and
own checks side by side with the kit update ECO (46 minutes) and the
updated block's sign-off and own checks. A `signoff run --release` of each
configuration, side by side with 6 jobs each, adds about 30 minutes.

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
