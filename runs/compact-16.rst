compact-16: the route stage with clock guides kept and SRAM pin nets held
==========================================================================

What it was for
---------------

A trial of 4e75928 and 7eba15e on the derivative with spare cells: ``make
signoff-compact`` at 7eba15e in a fresh clone whose build was copied from
compact-15 up to the scan stitch, so that only the tree (its settings
changed) and the later stages ran, at 6 threads, 16:12 to 17:30 UTC. Not a
clean build.

What the route stage read
-------------------------

.. code-block:: text

   route: 1069 dont_touch nets (SRAM pins, spare ties) held again for the repair
   route: 52 clock nets keep their earlier guides, 72 without registers left on met1 and met2
   route: global route setup WNS 0.047 ns, TNS 0.000 ns, hold WNS 0.044 ns
   route: antenna round 1, 154 nets over the rule
   route: antenna round 2, 17 nets over the rule
   route: antenna round 3, 4 nets over the rule
   route: buffer in front of u_coarse.window\[0\]$_DFF_P__D_sky130_fd_sc_hd__mux2_1_X/A1 on u_sign0.dout1[24], 5.97 times the rule
   ...
   Error: route.tcl, 293 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)

At global route the repair left setup at +0.047 ns (compact-15: -0.024 ns)
and hold at +0.044 ns. ``clock_root_split_3_net`` was not among the nets
that the incremental route moved this time. 52 clock nets got their earlier
guides back; 20 others had cells moved by the repair's legalization and
kept the new guides, on met1 and met2 for 110 to 359 um each (branch nets).
The 72 nets that the stage reports include leaf-level nets whose guides
had over 100 um on met1 and met2 already after the first global route, so
the 100 um report limit is too low to single out the nets that matter.

The run stopped in the third antenna round: after four antenna buffers were
legalized, the full global route that gives them guides stopped on a range
error inside the router. compact-15's third round (one buffer) passed the
same command. Whether the guides given back earlier in the stage leave the
router's own state out of step with the database, which would explain the
error, was not traced, and no route stage database was written. The
sign-off of ``make signoff-compact`` then failed on the missing layout.

A probe after the run read compact-16's global route database in a fresh
session and ran the stage's full global route on it: that ended with
congestion (``GRT-0116``) after 5 minutes, without the range error, so the
error was not reproduced outside the run and its cause is still open.

Next
----

Read the router's state after the guides are given back (for example, give
the nets back their guides through the router rather than in the database,
or only after the last global route of the stage), and rerun the route stage
from compact-15's tree database before a clean build.
