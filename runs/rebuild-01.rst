rebuild-01: the released blocks rebuilt with the flow of the compact work
=========================================================================

``make final`` and then ``make -j2 signoff-frozen signoff-eco`` from a clean
clone of commit 53183ec with an empty build, the lock beside the clone, and
the default threads (8 for the back end, 6 jobs for each sign-off). This is
not ``make signoff``, which now builds the compact derivative as well and
stops on its route stage, and no ``--release`` run was made on it. It checks
that the stage scripts, now serving every level through settings, and the
post-route changes of post-03 and post-04 rebuild the released blocks.

.. image:: rebuild-01.png

Frozen block
------------

The frozen block reached its GDS in 49 minutes (synthesis at 07:31, route
at 08:14, post-route stage at 08:19, final at 08:20 UTC). The post-route
stage ran in one session of 5.7 minutes, without the DRT-1231 restart:

.. code-block:: text

   eco: wires of clknet_5_30__leaf_clock_root_net dropped, met1 end at (1097.790, 1497.300) in u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK on a first-pass box edge
   post_route: 6 SRAM pin nets over 20.0 fF routed again
   eco: 6 nets with new guides of their own
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns

No SRAM pin net stayed over 20 fF after it. ``signoff run signoff/mcor.toml
--record`` ended ``SIGNOFF PASS mcor: 29 passed`` (record not applicable in
a recording run), and every own check of the frozen block passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (release 1.0)
     - signoff-11
     - rebuild-01
   * - setup, hold (ns)
     - +0.175, +0.029
     - +0.175, +0.029
     - +0.174, +0.029
   * - cell area (um2), power (mW)
     - 590,266, 138.548
     - 590,261
     - 590,254, 138.546
   * - clk_core registers and macros at ss (ns), skew
     - 2.210 to 2.628, 0.418
     - 2.210 to 2.628, 0.418
     - 2.206 to 2.625, 0.419
   * - the same on the scaled rules
     - 2.775, 0.510
     - 2.775, 0.506
     - 2.772, 0.507
   * - worst SRAM input load, input slew, dout load
     - about 57 fF, 0.344 ns, 22.004 fF
     - 56.694 fF, 0.344 ns, 16.897 fF
     - 12.296 fF, 0.107 ns, 16.897 fF
   * - IR drop
     - 0.49%
     -
     - 0.49% (8.75 mV)

Against ``runs/signoff.csv`` (release 1.0) the recorded figures of the
frozen block moved by at most 0.12% (setup 0.174644 to 0.174428 ns, cell
area 590,266 to 590,254 um2, power 138.548 to 138.546 mW, wire length
2,733,430 to 2,732,736 um), well within the record check's 2%.

Updated block
-------------

The kit update ECO ran beside the frozen block's sign-off. Its swap round
left 43 slew misses, one capacitance miss and -0.212 ns of setup on its
extraction, and repair round 2 left none:

.. code-block:: text

   eco: after routing: 43 slew and 1 capacitance misses, setup WNS -0.212 ns TNS -0.217 ns, hold WNS 0.039 ns TNS 0.000 ns
   eco-kit: round 1 left misses, repair round 2
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.062 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   eco-kit: round 2 left no miss, no further round

``signoff run signoff/mcor_eco.toml --record`` ended ``SIGNOFF PASS
mcor_eco: 30 passed``, and every own check of the updated block passed:
no banned instance, 51,252 instances kept, 98.71% (76 resized in place, 90 moved,
504 removed, 1,121 added), clk_core 2.270 to 2.772 ns at the slow corner on
the scaled rules with 0.501 ns of skew, SRAM pins within 0.109 ns of input
slew, 12.952 fF of input load and 18.109 fF of dout load, scan shift
through the eight chains. Setup +0.062 ns and hold +0.041 ns, against
+0.016 ns and +0.041 ns in release 1.0, which the record check's 2% of the
period (0.256 ns) holds; cell area, power and wire length moved by under
0.1%. The whole run took 2 hours 32 minutes.

Not run: ``make signoff`` (it stops on the compact derivative's route
stage), ``signoff run --release`` on either block. The recorded
``runs/signoff.csv`` of the clone was not committed, so the file keeps the
figures of release 1.0.
