route-04: frozen route stage with its SRAM pin nets held
========================================================

.. image:: route-04.png

Trial of one setting on signoff-20's frozen clock tree: the route stage,
the post-route stage and the final stage of the frozen block ran again
from signoff-20's ``cts/cts.odb`` (commit 208962a) with
``route_hold_sram_pin_nets`` set to 1, so that the SRAM pin nets stay
held through the repair at global route, as the derivative's have since
compact-15. The stages were run by hand with ``openroad`` at 4 threads in
a copy of signoff-20's build (not through make, whose content stamps would
have sent the changed settings file back to the tree stage), from 23:30
UTC on 28 December to 00:44 UTC on 29 December. At 4 threads the router
and the repairs do not repeat signoff-20's 8-thread results exactly.
The SRAM pin table and its summary were then run on the final database;
no sign-off command and no other own check were run on it.

Cause (signoff-20): the frozen block's own SRAM pin check failed on
``u_gray2.u_macro/din0[24]``, driven from 68 um by ``wire3904``, a buf_16
that the repair at global route (``repair_design`` with its wire length
limit) put on the pin net after the route stage had released the SRAM pin
nets that placement repair holds.

.. code-block:: text

   route: 983 dont_touch nets released
   route: 983 dont_touch nets (SRAM pins, spare ties) held again for the repair
   route: global route setup WNS 0.144 ns, TNS 0.000 ns, hold WNS 0.056 ns
   route: 0 antenna nets, 0 detailed route violations
   post_route: before: clk_core registers from 2.199 to 2.697 ns
   post_route: after: clk_core registers from 2.275 to 2.697 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.281 ns TNS 0.000 ns, hold WNS 0.028 ns TNS 0.000 ns
   sram_pin_summary: build/route/sram_pins.txt: 558 input and 640 dout pins
     input slew over 0.8 ns: 0, worst 0.115 ns at u_gray2.u_macro/din0[4]
     input load over 22.0 fF: 0, worst 14.954 fF at u_gray2.u_macro/wmask0[1]
     dout load over 22.0 fF: 0, worst 13.599 fF at u_template0.u_macro/dout1[1]
     input pins whose driver is over 40 um away: 0
     input pins on a net with other loads: 0
   sram_pin_summary: pass

Against signoff-20 (8 threads, nets released): global route setup
+0.144 ns against +0.137 ns, after the post-route stage +0.281 ns and
hold +0.028 ns (flow's own extraction) against +0.315 and +0.014 ns,
clk_core registers 2.275 to 2.697 ns (skew 0.422 ns by the post-route
stage's reading) against 2.259 to 2.675 ns. Every SRAM input pin is
driven from within 40 um.

Decision: the setting becomes 1 for every level (the commit after this
record). The frozen and updated blocks have to be laid out and signed off
again with it; the derivative's own value was 1 already, but its tree
stage runs again too, since the settings file is among its inputs.
