post-02: the dout pin over its margin, and its buffer's size
===========================================================

Trial of the post-route stage of commit 756ce2a on a copy of signoff-10's
build (its ``route.odb`` and everything before it, unchanged inputs), then
``make final`` and ``make check-sram-pins``, 8 threads. No sign-off run was
made on it; the clean run at that commit is the proof.

Cause
-----

A finer read of signoff-10's SRAM pin table (loads to 0.00001 fF) put
``u_template0.u_macro/dout1[29]`` at 22.00428 fF at ss on the kit's
extraction, 4 aF over the frozen block's 22 fF margin. The own check had
passed it because the table rounded loads to 0.01 fF. The pin's only load
is ``sram_out1078``, placed 16 um away as a ``buf_4`` by the placement
repair and sized up to ``buf_6`` (4.63 fF of input against 2.41 fF) by a
later repair. The post-route stage routed the net again, and the router
took the same detour every time (about 17.4 fF of wire).

Fix
---

The post-route stage now takes the load buffer of every dout net that it
routes again (those over 20 fF) back to ``buf_4`` before routing. Two
buffers changed, on ``dout1[14]`` and ``dout1[29]`` of ``u_template0``.
The table now writes loads to 0.001 fF, and a selftest case at 22.004 fF
fails.

.. code-block:: text

   post_route: sram_out1063 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_4 at u_template0.u_macro/dout1[14]
   post_route: sram_out1078 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_4 at u_template0.u_macro/dout1[29]
   eco: 9 new or changed cells, 51805 unchanged cells locked of 101489
   eco: 29 nets to route of 48051
   eco: antenna round 1, 2 nets over the rule: net1062 net1077
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.175 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   sram_pin_summary: build/route/sram_pins.txt: 558 input and 640 dout pins
     input slew over 0.8 ns: 0, worst 0.344 ns at u_gray2.u_macro/din0[1]
     dout load over 22.0 fF: 0, worst 16.897 fF at u_gray2.u_macro/dout0[21]
   sram_pin_summary: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
     - post-02
   * - ``u_template0.u_macro/dout1[29]`` load at ss
     - 22.004 fF
     - 5.921 fF
   * - ``u_template0.u_macro/dout1[14]`` load at ss
     - 9.151 fF
     - 6.900 fF
   * - worst dout load at ss
     - 22.004 fF
     - 16.897 fF (``u_gray2.u_macro/dout0[21]``)
   * - setup, hold after the stage (ns)
     - +0.175, +0.029
     - +0.175, +0.029
   * - nets routed by the stage
     - 25
     - 29
   * - stage time at 8 threads, with the DRT-1231 restart
     - 12 min
     - 12 min (started 22:17, ``post.odb`` at 22:29 UTC)

Not checked in this trial: the sign-off command, the clock tree checks,
the kit update ECO on this database. The four SRAM input nets that stay
long (``u_gray2.u_macro/din0[1]`` 56.7 fF and others) are unchanged; their
slew stays within 0.8 ns.
