MCOR interface
==============

MCOR takes every request on one 64-bit AXI4-Stream on ``clk_fab`` and
returns every answer as 32-bit packets on a valid/ready stream on
``clk_core``. It has no register bus: the configuration, the template and the
tile arrive as packets, and the stored records are read back by packet. The
function behind each packet is in the MCOR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_fab``
     - in
     - 1
     -
     - west
     - fabric clock, 50 MHz
   * - ``rst_fab_n``
     - in
     - 1
     -
     - west
     - fab reset, active low, asynchronous to both clocks
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_fab``
     - west
     - stream beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_fab``
     - west
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_fab``
     - west
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_fab``
     - west
     - beat taken when high with ``s_axis_tvalid``
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 78 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous to both clocks
   * - ``m_res_tdata``
     - out
     - 32
     - ``clk_core``
     - south
     - result word
   * - ``m_res_tvalid``
     - out
     - 1
     - ``clk_core``
     - south
     - word valid
   * - ``m_res_tlast``
     - out
     - 1
     - ``clk_core``
     - south
     - last word of a packet
   * - ``m_res_tready``
     - in
     - 1
     - ``clk_core``
     - south
     - word taken when high with ``m_res_tvalid``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - static test mode; bypasses the reset synchronizers. Hold at 0 in use
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs; chain 0 is on ``clk_fab``, chains 1 to 7 on ``clk_core``
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs

Both streams follow the AXI4-Stream handshake: a word moves in a cycle in
which valid and ready are both high, and a source never withdraws valid or
changes the data while valid is high and ready is low. ``s_axis_tready`` and
every ``m_res_`` output are driven straight from registers.
``m_res_tready`` drives the load enable of the output register directly, so
a word is taken exactly once. In ``func`` mode the ``s_axis_`` ports have
10 ns of input and output delay on ``clk_fab`` and the ``m_res_`` ports 5.1 ns
on ``clk_core``.

While any logic behind a port is in reset, the port takes no transfer:
``s_axis_tready`` is low while the fab reset, the core reset or a flush is in
progress, and ``m_res_tvalid`` is low while the core reset is asserted.

Input packets
-------------

The header beat and the payload of each packet type are given in the
specification (Input stream). Types: 0x01 CONFIG (2 payload beats), 0x02
TEMPLATE (144), 0x03 TILE (960), 0x04 READBACK (0). The length field of the
header must equal the count, and ``s_axis_tlast`` must be on the last beat.

Result packets
--------------

Every result packet starts with a header word. Bits that the tables do not
name are 0.

.. list-table:: Result header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - kind: 1 MATCH, 2 READBACK, 3 ERROR
   * - 27:24
     - status or error code
   * - 23:16
     - tag
   * - 15:12
     - packet sequence number, ``mcor_compact_eco`` only (0 in every other
       level)
   * - 7:0
     - number of words after the header

MATCH
~~~~~

Nine words, one for every job that ends well.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - header: kind 1, status (MATCH 0, WEAK 1, NO_FIT 2, NO_PEAK 3), tag, 8
   * - 1
     - 15:0
     - map x: search origin x plus ``ox``, modulo 2^16
   * - 1
     - 31:16
     - map y: search origin y plus ``oy``, modulo 2^16
   * - 2
     - 10:0
     - coarse score of the survivor whose neighbourhood gave the winner
   * - 2
     - 15:12
     - survivors evaluated, 0 to 8
   * - 2
     - 21:16
     - ``ox``, 0 to 48
   * - 2
     - 29:24
     - ``oy``, 0 to 48
   * - 3
     - 31:0
     - ``num`` bits 31:0
   * - 4
     - 31:0
     - ``num`` bits 37:32, sign-extended
   * - 5
     - 31:0
     - ``varM`` bits 31:0
   * - 6
     - 4:0
     - ``varM`` bits 36:32
   * - 7
     - 31:0
     - ``varT`` bits 31:0
   * - 8
     - 4:0
     - ``varT`` bits 36:32

With status NO_FIT or NO_PEAK there is no winner: words 1 to 6 carry the
search origin as map position and zeros elsewhere, except the survivor count.
``varT`` is reported with every status.

READBACK
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Status
     - Words
     - Content
   * - 0 FOUND
     - 17
     - header (kind 2, status 0, the tag, 16), then record words 1 to 16
   * - 1 NOT_FOUND
     - 1
     - header (kind 2, status 1, the tag, 0)

