Scan chains
===========

MCOR is fully scanned in eight chains. Every flop is swapped for its scan
twin before placement, and the chains are stitched after detailed placement,
when the flops have their final locations. Chain 0 holds the ``clk_fab``
flops and chains 1 to 7 share the ``clk_core`` flops, so no chain crosses a
clock domain and no lockup latch is needed. Every flop samples on the rising
edge. The stitch stage stops with an error if it finds a flop clocked
through an inverter or a flop without a scan twin.

Shift mode
----------

You shift with ``scan_mode`` and ``scan_en`` asserted and both resets held
inactive. ``scan_en`` selects the scan input of every flop and opens every
clock gate through its test enable, so every flop is clocked on each shift
cycle. ``scan_mode`` bypasses the reset synchronizers, so the flops see the
reset ports directly. Both clocks shift at 20 MHz (50 ns).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Shift mode
   * - ``scan_en``
     - input
     - 1, selects the scan path and opens the clock gates
   * - ``scan_mode``
     - input
     - 1, bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - input
     - one bit for each chain, sampled on the rising edge
   * - ``scan_out[7:0]``
     - output
     - driven from the last flop of each chain

The RTL declares the scan ports, leaves ``scan_in`` open and ties
``scan_out`` low. The stitch stage drives each ``scan_in`` bit through a
buffer placed at its pin, and moves the output buffer of each ``scan_out``
bit from its tie cell to the last flop of the chain.

Chain order
-----------

The ``clk_core`` flops are sorted by x and cut into seven stripes of equal
count, which go to chains 1 to 7 in the order of their ``scan_out`` pins
along the south edge. Within its stripe, and for chain 0 within the
``clk_fab`` flops, each chain is ordered by nearest neighbour (Manhattan
distance), starting at the flop closest to the ``scan_out`` pin. The order
is then reversed, so the chain ends next to its output and only the
``scan_in`` net runs long. That net only carries shift data.

A chain never ends on the first stage of a synchronizer, because that stage
would then drive an output port and the crossing check would fail. The
first stages are found by instance name (``*first_stage*`` on a scan flop).
If one falls at the end of a chain, it is moved to the last place but one.

.. list-table:: Chains on the current placement
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_fab``
     - 618
   * - 1, 3, 5
     - ``clk_core``
     - 1,128
   * - 2, 4, 6, 7
     - ``clk_core``
     - 1,127

Stitching adds about 5.5% of half-perimeter wire length (2.01 m to 2.12 m).
The stage repairs slew on the new nets and legalizes again before it writes
its checkpoint. Hold on the shift paths is left to hold repair after the
clock tree, which sees the shift paths because the flow leaves ``scan_en``
free.

Running the stage
-----------------

``make scan-stitch`` reads ``build/place/final.odb`` and writes the
following files to ``build/scan_stitch/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stitched.odb``
     - the stitched and legalized database, input to the clock tree
   * - ``stitched.v``
     - its netlist, for the shift simulation
   * - ``chains.txt``
     - chain, clock, length, first and last flop
   * - ``order.txt``
     - every flop by chain and position

Shift simulation
----------------

``make check-scan-shift`` simulates the stitched netlist in Icarus Verilog
with the kit's functional cell models, and with the SRAM macros as black
boxes that read zero. It holds ``scan_mode`` and ``scan_en`` at 1, runs
both clocks in phase at 50 ns, and shifts random bits into all eight chains
for 128 cycles more than the longest chain. For each chain, it finds the
shortest delay at which ``scan_out`` repeats ``scan_in`` for the rest of the
run. A chain passes when that delay equals its length in ``chains.txt``
exactly. A run takes about 30 s.

``make check-scan-shift-selftest`` runs the cases in ``tests/cases/scan/``.
Each case ties one flop's scan input low in a copy of the netlist and must
fail on the chain that it names, while the other chains still pass. You can
cut any link by hand with ``scripts/scan_shift_check.py --cut CHAIN:POSITION``,
where the position counts from the scan input.

The simulation has no delays, so it shows the connectivity of the chains
and the shift enable, not their timing. Shift timing is checked by static
timing in the shift mode.
