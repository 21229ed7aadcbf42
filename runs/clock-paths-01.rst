clock-paths-01: the timing models' clock tree paths against the own arrival table
==================================================================================

What was run: ``scripts/clock_path_breakdown.tcl`` (commit 012ed64) on
signoff-20's frozen block (commit 208962a, the tree of release 1.3):
``build/route/final.odb`` with the route stage's SPEF of each corner, as
the hand-off views read them, mode ``func``, the three corners, each of
the four SDC variants in a session of its own (12 sessions, one thread
each, 03:30 to 03:39 UTC on 29 December). The sinks are those of
signoff-20's clock tree dumps (``build/clock/func_CORNER.txt``): 7,892
``clk_core`` registers, 20 ``clk_core`` SRAM clock pins and 686 ``clk_fab``
registers. No sign-off command was run, and the timing models were not
written again; their figures below are read from signoff-20's
``build/views/mcor_func_CORNER.lib``.

Variants: ``whole`` is ``constraints/func.sdc`` as it stands (the own
arrival table's basis), ``no_drivers`` leaves out its two
``set_driving_cell`` commands (the timing models' basis), ``no_derates``
its six ``set_timing_derate`` commands, ``neither`` both.

Late arrival at the ``clk_core`` registers, earliest to latest (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - whole
     - no_drivers
     - no_derates
     - neither
     - timing model (min, max clock tree path)
   * - slow
     - 2.259 to 2.675
     - 1.871 to 2.285
     - 2.152 to 2.547
     - 1.782 to 2.176
     - 1.782, 2.176
   * - typical
     - 1.255 to 1.500
     - 1.037 to 1.283
     - 1.195 to 1.429
     - 0.988 to 1.222
     - 0.988, 1.222
   * - fast
     - 0.832 to 1.001
     - 0.686 to 0.855
     - 0.793 to 0.953
     - 0.654 to 0.814
     - 0.654, 0.814

``whole`` gives the own arrival table's figures and ``neither`` the timing
models' figures exactly, so the models leave out both the driving cell and
the derates (the models' early and late paths are equal).

At the inputs on the ``clk_core`` port's net (eight ``clkbuf_16`` root
buffers), late arrival and slew (ns):

.. code-block:: text

   clock_path_breakdown: whole slow clk_core port net 8 loads late 0.245 to 0.247 slew 0.317 to 0.318
   clock_path_breakdown: no_derates slow clk_core port net 8 loads late 0.233 to 0.235 slew 0.317 to 0.318
   clock_path_breakdown: neither slow clk_core port net 8 loads late 0.002 to 0.004 slew 0.004 to 0.007
   clock_path_breakdown: no_derates typical clk_core port net 8 loads late 0.142 to 0.144 slew 0.197 to 0.197
   clock_path_breakdown: no_derates fast clk_core port net 8 loads late 0.104 to 0.105 slew 0.149 to 0.149

Breakdown of the gap at the ``clk_core`` registers (earliest, latest):

- slow: 0.477, 0.499 ns in all. The ``buf_4`` driving cell adds 0.370,
  0.371 ns without the derates: 0.23 ns to the root buffers' inputs, and
  the rest (about 0.14 ns) in the root buffers, whose input slew is
  0.317 ns instead of 0.007 ns. The 5% late derate adds 0.107, 0.128 ns.
- typical: 0.267, 0.278 ns; driving cell 0.207 ns (0.142 ns to the root
  inputs), derate 0.060, 0.071 ns.
- fast: 0.178, 0.187 ns; driving cell 0.139 ns (0.104 ns to the root
  inputs), derate 0.039, 0.048 ns.

``clk_fab`` (two loads on its port's net) at the slow corner: whole 1.341
to 1.960 ns, neither 0.939 to 1.528 ns (the timing model's 0.939 and
1.528), of which the driving cell is 0.338 ns and the derate 0.064 to
0.094 ns.

Not done: signoff-10's tree, whose gap was 0.32 to 0.34 ns at the slow
corner, was not timed with this script, so why the gap grew since then is
not measured; the eight root loads of release 1.3's ``clk_core`` port net
against fewer there is a likely reason, not a finding.
