signoff-17: make signoff at ab000f2, stopped after the frozen block's route stage
=================================================================================

.. image:: signoff-17.png

``make signoff`` ran at commit ab000f2 in a fresh clone with an empty
``build`` folder and the locked files beside it (default threads), from
15:29 UTC on 28 December. It was stopped at 16:37, once the frozen block's
route stage had shown that its clock tree still missed the limits, while
the compact derivative was in its route stage. The picture is the frozen
block's detailed placement (``make report`` run afterwards on this build;
no GDS was written). Beside it, CI (``.ci/run`` with an empty ``HOME``, a
fresh clone at ab000f2) passed in 18 min 39 s (function 6 min 43 s,
``mcor`` 3 min 44 s, compact 18 min 39 s).

Frozen block, route stage
-------------------------

.. code-block:: text

   route: 404 cells of clock nets without registers held in place for the legalization
   route: clock net clock_root_net_2 keeps its earlier guides instead of 793 um on met1 and met2
   route: 35 clock nets keep their earlier guides, 35 without registers left on met1 and met2
   route: global route setup WNS 0.125 ns, TNS 0.000 ns, hold WNS 0.050 ns
   route: antenna round 4, 0 nets over the rule
   route: 0 antenna nets, 0 detailed route violations
   post_route: before: clk_core registers from 2.058 to 3.211 ns

Resistance-aware routing took ``clock_root_net`` off met1 and met2, but the
latest sinks still arrived at 3.211 ns and the earliest at 2.058 ns. The
``clock_root_net_2`` line shows that the guides kept were already on met2:
they were noted after the first antenna repair, whose reroute of the nets
that take a diode had moved the net there (in a trial that noted them right
after the first global route, the net kept its guides off met1 and met2).
That net feeds the earliest sinks, so it does not set the latest arrival;
the change was not committed.

The tree, read on the route stage's extraction (the post-route stage's
``post_before_slow.spef``, ss corner) by walking each of the 7,912 clock
pins back to the port:

.. code-block:: text

   SINK 3.211 register u_parser.square[1][3]$_DFFE_PP_/CLK
       clknet_leaf_72_clock_root_net@3.208      clkbuf_16 (673.9, 1058.1)  fanout 22, guides met1 312 um, met2 151 um
       clknet_5_11__leaf_clock_root_net@2.777   clkbuf_16 (659.2, 1098.9)  fanout 14
       clknet_2_1_0_clock_root_net@1.994        clkbuf_8  (564.4, 1077.1)  fanout 16, guides met3 762 um, met4 732 um
       clock_root_net_1@0.765                   clkbuf_16 (1322.5, 13.6)   fanout 6, guides met3 939 um, met4 1,599 um
   SINK 2.058 register u_fine.gray_capture[131]$_DFF_P_/CLK
       ... clock_branch_net_58@1.276 ... clock_root_net_2@0.523
   sinks 7912, over 3.0 ns: 1214

The root net runs 1.8 mm from the pin to a clkbuf_8 with no buffer
between, and that clkbuf_8 drives 16 branch buffers over 1.5 mm. The
derivative's tree stage splits such root and branch nets and balances the
early drivers with delay cells; for the frozen block those settings were
off. 666309d makes the derivative's clock tree settings the defaults of
every level.
