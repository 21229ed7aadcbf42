compact-eco-bench-01: function checks of the sequence number ECO
=================================================================

What it was for
---------------

The first function checks of ``mcor_compact_eco``: the patched RTL and
testbench of ``eco/sequence_number.patch`` (commit 7b654ea), built by ``make
kit-update compact-eco-source``. The layout ECO was not run, so only the
function group of the sign-off command was run, each with ``-j 4``::

   signoff run signoff/mcor_compact_eco.toml --only lock,design,bench --out build/signoff-eco-bench
   signoff run signoff/mcor_compact_eco.toml --only coverage,mutants --out build/signoff-eco-mutants

The command's lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 19 s
   SIGNOFF PARTIAL mcor_compact_eco (not signed off): 2 passed; not applicable: lock; ...
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 245 s
   SIGNOFF PARTIAL mcor_compact_eco (not signed off): 2 passed; ...

The lock check was not applicable in this checkout, which has no lock folder
beside it. The locked files were compared by hand and are unchanged.

Bench on the released and the patched result unit
-------------------------------------------------

To show that the patched bench reads the field, it was run once more with
the released ``rtl/mcor_result.sv`` in place of the patched one (a scratch
copy of the design description, not kept):

.. code-block:: text

   FAIL  bench        0 of 11 items passed, 16 s
   [ 216.809 us] FAIL header 10060008 carries sequence number 0, expected 1     (test=workload)
   [  46.662 us] FAIL header 21010000 carries sequence number 0, expected 1     (test=reset_min)

.. list-table::
   :header-rows: 1

   * - Result unit
     - Runs passed
     - First failure in every run
   * - released (bits 15:12 at 0)
     - 0 of 11
     - the second header, number 0 where 1 is expected
   * - patched
     - 11 of 11
     -

Each run of the patched bench ends with a summary of the cases it
exercised. The released runs already reach every case (wrap past 15, core
reset in mid-packet with the first packet after it, fab reset alone at a
count other than 0, READBACK headers), so no cases were added. The table
in the testbench notes gives the counts.

Mutants
-------

The default draw caught 30 of 30 and 20 of 20 with no survivor. One mutant
fell in the new logic (the MATCH and ERROR term of ``header_word``
inverted), caught by ``test=reset_fab``. Two more draws (``--seed 2`` and
``--seed 3``) drew nothing more in the new logic. They left survivors in
the released units (``seed 2``: 2, ``seed 3``: 8, which misses the 85% bar
of all modules at 80%), among them ``u_fab_core_reset.first_stage`` never
reset and ``u_parser.payload_count`` never reset. The patched bench differs
from the released one only in the header check, so these belong to the
released bench and were not answered here.

Eight changes of the new logic made by hand, each run through the patched
bench in the same way, all failed it:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs failed
   * - ``sequence_number`` not reset
     - 4 (``reset_core``, ``reset_min`` twice, ``reset_sweep``)
   * - steps of 3
     - 11
   * - bit 0 of the field always 1
     - 11
   * - bit 3 of the field never set
     - 10
   * - READBACK headers not counted
     - 10
   * - ERROR headers not counted
     - 7
   * - advance on every push
     - 11
   * - advance and OR on record reads as well
     - 6, on the RTL's own assertion; 6 on the bench's word check with the
       assertion removed

What was not checked
--------------------

Gate-level simulation, equivalence and every layout check wait for the
layout ECO. Record word 0 is never returned on ``m_res_``, so that it keeps
bits 15:12 at 0 is not checked by the bench.
