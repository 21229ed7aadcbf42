Physical design
---------------

The block is placed flat in one landscape outline, with the ten SRAMs in
three groups that follow the data flow: the sign macros along the north edge
above the lane array, the fine block (two template and four gray macros) in
the south-east, and the result macro in the south-west corner in front of the
result pins. The flow scripts find each macro by its master and its wrapper's
instance name (``u_sign0`` to ``u_sign2``, ``u_template0``, ``u_template1``,
``u_gray0`` to ``u_gray3``, ``u_record``), so no full path is written into
them.

Outline
~~~~~~~

The outline follows from the starting utilization of 45% at a width to
height ratio of 1.3. The standard-cell area is taken after scan replacement
and tap insertion, before any repair, and the macros count in full:

.. code-block:: text

   (A_cells + A_scan + A_taps + A_macros) / A_core = 0.45
   A_taps = t (A_core - A_macros),  t = 0.46 um / (2 x 14 um) = 1.64%
   A_core = (A_cells + A_scan + A_macros (1 - t)) / (0.45 - t)
   W = sqrt(1.3 A_core), H = W / 1.3, rounded up to the site (0.46 um) and row (2.72 um)

``flow/outline.tcl`` evaluates this on the synthesized netlist and writes
``build/floorplan/outline.tcl``, which names its generator. At RTL freeze that
file is copied to ``flow/outline_fixed.tcl``, which the floorplan then reads
in its place, so that later netlist changes no longer move the outline.

.. list-table:: Outline from the current netlist
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, as synthesized
     - 394,994
   * - scan replacement, flop to scan flop (8,510 flops)
     - 53,257
   * - well taps
     - 64,551
   * - SRAM macros
     - 2,282,429
   * - core, at 45%
     - 6,214,800
   * - core width x height
     - 2,841.88 x 2,186.88 um

The SRAM area is six 256x32 macros (479.78 x 397.5 um) and four 512x32
macros (683.1 x 416.54 um). The die adds 10.12 um on the west and east and
10.88 um on the south and north for the pins, which keeps the core on the
site and track grids. Measured on the placed design before repair, the cells,
taps and macros fill 45.0% of the core.

Macro placement
~~~~~~~~~~~~~~~

