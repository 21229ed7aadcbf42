compact-04: a higher lane band routes; timing at global route does not
======================================================================

Trials after compact-03 from the same placement flow, each from the stage
that its change touches, at 4 threads in scratch checkouts and at the
pinned 6 back-end threads in the working build (commits b43af59 to
4c36c4e). Each route stage stopped where the flow stops it.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane band (um)
     - Extra iterations
     - Overflow after global route
   * - compact-03: fine channel 260 um, target density 0.55
     - 217
     - 100
     - 148 (met3 124)
   * - target density 0.45
     - 217
     - 100
     - 112
   * - fine channel 230 um, target density 0.55
     - 251
     - 29
     - 0

A lower density spread the lanes but left the band too low for the
broadcast nets and the pins of S0 to S2 and G0 on both sides of it. The
fine channel of 230 um (``fine_channel`` in ``flow/settings_compact.tcl``)
moves the upper fine row down 34.5 um and leaves the band 251 um high. The
fine channel itself then routes without overflow, so it was taken.

Clock tree and timing at global route
-------------------------------------

With the channel at 230 um the stage got past global routing and stopped
on its timing gate after the repair at global route:

.. code-block:: text

   route: before repair at global route
   worst slack max -1.34
   route: global route setup WNS -1.702 ns, TNS -11.857 ns, hold WNS -0.333 ns
   route.tcl: setup WNS ... at global route is below -0.3 ns

The global route read the clock tree far slower than the placement
estimate had. Five branch nets split for slew had their copies at the
centre of their loads, which lengthened the root nets above them:
``clock_root_2`` read 0.779 pF with a 1.08 ns edge, and the branch copy
behind it took 1.95 ns, so registers a few hundred um apart were clocked
1.5 ns apart. With the copies beside their driver instead (``flow/cts.tcl``),
the root nets read 0.30 to 0.31 pF and the stage got to -0.472 ns:

.. code-block:: text

   route: global route setup WNS -0.472 ns, TNS -0.960 ns, hold WNS -0.096 ns

   u_fine.product[0][4] to u_fine.product_sum[0][17], slack -0.902 ns before repair
   launch clock 3.384 ns: clock_root_2, clock_branch_split_2 (0.996 ns),
     clkbuf_5_19__f_clock_root_net 0.499 pF, 0.739 ns edge (0.848 ns),
     clkbuf_leaf_255 (0.896 ns)
   capture clock 2.230 ns
   data 11.75 ns, of it 1.9 ns in eight repair buffers (wire1243 to wire1250)

Two causes remain. The branch nets read about 1.5 times heavier on the
global route than on the placement estimate, so ``clkbuf_5_19`` was not
split at 0.45 ns. And ``u_fine.product_sum[0][17]`` stands beside its loads
at x = 555 um, 700 um west of the adder that drives it at x = 1,240 um,
because global placement is for wire length only. The next trial
(compact-05) splits branch nets from 0.35 ns and weights the critical nets
in two timing passes of global placement.
