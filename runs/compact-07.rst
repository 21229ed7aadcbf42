compact-07: timing-driven placement with the region-aware tree
==============================================================

The settings of compact-06 (fine channel 230 um, branch split from 0.45 ns
beside the driver, clock loads on their side of the macros) with two timing
passes of global placement (``place_timing_overflows`` 64 and 29) and eight
root buffers at the pin, from global placement in a scratch checkout at 4
threads. It is the best trial so far before the repair at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - After placement repair
     - After the tree's repair
     - At global route, before repair
     - After repair at global route
   * - compact-04
     -
     - -0.59 ns
     - -1.37 ns, hold -0.05 ns
     - -0.472 ns
   * - compact-06, eight roots
     -
     - -0.25 ns
     -
     - -0.724 ns
   * - compact-07
     - +0.10 ns
     - +0.19 ns
     - -0.43 ns, hold -0.10 ns
     - not reached (stopped in the incremental global route)

The repair at global route inserted 1,274 buffers on 913 nets for slew
and long wires, resized 110 cells for setup and inserted 166 hold buffers,
and its incremental global route was still running 40 minutes later, when
the run was stopped to free the machine. Global placement took 13 minutes at 4
threads, against under one minute for wire length only, so CI would take
about 20 minutes with it. The settings of this trial are not in the
committed flow; they are the starting point of the next run.