Signals use met1 to met4 and cannot cross a macro. Every macro here uses
pins on all four sides, so each macro keeps 60 um from the core edge on
every side and 60 um from its neighbours. Each bottom edge is then moved up
(south rows) or down (north row) until the macro's top edge lies 0.8 um
above a multiple of 6.9 um (the global router's cell), an offset at which
these SRAMs have routed without overflow where 2.5 and 3.6 um did not.

.. list-table:: Macro positions (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Position
     - Reason
   * - S0, S1, S2
     - ``u_sign0`` to ``u_sign2``
     - MX
     - (70.38, 1735.40), (610.42, 1735.40), (1150.46, 1735.40)
     - north row, dout1 faces the lane array below, the write port faces a
       strip along the north edge
   * - T0, G0, G1
     - ``u_template0``, ``u_gray0``, ``u_gray1``
     - R0
     - (825.24, 755.60), (1365.28, 757.26), (2108.64, 757.26)
     - upper fine row, port 0 faces down into the fine channel
   * - T1, G2, G3
     - ``u_template1``, ``u_gray2``, ``u_gray3``
     - MX
     - (825.24, 72.50), (1365.28, 74.16), (2108.64, 74.16)
     - lower fine row, port 0 faces up into the fine channel
   * - R
     - ``u_record``
     - R0
     - (70.38, 72.50)
     - south-west corner, in front of the result pins

The fine rows are anchored on the east edge: G3 keeps 60 um from the east
and south edges, and G2 and T1 follow to the west at 60 um gaps. The upper
row stands 260 um above the taller macro of the lower row, which leaves the
fine channel for the rotator, multipliers and accumulators between the two
port-0 sides. The six dout1 buses face away from the channel, into the strip
below the lower row and the band above the upper row, where their capture
registers sit. The result region between R and T1 is about 275 um wide.

The rows under every macro and a 10 um halo around it are cut. With a 2 um
halo, the cells beside the pin edges took the gcells that the pin access
needs, and the global route overflowed along the channel edge of the lower
fine row. The 60 um gaps between the macros of one row carry soft placement
blockages, so that the placer leaves them to the routes (mostly the port-1
address and the captured data) and only repair buffers land there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - west
     - ``s_axis_*``, ``clk_fab``, ``rst_fab_n``
     - met3
     - between the result macro and the sign row, facing ingest
   * - south
     - ``m_res_*``
     - met2
     - in front of the result macro
   * - south
     - ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - met2
     - between the result macro and T1
   * - south
     - ``clk_core``
     - met2
     - at x = 1335.6 um, the middle of the gap between T1 and G2
   * - west and east
     - ``VPWR``, ``VGND``
     - met5
     - a 10 um pin at each end of every met5 strap

Placement
~~~~~~~~~

Scan replacement swaps every flop for its scan twin under the same name
before placement. The scan enable then reaches 8,546 pins, so it is hung
under two buffer levels (268 ``buf_4`` leaves and 9 ``buf_8`` branches, 32
pins each, in register name order), because a single net of that size made
every parasitic update of the repair slow. Global placement is for wire
length only, at a target density of 0.55. Repair then buffers the ports,
fixes slew, capacitance and fanout, fixes setup at the slow corner with a
0.2 ns margin, and fixes the slews that the timing moves left. It works with
the scan enable free, because the functional constraints hold it at 0 and
its tree would otherwise be left unrepaired. Detailed placement then
legalizes. ``make place`` runs every
stage and writes ``build/place/report.txt`` and ``build/place/layout.png``.

Power grid
~~~~~~~~~~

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
     - horizontal straps across the whole core, macros included
     - 3.2
     - 54.4

The met5 straps run across every macro and are joined by via4 arrays to the
macros' vertical met4 supply pins (``vccd1`` on ``VPWR``, ``vssd1`` on
``VGND``). The grid is fed only at the met5 pins on the west and east edges.
A met5 strap fed from both ends drops most at its middle. At the typical
corner (1.8 V), with 50 mW spread over the core:

.. code-block:: text

   V = j p (R_s / w) L^2 / 8
   j = 50 mW / 1.8 V / 6.21 mm2 = 4.5 nA/um2, p = 54.4 um (one strap per net and pitch)
   R_s = 0.0285 ohm/sq (met5), w = 3.2 um, L = 2,862 um
   V = 4.5e-9 x 54.4 x 0.0089 x 2,862^2 / 8 = 2.2 mV

The met1 rails between met4 straps add about 1 mV, and each macro's 5 mW
enters through its own straps, so the static drop should stay well inside 3%
of the supply (54 mV). The 50 mW total is an estimate ahead of the power
analysis, and the drop has not been analysed yet. The met4 pitch is set by
routing, not by drop, because met4 also carries signals.

Clock tree plan
~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge, in the gap between T1
and G2, because the sinks spread over the whole core and a pin beside the
result macro would add about 0.7 mm to the reach of the far corners. The
longest reach from the pin is then about 3.7 mm (to the north-east corner of
the core, 3.5 mm to the north-west), against 4.4 mm from the south-west.

The tree has a trunk of ``sky130_fd_sc_hd__clkbuf_16`` repeaters on met4,
which climbs the T1-G2 and T0-G0 gaps to the band between the fine block and
the sign row and then runs east and west along it. The leaf level under the
trunk uses ``clkbuf_4`` and ``clkbuf_8`` with at most about 30 sinks each. The
macro clock pins (20, one for each port) are balanced with the flops. The
insertion delay at the slow corner with the 5% derate is budgeted as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Delay (ns)
   * - pin to the band, 1.5 mm of trunk
     - 3 x clkbuf_16, 500 um each
     - 0.7
   * - band to the farthest corner, 2.2 mm
     - 4 x clkbuf_16, 550 um each
     - 0.9
   * - distribution inside a region
     - 2 levels of clkbuf_8
     - 0.6
   * - clock gate (``sdlclkp``) where present
     - 1
     - 0.5
   * - total, against 3.2
     -
     - 2.7

Each trunk stage drives 500 to 550 um of met4 (about 0.15 fF/um, so 80 fF)
and the next repeater, which a ``clkbuf_16`` does in about 0.22 ns at the
slow corner with a slew under 0.2 ns. The wire itself adds under 10 ps a
stage. The figures are hand estimates from the Liberty tables, to be
confirmed by the clock tree stage. The budget leaves 0.5 ns, so the farthest
sinks can take no extra level: a gated register group in a far corner gets
its gate in place of the last buffer level. The skew target of 0.6 ns is met
when every path from the pin has the same number of levels and the near sinks
are reached through the same trunk stages as the far ones, which is why the
trunk is balanced by construction rather than left to the stock tree
builder.
