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

![Routed layout, run route-01](runs/route-01.png)

The picture is the routed design of run route-01 (sign macros along the
north edge, the fine block in the south-east, the result macro in the
south-west).

## Targets and results

Placement figures come from run place-09 and routed figures from route-01
and the sign-off checks signoff-01 and signoff-02 (`runs/`), all on the RTL
of commit 89da760 (24 lanes) and the flow as committed in 1e4c45a and
05e775f. The routed database was built on the placement before scan
stitching. The block is **not signed off**: no full `signoff run` has been
made, and several sign-off checks fail (below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 5% OCV, both modes | >= 0 | +0.159 ns (func, clk_core), routed and extracted | signoff-02 |
| Hold, all corners, both modes | >= 0 | +0.034 ns (func, ff_n40C_1v95) | signoff-02 |
| Port register skew | 2% / 3% of the period | clk_fab 0.38 ns, clk_core 0.14 ns | signoff-01 |
| clk_core insertion delay | 3.2 ns | 3.23 ns mean at ss_100C_1v60 (sign-off extraction); 2.05 ns maximum with the flow's extraction | signoff-01, cts-01 |
| clk_core skew | 0.6 ns | 1.07 ns (sign-off extraction); 0.59 ns with the flow's extraction | signoff-01, cts-01 |
| Slew, capacitance | Liberty and 1.0 ns SDC limit | 3,818 pins over 1.0 ns at ss, 30 over capacitance (SRAM outputs) | signoff-02 |
| Clock-pin slew at typical | 150 ps | 348 ps on 4 pins | signoff-02 |
| Routing | 0 violations, no opens or shorts | 0 router violations, routing check passes | signoff-01 |
| Antennas | none | 57 nets | signoff-01 |
| Global route overflow, met1 to met4 | 0 | 0 | route-01 |
| Starting utilization at 1.3:1 | 45% | 45.0%, core 2,841.88 x 2,186.88 um | place-09 |
| Standard cells (estimate) | about 38,000 | 40,823 after synthesis, 8,510 flops | place-09 |
| Full-adder, xor3 and xnor3 cells | under about 10% | 504 of 40,823 (1.2%) | place-09 |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 cycles | bench `test=workload` |
| clk_core cycles per tile, sustained | (none) | 5,856 | bench `test=workload` |
| Bench against the model | pass | 11 of 11 runs pass | CI, `--only bench` |
| Line and branch coverage | 90% | 99.8% of lines, 99.5% of branches | CI, `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 | `--only mutants` at 349a57e |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops; the shift simulation passes | `make check-scan-shift` |
| IR drop per rail | 3% | not analysed | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed: the specification, the interface description and the design review
(`doc/`); the reference model and the self-checking testbench with mutants
and coverage; the RTL at full size; constraints for the `func` and `shift`
modes; the flow from synthesis to a routed GDS on the designed floorplan;
scan stitching into eight chains with a shift simulation; CI.

Open, in the order of the next work:

- the routed database was built before scan stitching; the flow must be
  rerun from `scan-stitch` (the clock tree takes the stitched database);
- 3,818 slew and 30 capacitance misses with the sign-off extraction, among
  them the template macros' shared `addr1[0]` driver and the result
  macro's port-1 data pins, whose capture registers are not beside the
  macro;
- antenna repair after detailed routing (57 nets);
- the clock tree misses 3.2 ns insertion and 0.6 ns skew with the sign-off
  extraction, and four clock pins exceed 150 ps of slew;
- the scan-enable nets lost their parasitics in the sign-off extraction
  because each was named like its buffer; the scan stage now names them apart
  (not yet rerun);
- gate-level simulation, equivalence, crossings, power, IR drop, DRC, LVS,
  the hand-off views and a full `make signoff` from a clean checkout;
- RTL freeze is not declared; the late kit update and its ECO wait for the
  first clean sign-off.

The SRAM views are typical only, so every slack that starts or ends at a
macro pin is an estimate. The locked `cells = 76000` is read by `signoff` as
the planned size, so its size check allows 1.5 times that, three times the
requirement's 38,000 cells; the design is at 40,823 and is not affected.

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
