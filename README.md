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

![Placed layout, run place-09](runs/place-09.png)

The picture is the placed design of run place-09 (sign macros along the
north edge, the fine block in the south-east, the result macro in the
south-west).

## Targets and results

Figures come from commit 6ca492a (RTL as of 89da760, 24 lanes). Timing is
after detailed placement with ideal clocks and placement parasitics, so it is
not a sign-off figure. The block is **not signed off**: no clock tree,
routing or full `signoff run` has been completed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, 5% OCV, 0.385 ns uncertainty | WNS >= 0 | +0.095 ns, TNS 0 (placed) | place-09 |
| clk_fab setup | WNS >= 0 | +5.19 ns (placed) | place-09 |
| hold, ff_n40C_1v95 | >= 0 | +0.111 ns (placed, ideal clocks) | place-09 |
| Global route overflow, met1 to met4 | 0 | 0 (13.4% usage) | place-09 |
| Starting utilization at 1.3:1 | 45% | 45.0%, core 2,841.88 x 2,186.88 um | place-09 |
| Standard cells (estimate) | about 38,000 | 40,823 after synthesis, 8,510 flops | place-09 |
| Full-adder, xor3 and xnor3 cells | under about 10% | 504 of 40,823 (1.2%) | place-09 |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 cycles | bench `test=workload` |
| clk_core cycles per tile, sustained | (none) | 5,856 | bench `test=workload` |
| Bench against the model | pass | 11 of 11 runs pass | `signoff --only bench` |
| Line and branch coverage | 90% | 99.8% of lines, 99.5% of branches | CI run of 349a57e's parent, `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 with one survivor, then 30 of 30 after the bench's closure check | CI run, then `--only mutants` at 349a57e |
| Scan | 8 chains, chain 0 on clk_fab | 8 chains: 618 and 7 x 1,127 to 1,128 flops, shift simulation passes | `make check-scan-shift` |
| clk_core insertion delay / skew | 3.2 ns / 0.6 ns | not built yet | |
| IR drop per rail | 3% | not analysed yet | |
| DRC, LVS, antennas | clean | not routed yet | |

## Closed and open

Closed: the specification, the interface description and the design review
(`doc/`); the reference model and the self-checking testbench with mutants
and coverage; the RTL at full size; constraints for the `func` and `shift`
modes; the flow from synthesis through detailed placement on the designed
floorplan, meeting setup at placement; scan stitching into eight chains with
a shift simulation; CI.

Open: the clock trees, routing, GDS and hand-off views, the whole sign-off
run, IR drop and power, gate-level simulation, equivalence and the crossing
check on the final netlist. RTL freeze is not declared yet. The late kit
update and its ECO wait for the first clean sign-off. The SRAM views are
typical only, so every slack that starts or ends at a macro pin is an
estimate.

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
| `make scan-stitch check-scan-shift` | stitches the chains and shifts a pattern through each |
| `make cts route final views` | clock trees, routing, final database and GDS, hand-off views |
| `make signoff` | everything to GDS, the project's own checks, then `signoff run signoff/mcor.toml` |
| `make cases` | regenerates the bench cases in `tests/cases/` from the model |
| `make formal` | bounded proof of the input FIFO crossing |
| `make reset-x-check` | four-state Icarus simulation: no control output is unknown after reset |

Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout.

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
