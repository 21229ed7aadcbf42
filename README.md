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

![Routed layout, run signoff-04](runs/signoff-04.png)

The picture is the routed GDS of run signoff-04 (sign macros along the
north edge, the fine block's six macros in the south-east, the result macro
in the south-west, logic between them and along the west pins).

## Targets and results

All figures come from run signoff-04, one `make signoff` from a clean
checkout of commit 6c2b924 (RTL of 89da760, 24 lanes), unless the row names
another run. The block is **not signed off**: the sign-off command ended
SIGNOFF FAIL with 26 checks passed and two failed (antenna and electrical).
A later flow change was checked in run route-02 (below), and
`signoff/pending` lists the misses as the latest run found them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, all corners, 5% OCV | >= 0 | +0.189 ns (func, ss_100C_1v60) | signoff-04 |
| Hold, both modes, all corners | >= 0 | +0.025 ns (ff_n40C_1v95) | signoff-04 |
| clk_core insertion to every flop and SRAM clock pin, ss_100C_1v60 | 3.2 ns | 2.339 to 2.938 ns | signoff-04, `make check-clock-tree` |
| clk_core skew, ss_100C_1v60 | 0.6 ns | 0.598 ns | signoff-04, `make check-clock-tree` |
| Clock-pin slew at typical | 150 ps | 145.9 ps at registers (sign-off); 151 ps at `u_gray1.u_macro/clk0` (own check, over) | signoff-04 |
| Port register skew | 2% / 3% of the period | 0.518 ns, passes | signoff-04 |
| Slew (SDC 1.0 ns), capacitance | none over | 110 pins over slew at ss (worst 3.47 ns on a constant net), 1 over capacitance | signoff-04 |
| Antennas | none | 1 net (ratio 445 against 400) | signoff-04 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean (SRAMs as black boxes) | signoff-04 |
| Global route overflow, met1 to met4 | 0 | 0 | signoff-04 |
| Static IR drop per rail | 3% | 0.51% (9.2 mV) at 137.9 mW of workload power | signoff-04 |
| Crossings, equivalence with the netlist and the RTL | pass | pass | signoff-04 |
| Starting utilization at 1.3:1 | 45% | 45.0% at global placement, 46.9% routed | place-09, signoff-04 |
| Standard cells (estimate) | about 38,000 | 40,799 after synthesis, 8,510 flops | signoff-04 |
| Full-adder, xor3 and xnor3 cells | under about 10% | 504 of 40,823 (1.2%) | place-09 |
| Tile's last beat to MATCH, idle start | 7,000 cycles | 6,685 cycles | signoff-04 |
| clk_core cycles per tile, sustained | (none) | 5,856 | signoff-04 |
| Bench against the model, gate-level simulation | pass | 11 of 11 runs on RTL, gate-level simulation passes | signoff-04 |
| Line and branch coverage | 90% | 99.8% of lines, 99.5% of branches | signoff-04 |
| Mutants | 26 of 30, 14 of 20 control | 100% and 100% | signoff-04 |
| Scan | 8 chains, chain 0 on clk_fab | 618 and 7 x 1,127 to 1,128 flops; the shift simulation on the final netlist passes with ideal clocks | signoff-04, see below |

After signoff-04, `flow/place_repair.tcl` was changed to give each
constant load its own tie cell and to buffer `scan_mode` (route-02, a
rebuild of the working build from placement repair with the committed flow,
checked for antennas, electrical, slack, clocks and routing only). The slew
misses at the slow corner fell from 110 to 63 (worst 1.397 ns on
`u_sign0.u_macro/addr0[3]`), those at the typical and fast corners from 80
to 0, and one capacitance miss moved to `u_record.u_macro/dout1[1]`
(30.5 fF). Setup stayed at +0.189 ns and hold rose to +0.030 ns, but two
antenna nets remain, and the same clock tree, routed again, gave 0.637 ns
of skew, over the 0.6 ns limit, with 149 ps of clock-pin slew. No full
`make signoff` has been run on the changed flow. `signoff/pending` lists
the misses as the latest run of each check found them (route-02 for
antennas, electrical and the clock tree, signoff-04 for the rest).

The own checks of signoff-04 ran after the sign-off command. The
floorplan check and the four-state reset check passed. The clock tree check
failed on one SRAM clock pin's slew at the typical corner (151 ps against
150 ps), which sign-off's own clock check, at 145.9 ps, does not count. The
scan shift simulation failed on the final netlist, chain 0 measuring 616
flops for 618: with no delays in the simulation, flops behind deeper clock
branches took their neighbour's new value in the same edge. The check now
drives every chained flop's clock pin from its port and leaves shift timing
to sign-off's shift mode (hold +0.025 ns). Run by hand on the signoff-04
netlist, it then passed on all eight chains and failed, as it should, on a
cut link in chain 3. The pending clock tree miss stands in
`signoff/pending`.

## Closed and open

Closed: the specification, the interface description and the design review
(`doc/`); the reference model and the self-checking testbench with mutants
and coverage; the RTL at full size, frozen; constraints for `func` and
`shift`, with every crossing listed; the flow from synthesis to a routed
GDS and the hand-off views (GDS, LEF, Liberty for each mode and corner,
netlist, SPEF for each corner, SDC by mode); scan stitching into eight
chains; the clock tree to the plan, with gate copies as leaf drivers; CI;
one full `make signoff` from a clean checkout (signoff-04).

Open, in the order of the next work:

- a full `make signoff` of the flow after the constant-net fix (route-02);
- slew on 63 SRAM address, control and capture nets at the slow corner, one
  SRAM output over its capacitance limit and two antenna nets (route-02,
  each listed in `signoff/pending`);
- the clock tree's skew, 0.598 ns in signoff-04 and 0.637 ns in route-02
  against 0.6 ns: the tree has no margin, so routing noise decides it, and
  the late kit update's 12% more wire capacitance will take more (cts-02);
- the post-route repair stage (`make eco`, eco-01) is written but its
  detailed route did not converge in two hours, so it is not in the main
  path;
- the late kit update and its ECO.

The SRAM views are typical only, so every slack that starts or ends at a
macro pin is an estimate, and the SRAMs' power is the 5 mW estimate of the
limits plus what their Liberty states. The locked `cells = 76000` is read
by `signoff` as the planned size, so its size check allows three times the
requirement's 38,000 cells; the design is at 40,799 and is not affected.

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
| `make cts route final views` | clock trees, routing with antenna repair, final database, GDS and SPEF for each corner, hand-off views in `build/views/` |
| `make signoff` | everything to GDS and the views, then `signoff run signoff/mcor.toml --record` and every own check (floorplan, clock tree, scan shift and its self-test, four-state reset check); it runs them all and fails at the end if any failed |
| `make check-clock-tree` | insertion, skew and clock-pin slew at every flop and SRAM clock pin, each mode and corner, on the kit's extraction of the final database |
| `make check-scan-shift` | shifts a pattern through every chain of the final netlist |
| `make eco` | repair round on the extracted routed database (not in the main path, see eco-01) |
| `make picture` | small picture of the routed GDS |
| `make cases` | regenerates the bench cases in `tests/cases/` from the model |
| `make formal` | bounded proof of the input FIFO crossing |
| `make reset-x-check` | four-state Icarus simulation: no control output is unknown after reset |

Stages rerun when the content of their inputs changes. Make `build/` a link
to a folder outside the checkout. From an empty build, `make signoff` took
83 minutes with the default threads (signoff-04): 47 to the views, 29 for
the sign-off command and the rest for the own checks.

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
