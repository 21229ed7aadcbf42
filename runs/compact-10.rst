compact-10: post-route trials on compact-09's routed database
=============================================================

What it was for
---------------

compact-09 left four misses (``signoff/pending``): scan enable slew (105
pins, worst 2.523 ns), one antenna net (scan enable to 42 clock gate SCE
pins), clk_fab port skew (0.648 against 0.6 ns) and the own clock check
(clk_core 3.252 ns against 3.2, skew 0.606 against 0.6). These trials read
the causes on compact-09's databases and ran the post-route stage again, at
the commits below, on compact-09's routed database (``route.odb`` of
signoff-12, commit 4bf97f5) in a scratch clone, each from that same input.
They are trials of one stage, not clean builds, and no sign-off ran on
them; the figures are the flow's own extraction with the kit update's
rules at the slow corner (``eco:`` and ``post_route:`` lines of the stage),
and where marked, reads of the saved databases with the scratch scripts
named below, which are not in the project.

Causes read on compact-09
-------------------------

- Scan enable slew. The worst nets lie in the upper lane band: net18915
  (buf_16, 23 SCE loads within 454 x 60 um) was routed 2,702 um long, up to
  y = 1,835 um over the sign row, and its global route guides already ran
  there (``route/groute.odb``: guides up to y = 1,842 um). Over all signal
  nets, 20 read over twice their placement estimate and 50 fF more on the
  extraction (637 against 261 fF for net18915). The clock branch net that
  compact-09 routed again had taken the same way.
- Clock insertion. 1,429 delay cells balance the tree at placement. Sinks
  without one spread from 2.750 to 3.118 ns on the extraction; sinks behind
  one from 2.646 to 3.252 ns: the cells on the latest paths read 0.3 to
  0.45 ns later than their estimate (one path: root net +0.15 ns, branch
  net +0.15 ns, delay cell +0.05 ns). The latest sink of the tree sat behind
  two delay cells.
- clk_fab port skew. sign-off's mean is that of all 618 clk_fab sinks
  (1.764 ns): 512 word registers behind the u_ingest gates arrive at about
  2.0 ns, the 98 free registers (``u_ingest.in_data`` among them) at 1.12 to
  1.20 ns.
- Root nets. clock_root_net (clkbuf_16 at the pin, six branch buffers up to
  1.3 mm away, 2,477 um routed) gives its loads 1.10 to 1.11 ns of slew, over
  the 1.0 ns limit; these pins are part of compact-09's 105.

Trials
------

All four took the same input and ran the post-route stage's own edits as
follows. Threads: 6, trial 4 at 4.

1. Uncommitted state before cab4f60: signal nets over twice their estimate
   routed again on their own guides (24 nets), one delay cell for clk_fab's
   early part, diodes for a net over the antenna rule again, and a clock
   trim inside the post-route session. The stage routed clean (0 antenna
   after round 2, where net19706 took 25 diodes; 0 DRC; 25.4 min); slew
   misses on the extraction fell from 171 to 23. The trim at 3.05 ns took
   out 221 delay cells, and the global route of the changed nets stopped on
   GRT-0116. The trim run again in a session of its own on the saved
   database (target 3.1 ns) took out 93 cells and routed clean; read on its
   extraction (scratch sink walk): clk_core 2.646 to 3.137 ns, skew 0.491
   ns, clk_fab 1.541 to 2.007 ns with a mean of 1.887 ns. The 23 slew pins
   left: scan enable net18914 (buf_16, 17 loads, 1,690 um) at 1.10 to 1.12
   ns, and the root nets' branch buffers at up to 1.11 ns.
2. As 1 with the trim in a session of its own, and nets of strong buffers
   over 0.9 ns split by a copy of their driver, clock nets included. The
   split of the root nets clock_root_net and clock_root_net_3 moved their
   sinks: routed, clk_core read 2.193 to 3.623 ns and hold -0.247 ns, and a
   split root net stayed over the antenna rule (clock nets were left to
   diodes that this state never adds). Stopped.
3. cab4f60: root nets left to the tree stage, signal nets split (three
   nets). The global route of antenna round 1 (four buffers, on nets that
   had been routed on their own) stopped on ``vector::_M_range_check``
   inside the router.
4. 1a36b7a: diodes beside each gate pin of a net over the antenna rule once
   nets were routed on their own. The stage routed clean: antenna round 1
   put 9 diodes on four nets, round 2 found none, 0 DRC, 26.9 min. Slew
   misses on the extraction: 13, all on root-net loads (up to 1.10 ns). The
   trim session then crashed in GlobalRouter::updateDirtyRoutes (signal 11):
   it had destroyed the delay cells' nets while the router's incremental
   mode ran. 59a9916 takes the cells out before that mode starts; run again
   on trial 4's saved database, it took out 135 delay cells, routed their 25
   nets on their own guides in 9.6 minutes (0 antenna, 0 DRC), and judged
   the result on its own extraction:

   .. code-block:: text

      post_route: routed: clk_core registers from 2.646 to 3.256 ns
      eco: after routing: 13 slew and 0 capacitance misses, setup WNS 0.528 ns TNS 0.000 ns, hold WNS 0.043 ns TNS 0.000 ns
      post_route: after: clk_core registers from 2.646 to 3.162 ns
      post_route: u_gray0.u_macro/dout1[6] still at 26.0 fF

   The 13 slew pins are the root-net loads, which this input's tree
   (compact-09's) still has. u_gray0.u_macro/dout1[6], routed again for
   its 21.8 fF, came back at 26.0 fF, under the pin's 27.56 fF.

Tree stage trial
----------------

The root split (``clock_root_slew``, 0.6 ns at placement) was tried on
compact-09's placed database at cab4f60, tree stage only:

.. code-block:: text

   cts: 10 branch nets split for slew
   cts: 7 root nets split for slew
   cts: balance pass 0, clk_core sinks from 2.130 to 2.919 ns
   cts: balance pass 3, clk_core sinks from 2.506 to 2.919 ns
   cts: 278 delay cells balance the clk_core tree
   worst slack max 0.11

compact-09's tree stage: sinks 2.695 to 3.099 ns at placement, 1,429 delay
cells, worst slack +0.25 ns after its repair. The routed result of this tree
is that of the clean run signoff-13.

What it decided
---------------

- Signal nets far over their estimate are routed again on their own guides,
  and strong-buffer signal nets still over 0.9 ns are split (cab4f60).
- Clock root nets are split at the tree stage, not after routing (cab4f60).
- Late delay cells are taken out in a session of their own after the
  post-route stage (cab4f60), before the router's incremental mode starts
  (59a9916).
- A clk_fab delay cell brings the free registers within 0.45 ns of the mean
  (cab4f60).
- Antenna nets get diodes beside their gate pins once nets were routed on
  their own (1a36b7a).

Scratch reads used: a per-net comparison of placement estimate and
extraction, a clock sink walk with the number of delay cells on each path,
a net route reader (length, vias, wire box) and a slew report at the slow
corner. They are not project files.
