MCOR integration
================

MCOR is one flat sky130hd block (``mcor``) with ten SRAM macros, two clocks
and a single supply. You place it as a hard macro, feed its supply at the
met5 pins on its west and east edges, and connect its signal pins on the
west and south edges. Nothing of the parent may be routed over it. The
figures below are read from the frozen block's database of run signoff-10
(release 1.0) unless another run is named.

Hand-off files
--------------

``make handoff`` writes the frozen block to ``build/handoff/mcor/``, and
``make handoff-eco`` writes the block after the late kit update to
``build/handoff/mcor_eco/``. Both folders hold the same files, and the cell
is named ``mcor`` in each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mcor.gds``
     - layout, with the decap and filler cells in every free site
   * - ``mcor.lef``
     - abstract with pins and obstructions
   * - ``mcor.v``
     - gate-level netlist without supply pins
   * - ``mcor_func_slow.lib`` and five more
     - timing model for each mode (``func``, ``shift``) and corner (``slow``,
       ``typical``, ``fast``)
   * - ``mcor_slow.spef``, ``mcor_typical.spef``, ``mcor_fast.spef``
     - parasitics of the routed block at each corner
   * - ``mcor_func.sdc``, ``mcor_shift.sdc``
     - the block's constraints for each mode, as the timer read them for the
       timing models (without the ports' driving cells)
   * - ``MANIFEST``
     - source commit, the sha256 of every file and of the flow scripts that
       made them

The corners are ``ss_100C_1v60`` (slow), ``tt_025C_1v80`` (typical) and
``ff_n40C_1v95`` (fast). Each timing model is written in a session that loads
its own corner only. ``make check-handoff`` checks a folder against its
manifest (``HANDOFF_FOLDER=build/handoff/mcor_eco`` for the updated block).
Use the LEF size for the floorplan, because the ``area`` of the timing models
is not the outline.

Outline and pins
----------------

The die is 2,862.12 x 2,208.64 um (6,321,393 um2) with its origin at the
lower-left corner. The core is inset 10.12 um on the west and east and
10.88 um on the south and north. No pin is placed on the north or east edge
apart from the supplies. The spans below are along the edge, measured from
the die origin, and were read from the signoff-10 database with
``scripts/pin_table.tcl`` (the same as in signoff-05 and signoff-08, and
the same in the updated block's database).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - west
     - met3
     - y = 1,039.23 to 1,130.65
   * - ``clk_fab``
     - west
     - met3
     - y = 1,037.87 to 1,038.17
   * - ``rst_fab_n``
     - west
     - met3
     - y = 1,058.27 to 1,058.57
   * - ``m_res_tdata[31:0]``, ``m_res_tvalid``, ``m_res_tlast``, ``m_res_tready``
     - south
     - met2
     - x = 518.12 to 549.54
   * - ``scan_in[7:0]``
     - south
     - met2
     - x = 560.44 to 567.02
   * - ``rst_core_n``, ``scan_out[7:0]``, ``scan_mode``, ``scan_en``
     - south
     - met2
     - x = 805.16 to 814.50
   * - ``clk_core``
     - south
     - met2
     - x = 1,335.47 to 1,335.75
   * - ``VPWR``, ``VGND``
     - west and east
     - met5
     - y = 36.48 to 2,188.48, see Power

The west pins face the input FIFO, the result pins lie in front of the result
macro in the south-west corner, and ``clk_core`` enters at the middle of the
gap between the two south macro rows. The function of each port is given in
the MCOR interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Sinks
   * - ``clk_core``
     - 12.82 ns (78 MHz)
     - 50 ns (20 MHz)
     - 7,892 flops and 20 SRAM clock pins
   * - ``clk_fab``
     - 20.0 ns (50 MHz)
     - 50 ns (20 MHz)
     - 686 flops

The two clocks are asynchronous to each other. The table gives the clock
arrival at the block's sinks as the block's own sign-off sees it, from the
clock tree dumps of release 1.3 (run signoff-20: extracted parasitics, late
arrival with the 1.05 late derate of the constraints, and the constraints'
``sky130_fd_sc_hd__buf_4`` driving the clock pin). The figures are the same
in both modes.

.. list-table:: Clock arrival of the frozen block in release 1.3 (signoff-20), block sign-off view (ns)
   :header-rows: 1

   * - Corner
     - ``clk_core`` earliest
     - ``clk_core`` latest
     - ``clk_fab`` earliest
     - ``clk_fab`` latest
   * - slow
     - 2.259
     - 2.675
     - 1.341
     - 1.960
   * - typical
     - 1.255
     - 1.500
     - 0.759
     - 1.081
   * - fast
     - 0.832
     - 1.001
     - 0.509
     - 0.715

Balance your tree to the timing models instead. They carry the insertion
from the clock pin to the sinks without the derate and without a driving
cell as ``min_clock_tree_path`` and ``max_clock_tree_path``: in the
``func`` views of release 1.3, ``clk_core`` rises at 1.782 to 2.176 ns at
the slow corner, 0.988 to 1.222 ns at typical and 0.654 to 0.814 ns at
fast. The table's figures are 0.48 to 0.50 ns later at the slow corner,
0.27 to 0.28 ns at typical and 0.18 to 0.19 ns at fast, and the whole
difference is the block's constraints' ``buf_4`` driving the clock port
and their 5% late derate (runs/clock-paths-01, on release 1.3's tree). At
the slow corner the ``buf_4`` gives 0.37 ns: 0.23 ns to the inputs of
the eight ``clkbuf_16`` root buffers on the ``clk_core`` pin's net, and
about 0.14 ns more in those buffers, whose input slew it makes 0.32 ns
instead of under 0.01 ns; the derate gives 0.11 to 0.13 ns. Your own
driver and its slew at the ``clk_core`` pin take the ``buf_4``'s place,
and your own derate that of the block's. ``scripts/clock_insertion.py``
prints the table from the dumps in ``build/clock/``, and
``scripts/clock_path_breakdown.tcl`` times the tree with and without the
driving cells and the derates. The ``clk_core`` skew is 0.415 ns at the slow
corner, within the block's 0.6 ns limit and its own 0.45 ns margin.

Releases 1.2 and earlier were built from the RTL before the fab reset
repair and have other trees (signoff-10: ``clk_core`` 2.210 to 2.628 ns at
the slow corner). Take the figures of the release that you integrate from
its own hand-off views.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous to both
clocks. At power-up, assert both resets. Each must stay low for at least 4 ``clk_fab`` cycles (80 ns) with
both clocks running, as the MCOR specification gives under Minimum reset
length. Each domain synchronizes the release itself (same specification,
Resets). Inside the block the constraints bound each reset path by one core
period (one shift period in shift mode) and check no hold on it.

Port timing
-----------

Every budget below is the time used outside the block, counted from the
mean clock arrival at the block's registers. An input must arrive within the
maximum after that clock edge, and your logic after an output may take up
to the maximum. The minimum of 0.0 ns means that the block meets hold with
no delay outside it. The block's own constraints assume a
``sky130_fd_sc_hd__buf_4`` driving each input and a 10 fF load on each
output. The timing models and the hand-off SDC are written without those
driving cells, because a timing model counts a port's driving cell into
every arc from that port (on ``clk_core`` about 80 ps of the fast corner's
clock tree path in the signoff-07 database), and your own drivers take
their place.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (ns)
     - Shift (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in)
     - ``clk_fab``
     - 0.0 to 10.0
     - 0.0 to 10.0
   * - ``s_axis_tready`` (out)
     - ``clk_fab``
     - 0.0 to 10.0
     - 0.0 to 10.0
   * - ``m_res_tready`` (in)
     - ``clk_core``
     - 0.0 to 5.1
     - 0.0 to 5.1
   * - ``m_res_tdata``, ``m_res_tvalid``, ``m_res_tlast`` (out)
     - ``clk_core``
     - 0.0 to 5.1
     - 0.0 to 5.1
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_fab``
     - 0.0 to 8.0
     - 0.0 to 20.0
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk_core``
     - 0.0 to 5.1
     - 0.0 to 20.0

Because the budgets follow the mean clock arrival, a late tree in the parent
takes time from the budget. Run your timing with the block's Liberty model
and your own tree rather than from these figures alone. In signoff-10 the
worst setup slack in the block was 0.175 ns and the worst hold slack
0.029 ns with these budgets (the updated block: 0.016 ns and 0.041 ns on
the scaled rules).

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also serves the
SRAMs (``vccd1`` and ``vssd1``). The grid inside is fed only at its met5
pins, so you must connect every pin on both edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - met1
     - rails along the rows
     - 0.48
     - 2.72
   * - met4
     - vertical straps, cut around the macros
     - 1.6
     - 81.42
   * - met5
     - horizontal straps across the core, each ending in a pin at both edges
     - 3.2
     - 54.4

Each net has 40 pins on the west edge and 40 on the east, each 3.2 um wide
and 10 um deep, on its met5 straps. ``VGND`` pins run from y = 36.48 um and
``VPWR`` pins from y = 63.68 um, each at a 54.4 um pitch, so the two nets
alternate every 27.2 um. Abut your met5 ring or straps to the pins on both
edges, because every other layer under the pins is obstructed.

signoff-10 reports 138.5 mW for the workload, and a static IR drop of
0.49% (8.75 mV) on ``VPWR`` and 0.45% (8.08 mV) on ``VGND`` fed at these
pins, against the 3% limit (the updated block: 140.1 mW, 0.50% and
0.46%).

Routing over the block
----------------------

Signals inside the block use met1 to met4, clocks met3 and met4, and met5
carries the supply straps only. The abstract obstructs every layer from li1
to met5 over the whole outline up to y = 2,198 um, so you can route nothing
over the block, and your met5 grid must stop at its west and east edges. The
strip above that, 10.64 um along the north edge, holds no shape that starts
above y = 2,198 um in the signoff-10 GDS of either block (read with
KLayout) and is left open in the abstract.

Scan
----

The block is fully scanned in eight chains. Chain 0 holds the 686 ``clk_fab``
flops, and chains 1 to 7 hold the ``clk_core`` flops (1,127 or 1,128 each), so
no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_en``
     - 0
     - 1, selects the scan path and opens every clock gate
   * - ``scan_mode``
     - 0
     - 1, bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - any value
     - one bit for each chain, sampled on the rising edge
   * - ``scan_out[7:0]``
     - driven, to be ignored
     - last flop of each chain

Tie ``scan_en`` and ``scan_mode`` low in the functional chip, because the
functional constraints set both to 0. In shift mode both clocks run at
20 MHz and both resets are held inactive. The shift procedure is in the
MCOR specification under Shift mode.

Estimates
---------

The SRAM macros have a typical view only. At the slow and fast corners the
timer uses that view with a 10% derate, so every slack and every arc of the
timing models that starts or ends at an SRAM pin is an estimate. Which port
arcs pass an SRAM has not been checked. The SRAM power is the 5 mW estimate
per macro plus what the view states, so the power figure above is an
estimate too.

Late kit update
---------------

A late release of the kit bans 14 standard-cell masters and raises the wire
capacitance of met1 to met3 by 12%. The block is carried through it as an
ECO on the frozen database. The ECO replaces every banned cell by cells of
the same function placed beside it (the ``xor3`` and ``xnor3`` cells from
synthesis), repairs timing and electrical limits in place, routes only the
changed nets, and extracts with the scaled rules. The outline, the pins and
the clock tree are kept. The GDS, netlist, timing models and SPEF change,
and the abstract is not expected to.

To rebuild the updated block, run the following from a checkout of the same
commit:

.. code-block:: text

   make kit-update        scaled extraction rules and the banned list in build/kit_update/
   make eco-kit           ECO on build/route/final.odb into build/eco_kit/
   make handoff-eco       views and hand-off folder in build/handoff/mcor_eco/

``make eco-kit`` runs the swap round and then repair rounds, each on the
extraction of the last routed result with the scaled rules, until no miss
is left or six rounds have run. Rounds are needed because the incremental
global route detours some of the rerouted nets in the dense u_fine block,
so a round's extraction reads worse than its estimate. In each round a
net that is still over its slew or capacitance limit after
``repair_design`` gets a ``buf_8`` after its driver, and a net on which the
resizer stops with RSZ-0074 is kept as it is. The MANIFEST of the updated
block lists the ECO scripts with their sha256.

In run signoff-10 (release 1.0) the ECO replaced the 504 ``xor3`` and
``xnor3`` cells and closed in the swap round and one repair round. It kept
51,257 (98.72%) of the frozen block's 51,924 standard-cell and macro
instances in place (377,714 with fill and taps), resized 74 in place,
moved 89, removed the 504 and added 1,120, routed 2,786 and then 261 nets
again, and left the pins, the outline and the clock tree as they were. On
the scaled rules the updated block's ``clk_core`` arrives at 2.272 to
2.756 ns at the slow corner with 0.484 ns of skew and 111 ps of clock-pin
slew at typical, against 2.265 to 2.775 ns, 0.510 ns and 110 ps for the
frozen block on the same rules. Its timing models put ``clk_core``'s
clock tree path (rise, no derate, no driving cell) at 1.948 to 2.409 ns at
the slow corner, 1.102 to 1.375 ns at typical and 0.715 to 0.888 ns at
fast, so a parent tree balanced for the frozen block needs about 0.03 to
0.12 ns more for the updated one. Its LEF is the same file as the frozen
block's. Its worst setup slack is 0.016 ns and its
worst hold slack 0.041 ns. The updated block is signed off (SIGNOFF PASS,
29 checks, and 30 in the release run).

In run signoff-20 (release 1.3, the repaired RTL) the ECO replaced 507
``xor3`` and ``xnor3`` cells and closed in the swap round and one repair
round (the first routed round left 34 slew misses). It kept 51,241
(98.74%) of the frozen block's instances in place, resized 79 in place,
moved 66, removed 507 and added 1,081. On the scaled rules the updated
block's ``clk_core`` arrives at 2.299 to 2.754 ns at the slow corner with
0.455 ns of skew and 118 ps of clock-pin slew at typical, against 2.301
to 2.748 ns and 0.447 ns for that run's frozen block on the same rules.
Its timing models put ``clk_core``'s clock tree path at 1.816 to 2.247 ns
at the slow corner, 1.008 to 1.255 ns at typical and 0.666 to 0.833 ns at
fast (frozen block: 1.782 to 2.176, 0.988 to 1.222 and 0.654 to
0.814 ns). Its LEF is the same file as the frozen block's. Its worst setup
slack is 0.113 ns and its worst hold slack 0.051 ns (SIGNOFF PASS, 30
checks). Its setup margin is small: a
parent that loads its outputs more than the 10 fF of the constraints, or
balances its tree later than the models say, should run its own timing
with the updated block's models.

Compact derivative
------------------

``mcor_compact`` is the same design (the frozen block's RTL, constraints
and ports) placed and routed again on the updated kit in a smaller outline.
Release 1.3 signs it off with the repaired RTL and its spare cells (run
signoff-20: SIGNOFF PASS with ``--release`` and every own check on one
clean build); release 1.2 signed off the RTL before the fab reset repair,
without spare cells (signoff-15). ``make handoff-compact`` builds its
folder, ``build/handoff/mcor_compact/``, with the same file names as the
other two levels (GDS, LEF, Liberty for each corner and mode, netlist,
SPEF for each corner, SDC by mode, manifest); signoff-20 built it from
that run's database and its hand-off check passed. The pin figures were read from the
derivative's power grid database with ``scripts/pin_table.tcl`` (run
compact-04's floorplan); compact-09's hand-off LEF has the same
``clk_core`` and ``clk_fab`` pins, and its sign-off counted 66 ``VPWR`` and
68 ``VGND`` pin shapes on met5; the floorplan stage and its inputs did not
change after compact-09 but for the spare cells' keep-outs, and the
floorplan checks of signoff-13 to signoff-15 (166 items) and signoff-20
(178 items, with the spare clusters) passed; the LEF was not read again.

The die is 2,418.68 x 1,860.48 um (4,499,906 um2), with the core inset as in
``mcor`` (10.12 um west and east, 10.88 um south and north).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - west
     - met3
     - y = 884.19 to 975.61
   * - ``clk_fab``
     - west
     - met3
     - y = 976.67 to 976.97
   * - ``rst_fab_n``
     - west
     - met3
     - y = 885.55 to 885.85
   * - ``m_res_tdata[31:0]``, ``m_res_tvalid``, ``m_res_tlast``, ``m_res_tready``
     - south
     - met2
     - x = 229.24 to 260.66
   * - ``scan_in[7:0]``
     - south
     - met2
     - x = 271.56 to 278.14
   * - ``rst_core_n``, ``scan_out[7:0]``, ``scan_mode``, ``scan_en``
     - south
     - met2
     - x = 361.72 to 371.06
   * - ``clk_core``
     - south
     - met2
     - x = 892.03 to 892.31
   * - ``VGND``
     - west and east
     - met5
     - 34 pins on each edge, y = 36.48 to 1,834.88 at a 54.4 um pitch
   * - ``VPWR``
     - west and east
     - met5
     - 33 pins on each edge, y = 63.68 to 1,807.68 at a 54.4 um pitch

What differs from ``mcor``:

- The outline, the pin positions above and the number of supply pins. The
  ports, their edges and layers, the clocks, resets, port budgets, scan
  chains and the supply scheme are the same, so the port timing and scan
  sections above apply.
- The macros stand in three rows: the result macro joins the sign row in
  the north-west, the fine block stays in the south-east. Nothing of the
  parent may be routed over the block, as for ``mcor``.
- The pocket east of the sign row (x 2,170 to 2,409 um, y 1,390 to
  1,850 um in the die) holds no flops, which keeps the farthest clock sinks
  within about 3 mm of the ``clk_core`` pin.
- The cells and the parasitics are those of the updated kit from synthesis
  on, so its timing models and SPEF are to be read with the updated kit's
  rules, as for the updated block.

Clock insertion of the routed derivative in release 1.3 (signoff-20, on
the kit update's scaled rules, ``func``; ``shift`` reads the same tree):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core registers
     - clk_core SRAM clock pins
   * - ss_100C_1v60
     - 2.422 to 2.969 ns
     - 2.523 to 2.857 ns
   * - tt_025C_1v80
     - 1.348 to 1.648 ns
     - 1.418 to 1.605 ns
   * - ff_n40C_1v95
     - 0.889 to 1.075 ns
     - 0.933 to 1.054 ns

The latest registers are 231 ps under the 3.2 ns limit at the slow corner,
and the spread is 0.547 ns (release 1.2, signoff-15: 2.548 to 3.101 ns,
0.553 ns). A parent that balances its own clock against the block's should
take these figures, not those of ``mcor`` (2.259 to 2.675 ns in release
1.3).

Spare cells and the sequence number ECO
---------------------------------------

The derivative carries 43 clusters of spare cells in its base (the
specification's section on spare cells), from release 1.3 on. They add no
port and no function, and its outline, pins and port budgets stay as
above. The figures above are those of the derivative with spare cells.

``mcor_compact_eco`` carries one change of function on the derivative as a
metal-only ECO: bits 15:12 of every result header word give the packet
sequence number (the interface description's section of that name). The
field is the only change at the ports. The ports, pins, outline, supply
pins and port budgets are those of the derivative, and the hand-off folder
(``make handoff-compact-eco``, ``build/handoff/mcor_compact_eco/``) has the
same files, with the ECO's database and views.

Masks. The ECO changes wires and vias on met1 to met4 and the mcon, via,
via2 and via3 cuts. Every base cell keeps its master, place and orientation,
fill and taps included, and li1, met5, via4 and every layer below li1 stay
as in the derivative. The base masks are the derivative's.

An mcon via also draws its cut on li1, so the li1 mask stays only where
each added or removed mcon via lands within the li1 of the unchanged cells.
The router puts some access points near the end of a pin, where the cut
sticks out of the pin by 5 to 60 nm, and the ECO routes some base nets
again, whose old vias then go. A landing step (``flow/eco_landings.tcl``)
plans to move such vias back within the pins: a removed base via whose
landing stood outside comes back on its place as the new net's via on that
pin, and an added via that sticks out moves along its pin, with a met1
rectangle over the old pad and the new one. In compact-eco-05 (on
compact-15's database) its nine moves left all 214 landings within the
cells' li1 and DRC and LVS passed. In compact-eco-06 (on compact-17's
database) three of its moves crowded a neighbour, and three nets whose via
it had put back came out of the extraction with partial parasitics, since
the extraction does not join the bridging rectangle. The step therefore
only plans its moves and leaves them unapplied. The ECO lists every landing
in ``build/compact_eco/route/eco_landings.txt`` and counts those outside
the cells' li1, where the li1 mask differs from the derivative's, so the
ECO is not yet a strict metal-only change (see the README's open list).
The sign-off command's frozen check counts every net with an added or
removed mcon via as an li1 change, wherever it lands.

Clock and scan after the ECO (signoff-20, on that run's derivative): the
four new flops hang on leaf ``clock_split_231_net`` at 2.807 to 2.808 ns at
the slow corner (2.804 to 2.805 ns predicted before the ECO), inside the
base's window, and insertion (2.969 ns), skew (0.547 ns before, 0.546 ns
after) and clock pin slew (0.220 ns) did not move. Hold on the leaf's data
pins at the fast corner went from 0.171 ns to 0.160 ns (0.160 ns
predicted). The new flops join scan chains 2, 4, 6 and 7, so every
``clk_core`` chain holds 1,128 flops and chain 0 keeps its 686 ``clk_fab``
flops; the chain order file of the ECO level
(``build/compact_eco/scan_stitch/``) gives the new order. The ECO level's
sign-off is open on the li1 item and its own base layer check fails (16 of
251 landings outside the cells' li1), so these figures are not signed
off.
