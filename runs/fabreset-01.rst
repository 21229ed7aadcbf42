fabreset-01: function checks of the fab reset repair
====================================================

What it was for
---------------

The repair of the fab reset path (ingest, input FIFO read side) in 48dc342
and the bench run ``test=reset_fab_hold`` with its source modes (d6fd995 to
741532f). All figures below come from this checkout's function checks; no
layout was built in this run.

Old RTL against the new run
---------------------------

The bench of 741532f was built against the ingest and FIFO read side of
637e81c (the RTL before the repair) in a scratch build and run with
``+test=reset_fab_hold``. The run fails, as it must:

.. code-block:: text

   [    58.110 us] FAIL READBACK header 20030010, expected 210d0000 (entry 1)
   [    59.199 us] FAIL ERROR header 31050001, expected 31980001 (entry 2)
   [   112.210 us] FAIL MATCH tag 6 word 1: got 82b3fc8c, expected ed392e63
   [   258.858 us] FAIL ERROR header 31740001, expected 34120001 (entry 5)
   [   332.368 us] FAIL MATCH header 100d0008, expected 100e0008 (entry 5)
   [   418.788 us] FAIL MATCH header 100e0008, expected 10140008 (entry 6)
   [   510.105 us] FAIL READBACK header 21170000, expected 21030000 (entry 5)
   [   544.142 us] FAIL READBACK header 20170010, expected 21030000 (entry 5)
   [   735.531 us] FAIL MATCH header 13220008, expected 10230008 (entry 11)
   [  1310.000 us] FAIL watchdog: no progress for 40000 clk_core cycles (phase 20, 18187 beats accepted)
   BENCH FAIL (10 failures)

The first line is a held READBACK answered twice; the third a TILE after a
cut CONFIG that ran on the cut CONFIG; the MATCH lines an extra MATCH after
a held TILE. The watchdog stops the run in phase 20, so its coarse pass,
fine pass and held-results sections did not run on the old RTL. The eleven
earlier runs pass on the old RTL with the new bench (the bench's default
source mode is the earlier source).

New RTL
-------

At d0a099f (RTL of 48dc342), with ``-j 3``::

   signoff run signoff/mcor.toml --only lock,design,bench,coverage,mutants --out <scratch>

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 54 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 222 s
   figures: bench_latency_cycles=6686 bench_tile_cycles=5859 bench_tile_cycles_worst=5957

Coverage 99.77% of lines and 99.46% of branches; not reached: ingest's
default state item and the else arm of its CLOSED state (the fab reset
still low when the flush handshake ends, which a 4-cycle reset never
gives), and one case item of the result unit. Mutants: 30 of 30 and 20 of
20 caught, one each proved equivalent. Shortest closure of
``s_axis_tready`` after a fab reset: 15 ``clk_fab`` edges (reset_sweep,
reset_fab_hold), 16 in reset_fab and reset_min.

Throughput and latency
----------------------

The workload run with a scratch monitor bound to ``mcor`` (not kept),
counting ``clk_fab`` edges from a TILE's first transferred beat to its last,
on the RTL before and after the repair:

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle-start TILEs, first to last beat
     - Sustained TILEs
     - ``latency_cycles``, ``tile_cycles``, ``tile_cycles_worst``
   * - before (637e81c)
     - 965, 965, 965 cycles
     - 3,573 to 3,597
     - 6,685, 5,856, 5,956
   * - after (48dc342)
     - 965, 964, 965 cycles
     - 3,572 to 3,595
     - 6,686, 5,859, 5,957

The hold register adds one ``clk_fab`` cycle before a beat reaches the FIFO,
and ``s_axis_tready`` now keeps room for every beat on its way; the TILE
still enters an idle block in 965 cycles.
