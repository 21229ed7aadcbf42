post-04: the post-route stage without its DRT-1231 restart
==========================================================

The post-route stage (``flow/post_route.tcl``) ran by hand at commit
0fdc83d with the change below, 4 threads, on a copy of signoff-11's
``build/route/route.odb`` (the same database as that run's stage input):

.. code-block:: text

   THREADS=4 openroad -no_init -exit flow/post_route.tcl > build/route/post.log 2>&1

``make final`` and the sign-off command were not run on it.

Cause
-----

Since post-01 every post-route stage has stopped 40% into the first
detailed route pass and run again in a fresh session (signoff-11):

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK does not have access point
   eco: attempt 1 stopped on 1 pins without access points (u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK), running flow/post_route.tcl again in a fresh session
   eco: attempt 2, wires of clknet_5_30__leaf_clock_root_net dropped for u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK

None of the stage's edits is involved. A fresh session that reads
``route.odb`` and runs one pass of ``detailed_route`` with no edit at all
stops on the same pin. The cell (``sdlclkp_4`` at (1092.040, 1496.000) um,
R0) and its 36 neighbours within 8 um and two rows are placed the same in
``route.odb`` and ``post.odb``. Every cell that the stage adds or changes
(two clock buffers, two buffer swaps, five resized cells and three diodes)
is 332 um or more away from it.

The pin is lost to a wire that the route stage left. The met1 wire of
``clknet_5_30__leaf_clock_root_net`` that runs up from the pin at
x = 1097.790 um is cut in two at y = 1497.300 um:

.. code-block:: text

   NEW met1 ( 1097790 1497190 0 ) ( * 1497300 )
   NEW met1 ( 1097790 1497300 0 ) ( * 1497530 )

y = 1497.300 um is gcell line 217 (6.9 um gcells from the origin), and
217 = 31 x 7 is an edge of the router's first-pass boxes, which are seven
gcells a side. The CLK pin's met1 shape reaches y = 1497.305 um, 5 nm
past that edge, while its access points lie on the met1 track at
y = 1497.190 um below it. In a new session, the box above the edge reads
the cut as the net's connection to the pin, finds none of the pin's access
points inside itself and stops. The failed pass cannot be resumed in the
same session (post-01), hence the restart, whose dropped wires remove the
cut.

The cut comes from the route stage's first detailed route. Its detailed
routes were repeated from signoff-11's ``groute.odb`` with the wire ends
listed after each one (the same counts as signoff-11's ``route.log``:
18,232 violations after the first pass, 0 after the eleventh). The cut was
there after the first route, and the first antenna round's route ran over
it in the same session without a stop (5,564 and 1,086 violations after its
first two passes, as in signoff-11). Only a new session that reads the
database stops on it, and every post-route stage and ECO starts that way.

Of the 11,592 wire ends on gcell lines in ``route.odb``, 1,281 are on
first-pass box edges, and this is the only one inside a pin of its own
net. Five more lie on other gcell lines inside their pins:
``net2618`` at ``u_parser.config_fine_threshold\[3\]$_DFFE_PN0P_/RESET_B``
(x = 448.500 um, line 65) and four ``u_sign1.u_macro`` inputs (``addr1[1]``
to ``addr1[3]`` and ``csb1``, x = 1090.200 um, line 158). signoff-11's
stage routed past all five without a stop, and they are left as they are.

Fix
---

``flow/eco_round.tcl`` gets ``drop_wires_split_in_pins``, which runs at
the start of ``start_drop_list``, so in the post-route stage and both ECO
stages before their edits. It drops the wires of every net with a wire end
on a first-pass box edge inside one of its own pins, and the router then
connects the net afresh, as the second attempt did. It takes about 5 s on
the block. The restart on DRT-1231 stays for any other case.

Result
------

.. code-block:: text

   eco: wires of clknet_5_30__leaf_clock_root_net dropped, met1 end at (1097.790, 1497.300) in u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK on a first-pass box edge
   eco: 9 new or changed cells, 51805 unchanged cells locked of 101489
   eco: 29 nets to route of 48051
   eco: detailed route done at 7.9 min
   eco: antenna round 1, 2 nets over the rule: net1062 net1077
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.175 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.210 to 2.609 ns
   eco: done at 15.8 min

Every ``post_route`` and ``eco`` line but the drop and the times equals
signoff-11's second attempt, and ``post.odb`` has the same sha256
(c521a6bd...).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - post-04
   * - DRT-1231 stops, sessions
     - 1, 2
     - 0, 1
   * - violations after each pass of the first route
     - 151, 71, 49, 0 (second attempt)
     - 151, 71, 49, 0
   * - setup WNS, hold WNS after the stage (ns)
     - +0.175, +0.029
     - +0.175, +0.029
   * - SRAM input pins still over 20 fF
     - 4
     - 4 (the same, same loads)
   * - ``post.odb``
     -
     - identical
   * - stage time
     - 14 min at 8 threads, 4.4 of them in the failed attempt
     - 15.8 min at 4 threads

The repeat of the route stage was stopped after the first antenna round's
second pass, to leave the machine free.

Not checked: the ECO stages (``flow/eco.tcl``, ``flow/eco_kit.tcl``) were
not run with the change. The check finds no such end in signoff-11's
``final.odb``, their input. ``make final`` and sign-off were not run,
because their input is unchanged. The box size of seven gcells is the
router's first pass as it stands, read from where it stopped, and the
check would miss the case if a later router changed it. The restart then
still catches it.
