compact-eco-01: metal-only ECO on a stand-in base, and the frozen layers
=========================================================================

What it was for
---------------

The first run of ``make compact-eco`` (commits ec0d9e0 to 24853f0), before
any derivative with spare cells had been routed. The stand-in base was
signoff-14's routed derivative (the database that compact-14 read) with five
spare clusters (``spare90`` to ``spare94``) placed and routed beside the
result unit in a scratch build. The patched RTL was a scratch copy of the
change in the form that ``eco/sequence_number.patch`` later gave it. All
steps ran at 4 threads. A probe of the sign-off command's [frozen] table ran
on signoff-15's routed derivative.

Patch
-----

``flow/eco_patch.py`` compared the base netlist with the netlist synthesized
from the patched RTL, register by register, on the Liberty functions:

.. code-block:: text

   4 new registers: u_result.sequence_number[0..3]
   16 registers with a new next state: u_result.queue[0..3][12..15]
   the enable is a function of 2 base nets   (all 2^14 values of its 14 register bits)
   point 0 net12005 rectifies 4 registers ... 4 loads move
   8514 registers compared over 262144 patterns: 0 differ
   PASS

The patch mapped onto 17 spare gates (5 ``inv_2``, 3 ``a21oi_2``, 2 each of
``nand2_2``, ``nor2_2``, ``xor2_1`` and ``xnor2_1``, one ``and2_2``) and the
four spare flops. ``make compact-eco-patch-selftest`` swaps two register
inputs of the mapped patch and the proof fails on 10 registers, as it must.
The whole-design comparison rests on random patterns; the proof of every
register is the sign-off command's equivalence check, which was not run.

Binding, clock and routing
--------------------------

The four flops took the reset net of the nearest result unit registers and
joined chains 2, 4, 6 and 7, which then held 1,128 flops like the others.
Their clock came from leaf ``clock_split_98_net`` (a ``clkbuf_16`` with 15
sinks, 6.5 um away). The prediction was written before the edit:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Before
     - Predicted
     - Measured
   * - slow
     - insertion, skew (ns)
     - 3.101, 0.553
     - 3.101, 0.553
     - 3.101, 0.552
   * - slow
     - new flops' clock arrival (ns)
     -
     - 2.711
     - 2.721
   * - typical
     - worst clock pin slew (ns)
     - 0.115
     - 0.115
     - 0.115
   * - fast
     - hold slack on the leaf's data pins (ns)
     - 0.166
     - 0.152
     - 0.149

21 spare cells were used and 43 nets routed (global route 0.6 min, detailed
route 9.3 min). The chain 2 link was 3.48 times the antenna rule at its
spare flop's SCD pin; two spare diodes were joined and the net routed again
to 0 antenna nets and 0 violations. No instance was added, removed, resized
or moved (215,757 before and after), and the scan shift check passed on all
eight chains in the new order.

Found:

- The four shortest chains include two that pass far from the result unit
  (detours of 1,634 um and 480 um to the link). The long chain 2 link broke
  the antenna rule, and one of its two diodes stood 691 um from the gate it
  protects.
- The project's restart for DRT-1231 drops the wires of u_sign2's pin nets,
  which the edit did not touch, so they are routed again; the first pass had
  1,118 violations before it converged to 0.

Frozen layers
-------------

The sign-off command's [frozen] ``layers`` key lists the layers whose wires
and vias must not change. A copy of signoff-15's routed derivative with the
wires of one two-pin net removed gave:

.. code-block:: text

   layers = met1 to met4, mcon, via, via2, via3:
     fail layer/met1: 1 changes: u_result.capture_data[0]$_DFFE_PP__D (L1M1_PR_MR gone from 209.07 1247.97)
     fail layer/met2, layer/mcon, layer/via: the same net
   layers = li1, via4, met5:
     fail layer/li1: 1 changes: u_result.capture_data[0]$_DFFE_PP__D (L1M1_PR_MR gone from 209.07 1247.97)

So ``signoff/mcor_compact_eco.toml`` lists li1, via4 and met5. The command
counts an mcon via (``L1M1_PR_MR``) as a shape on li1 as well, so every mcon
via that a metal-only change adds on a spare cell's pin, or removes, reads
as an li1 change, even where its li1 landing lies within the cell's own pin.
Sky130 cell pins are on li1, so no spare cell can be joined without one.
