Sequence number ECO
===================

This folder holds the change of function of ``mcor_compact_eco``: the packet
sequence number in bits 15:12 of every result header (MCOR interface, Packet
sequence number). The released RTL, model, testbench and cases are not
edited. ``sequence_number.patch`` changes a copy of them:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/mcor_result.sv``
     - the ``sequence_number`` register and the ``header_word`` gate on the
       queued word
   * - ``model/mcor_model.py``, ``model/check_model.py``
     - ``ResultPort``, which numbers packets in the order they leave, and its
       self-check
   * - ``tb/mcor_tb.sv``
     - the check of bits 15:12 in every header, described in the testbench
       notes (``tb/README.rst``)

``make compact-eco-source`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/compact_eco/source/``, applies the patch with ``patch -p1``, runs the
patched model's self-check and writes ``build/compact_eco/design.json`` with
``make_design.py``, which points the RTL, bench and model at the copy. The
target reruns only when one of those inputs changes.

Changing the patch
------------------

You edit the patched copy and write the patch again from a clean copy, so
that it stays a plain unified diff against the released files::

   make compact-eco-source
   mkdir -p build/eco_edit/a/rtl build/eco_edit/a/tb build/eco_edit/a/model
   cp rtl/*.sv build/eco_edit/a/rtl && cp tb/*.sv build/eco_edit/a/tb && cp model/*.py build/eco_edit/a/model
   cp -r build/compact_eco/source build/eco_edit/b
   # edit build/eco_edit/b, then
   cd build/eco_edit && diff -ruN -x __pycache__ a b > ../../eco/sequence_number.patch

Check that ``git apply --check`` takes the new patch on a clean checkout.