ERROR
~~~~~

Two words, one for every packet that is not well formed or cannot run.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - header: kind 3, code, the packet's tag field, 1
   * - 1
     - 7:0
     - the packet's type field
   * - 1
     - 31:16
     - beats received after the header, saturating at 65,535

.. list-table:: Error codes, the first that applies
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - TYPE
     - unknown type
   * - 2
     - LENGTH
     - length field wrong for the type, or ``s_axis_tlast`` early or late
   * - 3
     - RANGE
     - CONFIG with coarse threshold above 1024, or candidate count 0 or above 8
   * - 4
     - SETUP
     - TILE with no committed CONFIG or no current template

Packet sequence number
~~~~~~~~~~~~~~~~~~~~~~

This field exists in ``mcor_compact_eco`` alone. In every other level bits
15:12 of a header are 0.

Bits 15:12 of every MATCH, READBACK and ERROR header carry the number of
result packets whose header entered the output queue since the core reset
last ended, modulo 16. The first packet after a core reset carries 0, and
each later packet carries one more than the packet before it on ``m_res_``,
so you can find a lost or repeated packet from the number alone. A fab reset
alone does not change the count.

The number belongs to the port and not to the job. Record word 0 keeps bits
15:12 at 0, and a READBACK, which returns record words 1 to 16, carries its
own number in its header. A core reset that cuts a packet restarts the count
as well, so the next header carries 0.

Result records
--------------

The result macro R holds eight records of 32 words, record ``s`` at words
``32s`` to ``32s + 31``. Only words 0 to 16 are written.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 8
     - the job's MATCH packet, as sent, with bits 15:12 of word 0 at 0
   * - 9 to 16
     - survivor ``i = word - 9``: bit 31 valid, bits 29:24 ``y``, bits 21:16
       ``x``, bits 10:0 coarse score; zero beyond the survivors evaluated

Records are written in slot order 0 to 7 and then reused from slot 0, so the
oldest is replaced. A core reset empties every slot.

Requests that meet
------------------

Each kind leaves in stream order, and an ERROR leaves before any READBACK
that follows it on the stream.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - MATCH, ERROR and READBACK ready together
     - MATCH leaves first, then ERROR, then READBACK. A packet that has
       started always finishes first
   * - READBACK of a tag whose MATCH has not left
     - the reply is taken from the records as they stand when the reply
       starts, so it is FOUND exactly when that MATCH came earlier on
       ``m_res_``; otherwise it returns an older record of the tag or
       NOT_FOUND
   * - READBACK of the slot being overwritten
     - the old tag is removed before the first word is written, so the reply
       is NOT_FOUND (or another slot with the tag); a slot is never read
       while written. The oldest record stays readable until the MATCH that
       replaces it starts to leave, so a READBACK reply that leaves before
       that MATCH returns it
   * - READBACK of a tag held by several slots
     - the newest record
   * - TEMPLATE while a job uses the template sign register or the slot it
       would load
     - the parser waits at the TEMPLATE header until the owner releases it
   * - TILE while both sign buffers are owned
     - the parser waits at the TILE header
   * - gray beats of a TILE while the gray tile is owned
     - the parser waits at the first gray beat
   * - a second ERROR or READBACK before the first has started to leave
     - the parser waits, and the stream backs up into the FIFO
   * - CONFIG or TEMPLATE after a TILE header
     - the TILE's job keeps the values that it latched at its header
   * - core reset during a result packet
     - the packet is cut without ``m_res_tlast``; the next word is a header
   * - fab reset during a packet on ``s_axis_``
     - only the packet whose ``s_axis_tlast`` had not been transferred when
       ``rst_fab_n`` fell is dropped, with no ERROR: a TILE's job is dropped,
       a CONFIG is not committed, and a TEMPLATE leaves no template current.
       Every packet whose ``s_axis_tlast`` was transferred is answered, so
       the source sends again only the cut packet. A source that is not
       reset with the block and keeps its beat offered has it taken after
       ``s_axis_tready`` reopens, as the first beat of a new packet
   * - core reset during a packet on ``s_axis_``
     - the rest of the packet is dropped up to its ``s_axis_tlast``, with no
       ERROR
