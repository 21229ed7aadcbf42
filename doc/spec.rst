MCOR specification
==================

MCOR is the map-relative terrain correlator of the lander navigation
processor. You give it a configuration, a 32x32 camera template and an 80x80
rendered map tile on one 64-bit AXI4-Stream, and it returns the position of
the template on the tile as a short result packet. A coarse stage slides the
template's sign plane over the tile's sign plane at 48x48 offsets and keeps the
eight strongest peaks. A fine stage then computes the normalized
cross-correlation of the gray planes at the 3x3 offsets around each peak and
reports the best one. The block is one flat level (``mcor``) on sky130hd with
ten SRAM macros, timed at 78 MHz at the slow corner.

The port and register tables, and every case in which two requests meet on
one resource, are in the interface description (MCOR interface, all
sections). This document gives the function, the timing derivations and the
physical plan.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Pin edge
     - Contents
   * - ``clk_core``
     - 78 MHz
     - 12.82 ns
     - south
     - parser, coarse, peak, fine, select, result, sequencer, FIFO read side
   * - ``clk_fab``
     - 50 MHz
     - 20.0 ns
     - west
     - input register, in-packet state, FIFO write side and storage

The two clocks are asynchronous to each other. ``clk_core`` is twice the
camera's 39 MHz pixel clock. Either clock may run below its rated frequency,
provided ``clk_core`` is at least as fast as ``clk_fab``. The only crossings are the input FIFO (Gray-coded
pointers through two-flop synchronizers, storage words qualified by the
synchronized write pointer), the flush handshake of a fab reset, and the core
reset into the FIFO write side. Every crossing path is bounded by one
``clk_core`` period (12.82 ns) with clock latency ignored, and has no hold
check.

The block has two timing modes. In ``func`` both clocks run at their rates.
In ``shift`` the scan enable and the scan mode input are held at 1, and both
clocks are timed at 50 ns (20 MHz).

``scan_mode`` is a static test input. At 1 it bypasses the reset
synchronizers, so that the tester controls both resets directly, and it must
be 0 in normal operation. ``scan_en`` selects the scan path of every flop and
opens every clock gate.


Resets
------

Each clock domain has its own active-low reset input, ``rst_core_n`` and
``rst_fab_n``. Both clocks must run while either reset is low. At power-up,
assert both resets.

``rst_core_n`` is applied asynchronously to the core domain and released
through a two-stage synchronizer on ``clk_core``. A second two-stage
synchronizer on ``clk_fab``, asserted asynchronously by ``rst_core_n``, holds
the FIFO write pointer and its read-pointer synchronizer in reset, so every
FIFO pointer is cleared only by the core reset and no pointer is cleared under
a running synchronizer.

``rst_fab_n`` is sampled by a two-stage synchronizer on ``clk_fab`` and acts
synchronously on every ``clk_fab`` register that feeds the FIFO write pointer,
so an assertion close to a clock edge can never change the pointer's
increment enable inside its setup window. The only register that it clears
asynchronously is the ``s_axis_tready`` output register, so the port closes at
once. Ingest takes beats with an internal copy of that register, which the
raw reset does not clear, and holds each beat in a hold register and then
the input register. Beside the beat, two flops sample the ``s_axis_tready``
register itself, and the beat is written into the FIFO, and moves the
in-packet bit, only if that register was high at the edge that took it,
which is what the source saw. The first of the two flops may go metastable
when ``rst_fab_n`` falls near the edge and has a cycle to settle. The
synchronized reset is not used for this verdict: its first stage can still
take the old value at an edge at which the pin is already low. A beat offered while
``s_axis_tready`` is low therefore changes no state. ``s_axis_tready`` opens
only when the FIFO has room for every beat on its way and the next one, so a
beat never waits in these registers.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset alone drops every job, invalidates both sign buffers, the gray
tile, both template slots, the CONFIG and every result record, and empties the
FIFO. ``m_res_tvalid`` falls at once. A result packet in flight is cut: the
words already accepted stand, no ``m_res_tlast`` follows, and the first word
after the reset is the header word of a new packet. The navigation filter
shares ``rst_core_n`` and drops a fragment when it sees the reset. The block
does not tell the stream source of a core reset. After one, send a CONFIG, a
TEMPLATE and every TILE that was not answered again.

``s_axis_tready`` stays low while the FIFO write side is in reset. Ingest keeps
an in-packet bit that only ``rst_fab_n`` clears. If a packet was open on the
stream when the core reset arrived, ingest accepts and drops every beat up to
and including the next ``s_axis_tlast``, so the parser never takes a
mid-packet beat as a header.

Fab reset alone
~~~~~~~~~~~~~~~

A fab reset drops exactly one packet: the packet whose ``s_axis_tlast`` had
not been transferred when ``rst_fab_n`` fell, if there is one. Every packet
whose ``s_axis_tlast`` was transferred before ``rst_fab_n`` fell is parsed
and answered as without the reset, wherever it was: still in the FIFO, held
in the parser as a READBACK or ERROR, or running as a job. The cut packet
gets no ERROR. A cut TILE's job is dropped without a MATCH, a cut CONFIG is
not committed and the previous CONFIG stays, and a cut TEMPLATE leaves no
template current, because its header has been read; a TILE after it gets
ERROR 4 until a TEMPLATE is committed. The stream source therefore sends
again only the cut packet, and sends a TEMPLATE again if the cut packet was
one. The source need not share ``rst_fab_n``: a beat that it keeps offered
through the reset is taken after ``s_axis_tready`` reopens, as the first
beat of a new packet.

A fab reset alone closes ``s_axis_tready`` at once and clears the in-packet
bit; the beats that ingest took after ``rst_fab_n`` fell are discarded (see
Resets). The flush sequence starts when the synchronized reset shows; the
last write of a beat taken before the pin closed comes no later than the
edge that starts it, and two cycles later ingest raises a flush request,
which crosses into ``clk_core`` through a two-flop synchronizer. The request
comes no earlier than the final write pointer. The
core reads on until the FIFO is empty and the parser has taken the last
beat, and then flushes the parser, which drops the packet that it has open,
the cut packet, and raises an acknowledgement, which crosses back. Ingest
lowers the request on the acknowledgement, and ``s_axis_tready`` reopens once
the fab reset has ended and the acknowledgement has fallen again. The request
and the acknowledgement each rise and fall through two-stage synchronizers,
so ``s_axis_tready`` stays low for at least 12 ``clk_fab`` cycles after
``rst_fab_n`` falls while the port is open (the bench has seen 15 and 16).
It stays low longer while the parser waits (see the interface's Requests
that meet), because the flush waits for the parser to take every
beat that came before the reset.
A fab reset that arrives while an earlier flush handshake is still running
starts no new handshake, because the port has stayed closed since the
earlier reset and the FIFO holds nothing new. The port can then reopen
sooner after the second reset. No ERROR packet is sent for a packet cut by
a fab reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 4 ``clk_fab`` cycles (80 ns, 6.3
``clk_core`` cycles), and both clocks must run meanwhile. The figure is the
two synchronizer stages on the slower clock, one cycle for the synchronous
clear of the fab registers, and one cycle for an assertion that arrives inside
the first stage's sampling window. The flush handshake continues after the
fab reset ends, with ``s_axis_tready`` low, so the reset need not cover it. A
transfer may be offered in the first cycle after either reset ends. It is
taken when ``s_axis_tready`` is next high.

Crossing proof
~~~~~~~~~~~~~~

The input FIFO, its synchronizers, both reset synchronizers on the crossing
and the flush handshake are proved with SBY (``make formal``). The proof
runs the RTL of ``mcor_ingest`` and ``mcor_fifo_read`` with ``scan_mode``
and ``scan_en`` at 0, and replaces the synchronizers and the clock gate cell
with models:

* Every clock edge is a single step. The clocks are free, except that every
  ``clk_fab`` cycle holds at least one ``clk_core`` edge, which the 78 MHz
  and 50 MHz rates guarantee. Both clocks may have an edge in the same step.
* The first stage of every synchronizer may take the value that its input
  had before the latest step. This covers a metastable flop that settles
  either way, and a crossing path slow enough to miss the first receiving
  edge. Each bit of a pointer makes its own choice.
* Each reset stays low for at least 4 ``clk_fab`` edges and changes only in
  a step without clock edges.
* The clock gate passes the edge when the enable was high before it.

The stream source does not number its beats. It marks one beat that the
solver picks (A) and the next beat transferred after A (B), so a property of
that pair holds for every pair of consecutive beats. A beat is transferred
at a ``clk_fab`` edge where ``s_axis_tvalid`` and the ``s_axis_tready`` pin
are both high. At each fab reset the source either resets in the step where
``rst_fab_n`` falls, resets at a later step of the reset (it drops
``tvalid`` one or more ``clk_fab`` edges late), or does not reset and keeps
``tvalid``, ``tlast`` and its beat offered until the beat is transferred. A
source that has no beat may offer one during the reset. After every fab
reset the source starts a new packet, so its next beat, held or new, is a
header. Outside a fab reset the source keeps ``tvalid`` and the beat steady
until the beat is transferred. Each beat carries its marks and its header
flag in data bits 0 to 2, and the other data bits are 0, so the proof
follows beats by these bits and does not check the rest of the data path.

The parser takes beats at random (``beat_ready`` is free). Beats of a
packet that was open on the stream when a core reset came are expected to
be dropped up to and including its ``tlast``, and every other transferred
beat is expected at the parser unless a core reset comes first.

The ``prove`` and ``handshake`` tasks are unbounded (property-directed
reachability in ABC), so a pass holds after any number of resets, flushes
and transfers. Every task stops after 30 minutes, and a run that has not
decided by then fails. The ``cover`` task shows within 40 steps that the
sequences below are reached.

PDR does not find by itself how the harness's count of transferred beats
is spread over ingest's registers, the FIFO words and the beat register,
so without help ``prove`` leaves both flush properties undecided after 30
minutes. The harness therefore states auxiliary invariants, which ``prove``
proves as assertions beside the properties (``-D INVARIANTS``). They add no
assumption. To state them, the proof wrapper exposes ingest's and the read
side's registers, and the harness keeps a few state bits that follow the
transferred beats and A through ingest and the FIFO. Before the proof, the
flops of data bits that no check reads are removed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Task
     - Property
   * - ``prove``
     - ``s_axis_tready`` is low while either reset is low.
   * - ``prove``
     - A is delivered only after it was transferred, and at most once. A
       core reset after its transfer may drop it.
   * - ``prove``
     - The beat delivered after A is B, across any number of fab resets,
       unless a core reset comes between them.
   * - ``prove``
     - When ``flush`` is pulsed, every transferred beat that no core reset
       dropped has been delivered (A is not pending and no beat is in
       flight).
   * - ``prove``
     - The first beat after a reset or flush and the beat after every
       ``tlast`` is a header.
   * - ``prove``
     - The RTL assertions hold: one-bit pointer steps, no write when full,
       no read when empty, at most 8 words stored, the internal ready only
       while ingest is open, the flush request held until the flush and the
       acknowledgement only inside the handshake.
   * - ``prove``
     - The auxiliary invariants hold: each Gray pointer matches its binary
       count, and the pointers and their synchronized copies stay in order
       and at most 8 words apart. The beats in flight are exactly the beats
       that ingest will write, the FIFO words and the beat register, and A,
       while pending, is in exactly one of them. These beats follow in the
       order of transfer, B after A and a header after every ``tlast``. The
       beats that ingest drops are exactly those of the cut packet. Ingest
       holds no beat to write once its flush sequence has left the open
       state. The core sees the flush request only while ingest is in
       REQUEST or RELEASE, and only when its copy of the write pointer is
       final.
   * - ``handshake``
     - After a fab reset alone that finds the port open, ``s_axis_tready``
       rises no earlier than the 12th ``clk_fab`` edge after ``rst_fab_n``
       falls.
   * - ``handshake``
     - Once both resets are high, ``s_axis_tready`` rises no later than the
       23rd ``clk_fab`` edge, even with a single ``clk_core`` edge in every
       ``clk_fab`` cycle, if the parser has taken every beat offered to it
       since ``rst_fab_n`` fell.
   * - ``cover``
     - Beats are delivered, a fab reset alone flushes, A is held by the
       source through that reset, and A is transferred and delivered
       afterwards.
   * - ``cover``
     - A is delivered, a fab reset alone flushes, and B is delivered next.
   * - ``cover``
     - A beat of a packet cut by a core reset is transferred and dropped,
       and a header is delivered afterwards.
   * - ``cover``
     - The port reopens on exactly the 12th edge after a fab reset and on
       exactly the 23rd edge after the release.

Each task runs on one core, and its time grows with the machine's load. On
the RTL that takes a beat's verdict from the two-flop sample of the
``s_axis_tready`` register, every task passes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Task
     - Result
     - Time
   * - ``prove``
     - pass
     - 4 min 9 s (62 assertions, 46 of them auxiliary)
   * - ``handshake``
     - pass
     - 2 min 16 s
   * - ``cover``
     - pass
     - 12 min 44 s (all 5 covers reached)

``make formal-selftest`` breaks the RTL in seven ways and expects each
broken copy to fail its task (2 min 14 s in all). The edits include the
verdict taken from the synchronized fab reset, a verdict that ignores the
pin, a one-flop sample of the pin, a flush that does not wait for the
parser, and an empty check that takes a full FIFO for empty. A broken copy
that fails ``prove`` only on auxiliary invariants is run again without
them, and must then fail on a property of the stream or an RTL assertion.

Some edits are not faults, and ``prove`` passes on them: removing the read
side's empty check, or raising the flush request one or two ``clk_fab``
cycles early (skipping SETTLE, or STOP and SETTLE). Each of these was
proved on its own, so the flush sequence has that much margin, but no
combination of them was.

The recovery bound depends on the parser, because the flush waits until
the parser has taken every stored beat. A parser that leaves ``beat_ready``
low during a fab reset delays the reopening by as long as it stalls, and
the proof gives no bound for that case. Both handshake bounds are tight,
since the covers reach them. The proof does not cover the analog behaviour
of the synchronizers (their settling time and failure rate), the delays of
the storage words, which the crossing constraint bounds to one ``clk_core``
period, resets shorter than 4 ``clk_fab`` edges, a ``clk_fab`` faster than
``clk_core``, scan mode, data bits 3 to 63 of a beat, or the parser behind
the FIFO. It also does not show that the stream keeps moving when the core
stops taking beats, which the bench's watchdog covers.

Input stream
------------

Every packet starts with one header beat and ends with ``s_axis_tlast``.
Every beat is 64 bits and full (``tkeep`` is not used). Bits that the tables
do not name are ignored.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - type
     - 0x01 CONFIG, 0x02 TEMPLATE, 0x03 TILE, 0x04 READBACK
   * - 55:48
     - tag
     - TILE: the job's tag. READBACK: the tag asked for. Others: echoed in an ERROR
   * - 15:0
     - length
     - payload beats after the header: CONFIG 2, TEMPLATE 144, TILE 960, READBACK 0

A packet is well formed when its type is known, its length field equals its
type's payload count, and ``s_axis_tlast`` comes on its last beat and on no
earlier one. Any other packet is consumed up to its ``s_axis_tlast``, starts
nothing, changes no stored state (except as stated for TEMPLATE and TILE
below) and is answered with exactly one ERROR packet after its
``s_axis_tlast``.

CONFIG
~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 1
     - 10:0
     - coarse threshold, 0 to 1024
   * - 1
     - 31:16
     - fine threshold, squared NCC as a fraction of 65,536
   * - 1
     - 35:32
     - candidate count, 1 to 8
   * - 2
     - 15:0
     - search origin x, map coordinate of tile pixel (0, 0)
   * - 2
     - 31:16
     - search origin y

The payload is staged and committed at a well-formed end. A coarse threshold
above 1024, or a candidate count of 0 or above 8, makes the packet an error
(code 3) and nothing is committed. A bad CONFIG leaves the previous committed
CONFIG in force.

TEMPLATE
~~~~~~~~

Beats 1 to 16 carry the sign plane, two rows a beat: beat ``1 + k`` holds row
``2k`` in bits 31:0 and row ``2k + 1`` in bits 63:32, with bit ``c`` of a row
the sign of column ``c``. Beats 17 to 144 carry the gray plane, eight pixels a
beat: beat ``17 + j`` holds pixels ``8j`` to ``8j + 7`` in raster order (pixel
``p`` at row ``p / 32``, column ``p mod 32``), byte ``i`` in bits
``8i + 7:8i``.

The block keeps two template slots (T0 and T1) and one template sign
register. Each TEMPLATE loads the slot that the previous TEMPLATE did not
load, starting with T0 after a core reset. Its header clears the current
template, even when the packet later proves malformed, so a TILE that arrives before the next well-formed TEMPLATE end is
answered with ERROR code 4. A well-formed end makes the loaded slot the
current template. Jobs that are already bound to a slot are not affected by a
later TEMPLATE.

The sign bit and the gray value of a pixel are independent inputs. The block
does not check that they agree.

TILE
~~~~

Beats 1 to 160 carry the sign plane: row ``y`` in beats ``1 + 2y`` (bits 63:0
hold columns 0 to 63) and ``2 + 2y`` (bits 15:0 hold columns 64 to 79), with
bit ``x`` the sign of column ``x``. Beats 161 to 960 carry the gray plane,
eight pixels a beat in raster order (pixel ``p`` at row ``p / 80``, column
``p mod 80``), byte ``i`` in bits ``8i + 7:8i``.

At the TILE header the parser latches a job descriptor: the tag, both
thresholds, the candidate count, the search origin, the current template slot,
and that template's pixel sum and sum of squares. It travels with the job, so
a later CONFIG or TEMPLATE never changes a job that has started. A TILE that
arrives with no committed CONFIG or no current template is consumed and
answered with ERROR code 4.

A job is created at the TILE header. Its coarse pass may start once the sign
plane is in, and stays provisional until the TILE ends. If the TILE ends badly
(code 2), or a fab reset cuts it, the job is dropped: its coarse pass stops or
its result is discarded, its buffers are freed, and no MATCH or record is
written for it.

READBACK
~~~~~~~~

The header alone, with ``s_axis_tlast``. It asks for the stored record of the
job whose tag is in the header. The reply is a READBACK packet.


Coarse stage
------------

The sign planes are bit arrays: ``Ts[r][c]`` for the template (0 to 31 each)
and ``Ms[y][x]`` for the tile (0 to 79 each). The coarse score of offset
``(ox, oy)``, for ``ox`` and ``oy`` in 0 to 47, counts the agreeing signs:

.. code-block:: text

   S(ox, oy) = sum over r, c in 0..31 of (Ts[r][c] == Ms[oy + r][ox + c])

``S`` lies in 0 to 1024. The lane array evaluates one row of offsets (one
``oy``) at a time. For each template row ``t`` it reads tile row ``oy + t``
from the three sign macros in one cycle, and lane ``l`` adds the agreement
count of template row ``t`` against tile bits ``l`` to ``l + 31`` to its
accumulator. With LANES = 48 one pass takes 48 x 32 = 1,536 cycles. With
LANES = 24 each row of offsets is run twice (``ox`` 0 to 23, then 24 to 47),
and a pass takes 3,072 cycles. The XNOR and the two 16-bit counts form one
pipeline stage, and the sum of both counts and the accumulation form the next,
because a 32-input count tree behind the window fan-out does not fit one
cycle.

Lane count
~~~~~~~~~~

LANES is 24. The first synthesis with the flow's mapping counted 46,565
cells at LANES = 48 and 41,663 at LANES = 24 (the lane array alone 11,240
and 6,067), and 24 lies nearer the planned 38,000. At 24 lanes the coarse
pass takes 3,072 cycles, so it ends about 1,800 cycles after the tile's last
beat, and the latency stays within the requirement of 7,000 cycles (see
Latency). The coarse pass of the next tile still fits inside a fine pass of
4,608 cycles, so the throughput is unchanged. The lane array also halves
the fan-out of each window bit, which eases the routing of the array.

Peak selection
--------------

Offset ``p`` beats offset ``q`` when ``S(p) > S(q)``, or when the scores are
equal and ``p`` comes first in raster order (``48 oy + ox`` smaller). An offset
is a peak when its score is at least the coarse threshold and it beats each of
its eight neighbours that lie inside the 48x48 grid. Two neighbouring offsets
can never both be peaks.

The peak list holds the eight peaks that beat every other peak, in that
order (best first). Fewer than eight entries remain when the pass has fewer
peaks. The survivors of a job are the first ``min(candidate count, peaks)``
entries.

A peak can be decided only once the row below it is known. The drain bank
hands two scores a cycle, in raster order, into a chain of two row buffers,
and a window of three rows and six columns decides two offsets of the middle
row a cycle. Each decided peak is inserted into the sorted list in the same
cycle, the earlier of the two first. An entry with a score equal to a listed
one goes after it. After the last row, one more row of steps decides row 47.

Because a listed entry is never removed by a later one, no peak is lost to an
entry that a stronger neighbour would have suppressed.

Fine stage
----------

The gray planes are ``T[r][c]`` (0 to 31) and ``M[y][x]`` (0 to 79), unsigned
8-bit. For survivor ``i`` at ``(cx, cy)`` the fine stage evaluates the nine
offsets ``(ox, oy) = (cx + dx, cy + dy)`` for ``dy`` and ``dx`` in -1, 0, +1,
in the order survivor, then ``dy``, then ``dx``. For each offset:

.. code-block:: text

   sumTM = sum over r, c in 0..31 of T[r][c] * M[oy + r][ox + c]
   sumM  = sum of M[oy + r][ox + c]
   sumM2 = sum of M[oy + r][ox + c] squared
   sumT, sumT2: the template's pixel sum and sum of squares (job descriptor)

   num  = 1024 * sumTM - sumT * sumM        (signed, 38 bits)
   varM = 1024 * sumM2 - sumM * sumM        (unsigned, 37 bits)
   varT = 1024 * sumT2 - sumT * sumT        (unsigned, 37 bits)

An offset outside 0 to 48 on either axis is computed (its map pixels are
whatever the memories return) but is never eligible. An offset is eligible
when ``0 <= ox <= 48``, ``0 <= oy <= 48``, ``num > 0`` and ``varM > 0``.

The loop order is ``dy``, template row, 16-pixel block, ``dx``. One template
block (four words of the template slot) serves the three ``dx`` offsets in
three cycles, so three accumulator sets are kept, and a survivor takes
3 x 32 x 2 x 3 = 576 cycles. Eight survivors take 4,608 cycles.

Each cycle reads a 16-pixel map window at column ``x0 = ox + 16b`` of row
``oy + r``. Word ``w = 20y + x / 4`` of the gray tile lies in macro ``w mod 4``
at address ``5y + x / 16``. With ``q = 5(oy + r) + floor(x0 / 16)``, each of
the four gray macros is read at ``q`` on port 0 and ``q + 1`` on port 1. The
eight words hold 32 pixels from column ``16 floor(x0 / 16)`` on, and a 256-to-
128-bit rotator takes 16 of them from byte ``x0 mod 16``. Both ports' read data
are captured in registers beside the macro pins, and the rotator works on the
captured words in the next cycle.

Winner selection
----------------

The search starts with no winner. An eligible offset ``a`` replaces the
winner ``b`` when

.. code-block:: text

   num_a^2 * varM_b  >  num_b^2 * varM_a

so a tie keeps the earlier offset in evaluation order. The first eligible
offset always becomes the winner. No divider is used. A single multiplier is
shared over several cycles for every product of the selection.

The job's status follows from the winner:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Condition
   * - 0
     - MATCH
     - a winner exists and ``num^2 * 65536 >= fine threshold * varT * varM``
   * - 1
     - WEAK
     - a winner exists and fails the fine threshold
   * - 2
     - NO_FIT
     - survivors exist but no offset is eligible
   * - 3
     - NO_PEAK
     - the coarse pass found no peak

A flat template has ``varT = 0``, which makes every ``num`` zero, so it gives
NO_FIT. A fine threshold of 0 passes every winner.

The MATCH packet reports the winner's offset and map position (search origin
plus offset, modulo 2^16), the coarse score of the survivor whose 3x3
neighbourhood gave the winner, the number of survivors evaluated, ``num``,
``varM`` and ``varT``.


Results and records
-------------------

Results leave on ``m_res_`` as packets of 32-bit words, the last word with
``m_res_tlast``. Packets are never interleaved. There are three kinds: MATCH
for every job that ends well, READBACK for every READBACK request, and ERROR
for every bad packet. Their layouts are in the interface description.

Each MATCH is also kept as a record in the result macro R, which holds the
last eight jobs, 32 words each. A READBACK of a tag returns the newest record
with that tag, or a not-found status. A record becomes visible only after its
MATCH packet has left, and the slot of the oldest record is reused. The result
unit removes the old tag before the first word of a new record is written and
installs the new tag after the last, and it never reads a slot while writing
it.

When several packets are ready at the start of a packet, MATCH goes first,
then ERROR, then READBACK. The parser holds at most one ERROR and one READBACK
that have not started to leave, and stops reading the stream while a second
one would be needed.

Packet sequence number
~~~~~~~~~~~~~~~~~~~~~~

The ``mcor_compact_eco`` level numbers its result packets in bits 15:12 of
every header, as the interface description gives it (Result packets, Packet
sequence number). Every other level leaves these bits at 0.

The result unit holds a 4-bit register, ``sequence_number``, which the core
reset clears. It advances by one with every header word pushed into the
output queue (word 0 of a MATCH or ERROR, or the READBACK header), and that
word is queued with the register ORed into bits 15:12. The record write takes
the MATCH words before this point, so record word 0 keeps the bits at 0.


Buffers and job flow
--------------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Owned from
     - Owned until
   * - sign buffer A or B (S0 to S2)
     - the TILE header that loads it
     - its coarse pass ends, or its job is dropped
   * - template sign register
     - the TEMPLATE header
     - the coarse pass of every job bound to it ends
   * - template slot T0 or T1
     - the TEMPLATE header
     - the fine pass of every job bound to it ends
   * - gray tile (G0 to G3)
     - the TILE's first gray beat
     - its fine pass has read its last word, or its job ends with no survivor
       or is dropped
   * - peak list
     - the start of a coarse pass
     - its survivors are copied into the fine stage
   * - survivor register
     - the copy from the peak list
     - the job's record is written and its MATCH has left

A write into an owned buffer waits. The parser stops at the header or beat
that would write, and the stream backs up into the FIFO. A coarse pass starts
when its sign plane is complete, the lane array is idle and the peak list is
free. The finished list is copied into the survivor register only when the
previous job has left the fine, select and result units. A fine pass starts
when its survivors are copied, its TILE has ended well and its gray plane is
complete.

Latency
~~~~~~~

A TILE is 961 beats, at least 19.22 us or 1,499 ``clk_core`` cycles at full
input rate. Its gray plane (800 beats) takes at least 1,248 ``clk_core``
cycles, during which the coarse pass of 1,536 cycles runs. From the tile's
last beat, with the block idle before, the budget at LANES = 48 is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - FIFO and parser
     - about 10
   * - coarse remainder (1,536 - 1,248), pipeline, last drain and the
       flush row of the peak list
     - about 350
   * - fine pass, eight survivors
     - 4,608
   * - fine pipeline and the last selection
     - about 200
   * - result packet and record
     - about 30
   * - total
     - about 5,200

The requirement is 7,000 cycles, measured from the cycle in which the tile's
last beat is taken to the cycle in which the last word of its MATCH is
taken, with ``m_res_tready`` high. The design gives 6,686 cycles to the last
word at LANES = 24 (the bench's ``latency_cycles``).

Throughput
~~~~~~~~~~

In a sustained stream the next TILE's sign plane, CONFIG and TEMPLATE load,
and its coarse pass runs, during the fine pass. Its gray plane waits for the
gray tile, which the fine pass frees when it has read its last word. A tile
therefore takes about 4,608 + 1,248 + 250 = 6,100 ``clk_core`` cycles, and a
sustained stream at full input rate has at most 6,100 ``clk_core`` cycles
between MATCH packets.
The bench's workload test reports the mean spacing of its sustained MATCH
packets as ``tile_cycles`` and the longest single spacing as
``tile_cycles_worst``.
TEMPLATE gray beats are written two words to one macro port, so a TEMPLATE
is taken at 0.78 beats per ``clk_fab`` cycle. Into an idle block a TILE is
taken in at most 965 ``clk_fab`` cycles.


Physical design
---------------

The block is placed flat in one landscape outline, with the ten SRAMs in
three groups that follow the data flow: the sign macros along the north edge
above the lane array, the fine block (two template and four gray macros) in
the south-east, and the result macro in the south-west corner in front of the
result pins. The flow scripts find each macro by its master and its wrapper's
instance name (``u_sign0`` to ``u_sign2``, ``u_template0``, ``u_template1``,
``u_gray0`` to ``u_gray3``, ``u_record``), so no full path is written into
them.

Outline
~~~~~~~

The outline follows from the starting utilization of 45% at a width to
height ratio of 1.3. The standard-cell area is taken after scan replacement
and tap insertion, before any repair, and the macros count in full:

.. code-block:: text

   (A_cells + A_scan + A_taps + A_macros) / A_core = 0.45
   A_taps = t (A_core - A_macros),  t = 0.46 um / (2 x 14 um) = 1.64%
   A_core = (A_cells + A_scan + A_macros (1 - t)) / (0.45 - t)
   W = sqrt(1.3 A_core), H = W / 1.3, rounded up to the site (0.46 um) and row (2.72 um)

``flow/outline.tcl`` evaluates this on the synthesized netlist and writes
``build/floorplan/outline.tcl``, which names its generator. At RTL freeze that
file is copied to ``flow/outline_fixed.tcl``, which the floorplan then reads
in its place, so that later netlist changes no longer move the outline.

.. list-table:: Outline from the current netlist
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, as synthesized
     - 394,994
   * - scan replacement, flop to scan flop (8,510 flops)
     - 53,257
   * - well taps
     - 64,551
   * - SRAM macros
     - 2,282,429
   * - core, at 45%
     - 6,214,800
   * - core width x height
     - 2,841.88 x 2,186.88 um

The SRAM area is six 256x32 macros (479.78 x 397.5 um) and four 512x32
macros (683.1 x 416.54 um). The die adds 10.12 um on the west and east and
10.88 um on the south and north for the pins, which keeps the core on the
site and track grids. Measured on the placed design before repair, the cells,
taps and macros fill 45.0% of the core.

Macro placement
~~~~~~~~~~~~~~~

Signals use met1 to met4 and cannot cross a macro. Every macro here uses
pins on all four sides, so each macro keeps 60 um from the core edge on
every side and 60 um from its neighbours. Each bottom edge is then moved up
(south rows) or down (north row) until the macro's top edge lies 0.8 um
above a multiple of 6.9 um (the global router's cell), an offset at which
these SRAMs have routed without overflow where 2.5 and 3.6 um did not.

.. list-table:: Macro positions (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Position
     - Reason
   * - S0, S1, S2
     - ``u_sign0`` to ``u_sign2``
     - MX
     - (70.38, 1735.40), (610.42, 1735.40), (1150.46, 1735.40)
     - north row, dout1 faces the lane array below, the write port faces a
       strip along the north edge
   * - T0, G0, G1
     - ``u_template0``, ``u_gray0``, ``u_gray1``
     - R0
     - (825.24, 755.60), (1365.28, 757.26), (2108.64, 757.26)
     - upper fine row, port 0 faces down into the fine channel
   * - T1, G2, G3
     - ``u_template1``, ``u_gray2``, ``u_gray3``
     - MX
     - (825.24, 72.50), (1365.28, 74.16), (2108.64, 74.16)
     - lower fine row, port 0 faces up into the fine channel
   * - R
     - ``u_record``
     - R0
     - (70.38, 72.50)
     - south-west corner, in front of the result pins

The fine rows are anchored on the east edge: G3 keeps 60 um from the east
and south edges, and G2 and T1 follow to the west at 60 um gaps. The upper
row stands 260 um above the taller macro of the lower row, which leaves the
fine channel for the rotator, multipliers and accumulators between the two
port-0 sides. The six dout1 buses face away from the channel, into the strip
below the lower row and the band above the upper row, where their capture
registers sit. The result region between R and T1 is about 275 um wide.

The rows under every macro and a 10 um halo around it are cut. With a 2 um
halo, the cells beside the pin edges took the gcells that the pin access
needs, and the global route overflowed along the channel edge of the lower
fine row. The 60 um gaps between the macros of one row carry soft placement
blockages, so that the placer leaves them to the routes (mostly the port-1
address and the captured data) and only repair buffers land there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - west
     - ``s_axis_*``, ``clk_fab``, ``rst_fab_n``
     - met3
     - between the result macro and the sign row, facing ingest
   * - south
     - ``m_res_*``
     - met2
     - in front of the result macro
   * - south
     - ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - met2
     - between the result macro and T1
   * - south
     - ``clk_core``
     - met2
     - at x = 1335.6 um, the middle of the gap between T1 and G2
   * - west and east
     - ``VPWR``, ``VGND``
     - met5
     - a 10 um pin at each end of every met5 strap

Placement
~~~~~~~~~

Scan replacement swaps every flop for its scan twin under the same name
before placement. The scan enable then reaches 8,546 pins, so it is hung
under two buffer levels (268 ``buf_4`` leaves and 9 ``buf_8`` branches, 32
pins each, in register name order), because a single net of that size made
every parasitic update of the repair slow. Global placement is for wire
length only, at a target density of 0.55. Repair then buffers the ports,
fixes slew, capacitance and fanout, fixes setup at the slow corner with a
0.2 ns margin, and fixes the slews that the timing moves left. It works with
the scan enable free, because the functional constraints hold it at 0 and
its tree would otherwise be left unrepaired. Detailed placement then
legalizes. ``make place`` runs every
stage and writes ``build/place/report.txt`` and ``build/place/layout.png``.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - met1
     - rails along the rows
     - 0.48
     - 2.72
   * - met4
     - vertical straps, cut around the macros
     - 1.6
     - 81.42
   * - met5
     - horizontal straps across the whole core, macros included
     - 3.2
     - 54.4

The met5 straps run across every macro and are joined by via4 arrays to the
macros' vertical met4 supply pins (``vccd1`` on ``VPWR``, ``vssd1`` on
``VGND``). The grid is fed only at the met5 pins on the west and east edges.
A met5 strap fed from both ends drops most at its middle. At the typical
corner (1.8 V), with 50 mW spread over the core:

.. code-block:: text

   V = j p (R_s / w) L^2 / 8
   j = 50 mW / 1.8 V / 6.21 mm2 = 4.5 nA/um2, p = 54.4 um (one strap per net and pitch)
   R_s = 0.0285 ohm/sq (met5), w = 3.2 um, L = 2,862 um
   V = 4.5e-9 x 54.4 x 0.0089 x 2,862^2 / 8 = 2.2 mV

The met1 rails between met4 straps add about 1 mV, and each macro's 5 mW
enters through its own straps, so the static drop should stay well inside 3%
of the supply (54 mV). The 50 mW total is an estimate ahead of the power
analysis. The sign-off analysis of run signoff-10, fed at the west and
east pins with the workload's 138.5 mW, gives 0.49% (8.75 mV).
The met4 pitch is set by
routing, not by drop, because met4 also carries signals.

Clock tree plan
~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the south edge, in the gap between T1
and G2, because the sinks spread over the whole core and a pin beside the
result macro would add about 0.7 mm to the reach of the far corners. The
longest reach from the pin is then about 3.7 mm (to the north-east corner of
the core, 3.5 mm to the north-west), against 4.4 mm from the south-west.

The tree has a trunk of ``sky130_fd_sc_hd__clkbuf_16`` repeaters on met4,
which climbs the T1-G2 and T0-G0 gaps to the band between the fine block and
the sign row and then runs east and west along it. The leaf level under the
trunk uses ``clkbuf_4`` and ``clkbuf_8`` with at most about 30 sinks each. The
macro clock pins (20, one for each port) are balanced with the flops. The
insertion delay at the slow corner with the 5% derate is budgeted as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Delay (ns)
   * - pin to the band, 1.5 mm of trunk
     - 3 x clkbuf_16, 500 um each
     - 0.7
   * - band to the farthest corner, 2.2 mm
     - 4 x clkbuf_16, 550 um each
     - 0.9
   * - distribution inside a region
     - 2 levels of clkbuf_8
     - 0.6
   * - clock gate (``sdlclkp``) where present
     - 1
     - 0.5
   * - total, against 3.2
     -
     - 2.7

Each trunk stage drives 500 to 550 um of met4 (about 0.15 fF/um, so 80 fF)
and the next repeater, which a ``clkbuf_16`` does in about 0.22 ns at the
slow corner with a slew under 0.2 ns. The wire itself adds under 10 ps a
stage. The figures are hand estimates from the Liberty tables, to be
confirmed by the clock tree stage. The budget leaves 0.5 ns, so the farthest
sinks can take no extra level: a gated register group in a far corner gets
its gate in place of the last buffer level. The skew target of 0.6 ns is met
when every path from the pin has the same number of levels and the near sinks
are reached through the same trunk stages as the far ones, which is why the
trunk is balanced by construction rather than left to the stock tree
builder.

As built, the tree is one register tree. The registers behind the 28
``clk_core`` gates join the free registers while the tree builder clusters
them, and each leaf cluster of gated registers then gets its own copy of its
gate (``sdlclkp_4``, with the same enable and test enable), which stands
where the leaf buffer stood and drives up to ten registers. The gate so
replaces a buffer level, and the gated and free registers see the same
number of stages. Four ``clkbuf_16`` side by side at the pin share the
first branch level, the tree builder's dummy loads are removed, and each
branch buffer stands at the centre of its loads. Branch nets are split
above 16 loads, and leaf nets whose clock pins read over 0.165 ns of slew
at the slow corner on placement are split in halves. Each SRAM clock pin
gets a ``clkbuf_16`` beside its nearest leaf, fed from the leaf's input,
or, when the pin lies more than 250 um away, one beside the branch buffer
above that leaf and a second one at the pin. The tree stage's estimate of
the SRAM pins is off from the extraction by -0.41 to +0.47 ns, so the
post-route stage balances them on the kit's extraction instead: every SRAM
clock pin that arrives before the first register gets a further
``clkbuf_16`` at the pin, about 0.2 ns later. On the kit's extraction of
run signoff-10 (release 1.0) the insertion delay is 2.210 to 2.628 ns and
the skew 0.418 ns at the slow corner, and the clock-pin slew at the typical
corner is at most 104 ps. The two SRAM pins that arrived first
(``u_template0.u_macro/clk0`` and ``u_template1.u_macro/clk1``) got the
extra buffer and now arrive at 2.377 and 2.388 ns; the earliest sink is
``u_sign1.u_macro/clk1`` (2.210 ns) and the latest
``u_gray2.u_macro/clk1`` (2.628 ns), whose far-pin buffer is fed through a
long wire.


Scan chains
-----------

MCOR is fully scanned in eight chains. Every flop is swapped for its scan
twin before placement, and the chains are stitched after detailed placement,
when the flops have their final locations. Chain 0 holds the ``clk_fab``
flops and chains 1 to 7 share the ``clk_core`` flops, so no chain crosses a
clock domain and no lockup latch is needed. Every flop samples on the rising
edge. The stitch stage stops with an error if it finds a flop clocked
through an inverter or a flop without a scan twin.

Shift mode
~~~~~~~~~~

You shift with ``scan_mode`` and ``scan_en`` asserted and both resets held
inactive. ``scan_en`` selects the scan input of every flop and opens every
clock gate through its test enable, so every flop is clocked on each shift
cycle. ``scan_mode`` bypasses the reset synchronizers, so the flops see the
reset ports directly. Both clocks shift at 20 MHz (50 ns).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Shift mode
   * - ``scan_en``
     - input
     - 1, selects the scan path and opens the clock gates
   * - ``scan_mode``
     - input
     - 1, bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - input
     - one bit for each chain, sampled on the rising edge
   * - ``scan_out[7:0]``
     - output
     - driven from the last flop of each chain

The RTL declares the scan ports, leaves ``scan_in`` open and ties
``scan_out`` low. The stitch stage drives each ``scan_in`` bit through a
buffer placed at its pin, and moves the output buffer of each ``scan_out``
bit from its tie cell to the last flop of the chain.

Chain order
~~~~~~~~~~~

The ``clk_core`` flops are sorted by x and cut into seven stripes of equal
count, which go to chains 1 to 7 in the order of their ``scan_out`` pins
along the south edge. Within its stripe, and for chain 0 within the
``clk_fab`` flops, each chain is ordered by nearest neighbour (Manhattan
distance), starting at the flop closest to the ``scan_out`` pin. The order
is then reversed, so the chain ends next to its output and only the
``scan_in`` net runs long. That net only carries shift data.

A chain never ends on the first stage of a synchronizer, because that stage
would then drive an output port and the crossing check would fail. The
first stages are found by instance name (``*first_stage*`` on a scan flop).
If one falls at the end of a chain, it is moved to the last place but one.

.. list-table:: Chains on the current placement
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_fab``
     - 686
   * - 1, 3, 5
     - ``clk_core``
     - 1,128
   * - 2, 4, 6, 7
     - ``clk_core``
     - 1,127

Stitching adds about 5.5% of half-perimeter wire length (2.01 m to 2.12 m).
The stage repairs slew on the new nets and legalizes again before it writes
its checkpoint. Hold on the shift paths is left to hold repair after the
clock tree, which sees the shift paths because the flow leaves ``scan_en``
free.

Running the stage
~~~~~~~~~~~~~~~~~

``make scan-stitch`` reads ``build/place/final.odb`` and writes the
following files to ``build/scan_stitch/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stitched.odb``
     - the stitched and legalized database, input to the clock tree
   * - ``stitched.v``
     - its netlist, for the shift simulation
   * - ``chains.txt``
     - chain, clock, length, first and last flop
   * - ``order.txt``
     - every flop by chain and position

Shift simulation
~~~~~~~~~~~~~~~~

``make check-scan-shift`` simulates the stitched netlist in Icarus Verilog
with the kit's functional cell models, and with the SRAM macros as black
boxes that read zero. It holds ``scan_mode`` and ``scan_en`` at 1, runs
both clocks in phase at 50 ns, and shifts random bits into all eight chains
for 128 cycles more than the longest chain. For each chain, it finds the
shortest delay at which ``scan_out`` repeats ``scan_in`` for the rest of the
run. A chain passes when that delay equals its length in ``chains.txt``
exactly. A run takes about 30 s.

``make check-scan-shift-selftest`` runs the cases in ``tests/cases/scan/``.
Each case ties one flop's scan input low in a copy of the netlist and must
fail on the chain that it names, while the other chains still pass. You can
cut any link by hand with ``scripts/scan_shift_check.py --cut CHAIN:POSITION``,
where the position counts from the scan input.

The simulation has no delays, so it shows the connectivity of the chains
and the shift enable, not their timing. Shift timing is checked by static
timing in the shift mode.


Late kit update
---------------

The foundry's late release bans 14 masters of ``sky130_fd_sc_hd`` after a
yield finding and raises the wire capacitance of met1, met2 and met3 by 12%
(to ground, coupling and fringe alike). Nothing else in the kit changes. The
update is applied by script over the installed kit, and the routed database
is carried through it as an ECO, so the RTL and the placement of the cells
that stay are kept.

Banned masters
~~~~~~~~~~~~~~

Each banned master is replaced by allowed cells of the same function, placed
beside it. The procedure ``kit_swap_banned`` in ``flow/kit_swap.tcl`` does
this on an open database and puts the latest-arriving input on the second
XOR stage. The new cells are then legalized with every other cell locked.

.. list-table::
   :header-rows: 1

   * - Banned
     - Replacement
   * - ``fa_1``, ``fa_2``, ``fa_4``, ``fah_1``
     - ``maj3`` for the carry, two ``xor2`` for the sum
   * - ``fahcin_1``
     - ``inv_1`` and ``maj3_1`` for the carry, ``xor2_1`` and ``xnor2_1`` for the sum
   * - ``fahcon_1``
     - ``maj3_1`` and ``inv_1`` for the inverted carry, two ``xor2_1`` for the sum
   * - ``xor3_1``, ``xor3_2``, ``xor3_4``
     - two ``xor2``
   * - ``xnor3_1``, ``xnor3_2``, ``xnor3_4``
     - ``xor2`` and ``xnor2``
   * - ``clkbuf_1``
     - ``clkbuf_2``
   * - ``dlygate4sd1_1``
     - ``dlygate4sd2_1``

The drive strength of the banned cell is kept on the cell that drives its
output. ``dlygate4sd1_1`` is the smallest of the kit's four-stage delay
cells (``dlygate4sd1``, ``dlygate4sd2``, ``dlygate4sd3``), which hold repair
prefers because it adds delay in small steps without loading the setup path.
The flow keeps every ``dlygate`` and ``clkbuf`` master out of synthesis and
repair, and the clock tree is built from ``clkbuf_8`` and ``clkbuf_16``, so
hold repair inserts ``buf_2`` instead. In the route-02 database neither
``dlygate4sd1_1`` nor ``clkbuf_1`` occurs, and the ban touches the 504
``xor3`` and ``xnor3`` cells from synthesis (170 ``xor3_1``, 17 ``xor3_2``,
306 ``xnor3_1`` and 11 ``xnor3_2``). Either master can still come in through
a repair command that runs without the flow's ``dont_use`` list, or through a
change of the clock buffer list, so the ECO must add the 14 masters to that
list before its own repair.

Updated kit files
~~~~~~~~~~~~~~~~~

``make kit-update`` writes the following files to ``build/kit_update/``. They
are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rules.openrcx.sky130A.max.calibre``, ``.nom.calibre``, ``.min.calibre``
     - the kit's extraction rules with the coupling and fringe columns of
       met1 to met3 multiplied by 1.12
   * - ``setRC.tcl``
     - the platform's layer values with the met1 to met3 capacitance
       multiplied by 1.12
   * - ``clock_rc.tcl``
     - the clock wire model with its capacitance multiplied by 1.107
   * - ``banned_cells.txt``
     - the 14 banned masters, one a line

Note that the rule files number the routing layers from li1, so met1 to met3
are ``Metal 2`` to ``Metal 4`` there. Their ``RESOVER`` tables hold
resistance only and are left as they are, as is the resistance column of
every capacitance table.

The clock wire model is a calibrated value per micron of Steiner length, and
only the part of it that lies on met1 to met3 moves. On the routed
``clk_core`` tree of route-02 (1,049 nets), the scaled max rules read 1.107
times the kit's capacitance, and the scaled min rules the same, so met1 to
met3 carry 89% of it and the model's capacitance is multiplied by
1 + 0.12 x 0.89.

Checks
~~~~~~

``make check-kit-update`` compares every updated file with the kit's. It
fails unless exactly the met1 to met3 capacitance values moved, each by 12%
to six significant digits (the precision of the files' ``%g`` format), and
every other line and column is unchanged. It also fails on a table row that
it cannot read. ``make check-kit-update-selftest`` runs it on the small
tables in ``tests/cases/kit_update/``, where each bad case (a value moved by
11%, a resistance moved, a met4 value moved, a resistance table moved, a
met3 value left alone, a clock capacitance raised by more than 12%) must
fail with the message that ``tests/cases/kit_update/expect.txt`` gives for
it, and each good case must pass.

``make check-kit-swap`` replaces one of each banned master in a small
netlist with ``kit_swap_banned`` and proves the result equivalent to the
original with a SAT miter in Yosys, the cells modelled from their Liberty
functions. The self-test above also runs the proof on a netlist with a wrong
XNOR polarity and on one that still holds banned masters, and both must
fail.

Compact derivative
------------------

``mcor_compact`` is the same design (the frozen RTL at 24 lanes, the same
constraints and bench) implemented again on the updated kit in an outline of
at most 4.5 mm2 with a width to height ratio between 1.28 and 1.32. Its
sign-off configuration is ``signoff/mcor_compact.toml``. Every stage script
serves both levels: ``make compact-TARGET`` runs TARGET of the flow with the
level set to ``mcor_compact``, which builds into ``build/compact/`` and reads
``flow/settings_compact.tcl`` and ``flow/settings_backend_compact.tcl`` after
the common settings. The ports, pin sides, clocks, supplies, macro spacing
and edge distance are those of ``mcor``.

Updated kit from synthesis on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 14 banned masters of the kit update join the ``dont_use`` list that
synthesis, placement repair, the clock tree, the post-route stage and every
repair read, and every estimate and extraction takes the kit update's files:
its layer values and signal and clock wire models for estimates, and its
scaled rules for every extraction. The sign-off corners point at the same
rules.

Without the full adders and three-input XOR cells, the default mapping took
the final adder of each eight-product sum in ``u_fine`` to a ripple of
``maj3`` cells, about 0.73 ns a bit at the slow corner, and the first placed
trial missed setup by 2.0 ns on ``u_fine.product`` to
``u_fine.product_sum`` (run compact-01). ``u_fine`` alone is therefore
mapped with the kit flow's speed script, which restructures that adder, for
43,642 cells in all against 41,398 (5% more). A delay target of 10 ns for
the default mapping left the ripple in place.

Outline
~~~~~~~

The core stays 10.12 um (22 sites) inside the die on the west and east and
10.88 um (4 rows) on the south and north, as in ``mcor``. With 676 rows the
die is 1,860.48 um high, and 5,214 sites give the widest die within the
limit:

.. code-block:: text

   die  = (5,214 x 0.46 + 20.24) x (676 x 2.72 + 21.76) = 2,418.68 x 1,860.48 um
        = 4,499,906 um2, width over height 1.300
   core = 2,398.44 x 1,838.72 um = 4,410,060 um2

Measured on the placed design before repair, the cells after scan
replacement (448,160 um2), the taps (31,892 um2) and the macros fill 62.6%
of the core, against 45% in ``mcor``. The outline is written in
``flow/outline_compact.tcl``.

Macro placement
~~~~~~~~~~~~~~~

The south row of ``mcor`` (R, T1, G2, G3 with their gaps) is about 2,626 um
wide and no longer fits, so the result macro moves to the west end of the
sign row, above the west column where the result unit stands. The result
unit is the only user of both its ports, and its 87 signal nets then run
down the west column. Only its port-1 address pins at the east end
(``addr1[7:1]`` and ``csb1``, eight nets) enter the west end of the lane
band, above T0. The fine block keeps
its two rows facing each other across the fine channel, anchored on the east
edge as in ``mcor``. Positions follow the same rules of 60 um gaps, 60 um
from every core edge and the 6.9 um top grid.

.. list-table:: Macro positions (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Orientation
     - Position
   * - R (``u_record``)
     - R0
     - (70.38, 1390.40)
   * - S0, S1, S2
     - MX
     - (610.42, 1390.40), (1150.46, 1390.40), (1690.50, 1390.40)
   * - T0, G0, G1
     - R0
     - (381.80, 721.10), (921.84, 722.76), (1665.20, 722.76)
   * - T1, G2, G3
     - MX
     - (381.80, 72.50), (921.84, 74.16), (1665.20, 74.16)

This leaves four regions for the logic:

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Holds
   * - west column
     - x 10 to 382, from the south edge to the sign row
     - result unit, ingest, FIFO read side, parser, select unit, sequencer
   * - lane band
     - y 1,139 to 1,390 (251 um) between the upper fine row and the sign row
     - coarse lanes, drain bank, peak list, dout1 capture of the sign
       macros and of the upper fine row (T0, G0 and G1 face the band with
       96 dout1 bits, five addr1 bits and three clock pins)
   * - fine channel
     - y 491 to 723 (232 um) between the fine rows
     - rotator, multipliers, accumulators
   * - north and east strips
     - 60 um along the core edges
     - SRAM pin buffers, routes

The fine channel is 230 um, against 260 um in ``mcor``, so that the lane
band is 251 um high. With the channel at 260 um the band was 217 um (each
row's top edge sits on the 6.9 um grid) and its global route overflowed by
148 in the densest part of the lanes (compact-03), while the fine channel
at 230 um routed without overflow (compact-04). The pocket east of S2
(x 2,170 to 2,409, y 1,390 to 1,850) is a soft placement blockage, because
it is the farthest corner from the clock pin (about 0.4 mm more reach) and
its flops would set the insertion delay. Repair buffers may still be placed
there, for the port-1 address pins on S2's east edge. The gaps between the
macros of one row carry soft blockages as in ``mcor``, R to S0 included.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place (um, along the edge)
   * - west
     - ``s_axis_*``, ``clk_fab``, ``rst_fab_n``
     - between 70.88 and 1,330.40, facing ingest
   * - south
     - ``m_res_*``
     - between 20.12 and 261.24, in front of the result unit
   * - south
     - ``rst_core_n``, ``scan_*``
     - between 271.24 and 371.80
   * - south
     - ``clk_core``
     - at x = 892.17, under the middle of the T1 to G2 gap
   * - west and east
     - ``VPWR``, ``VGND``
     - a 10 um met5 pin at each end of every met5 strap

The power grid has the layers, widths and pitches of ``mcor``.

Clock tree plan
~~~~~~~~~~~~~~~

``clk_core`` enters under the T1 to G2 gap and the tree is built by the same
stage as in ``mcor``. The farthest sinks are the east end of the lane band
and the sign macros' clock pins, about 2.7 to 3.0 mm from the pin, and the
pocket east of S2 holds no flops. The first trial tree of the derivative, on
the kit update's clock wire model, read 3.01 ns of insertion and 0.96 ns of
skew at the slow corner on placement, because one branch net of 17 loads
over 760 um took 0.89 ns behind a 0.79 ns edge and clocked the latest
registers (``u_select``). The derivative's tree therefore splits every
branch net whose driver reads over 0.45 ns of slew at the slow corner on
placement, in halves across its longer side, as leaf nets are split for
their clock pins (``clock_branch_slew`` in
``flow/settings_backend_compact.tcl``; ``mcor`` leaves it off, so that its
released tree stays as it is). With five branch nets split, the estimate
read 2.15 to 2.84 ns, 0.69 ns of skew (run compact-02). On ``mcor`` the same
estimate read 0.95 ns of skew and the routed tree 0.42 ns after the
post-route stage. A split copy stands beside its driver, because copies at
the centre of their loads lengthened the root nets above them (compact-04).

The builder partitions the sinks geometrically, and in the compact outline a
partition often spans a macro row: a branch in the lane band then clocked
registers of the fine channel through a 60 um gap round a gray macro, and at
global route the latest registers arrived at 3.2 to 3.75 ns (compact-04 and
compact-05). The derivative's tree is therefore held to its regions in three
ways, each a setting in ``flow/settings_backend_compact.tcl`` that ``mcor``
leaves off:

- each branch load that lies beyond a macro from its driver moves to the
  nearest buffer of the same level on its side (``clock_region_loads``),
  which brought the latest registers from 3.75 to 2.83 ns at global route
  (compact-06);
- eight root buffers stand at the pin, each driving a part of the first
  level (``clock_root_count``), so that no single root net reaches every
  region;
- after the tree is built, each driver of ``clk_core`` sinks whose earliest
  sink is more than 0.4 ns ahead of the tree's latest sink gets a delay cell
  in front of its clock input (``clock_skew_target``), chosen from
  ``clkbuf_2`` and the ``clkdlybuf4s`` cells so that its latest sink stays
  50 ps before the tree's latest. On compact-07's placement this took the
  sinks from 1.84 to 3.10 ns to 2.70 to 3.10 ns with 1,429 delay cells
  (compact-08).

The balance delays the early branches; it does not speed up the slowest
one. The root nets set the slowest: in compact-09 the root net of
``clock_root`` (a ``clkbuf_16`` at the pin, six branch buffers up to 1.3 mm
away) gave its far loads 1.10 ns of slew on the extraction, over the 1.0 ns
limit. Root nets whose loads see more than 0.6 ns of slew at placement are
therefore split at the pin before the balance (``clock_root_slew``, off for
``mcor``); split after routing instead, in a trial, they moved their sinks
by up to 0.45 ns (compact-10). On the derivative's placement in signoff-13
the stage split nine root nets and balanced the tree with 288 delay cells,
2.576 to 2.994 ns at placement, where compact-08's tree needed 1,429 for
2.695 to 3.099 ns. Repeaters on long clock wires and more root buffers from
the start made every sink later and were not kept (compact-08).

Routed, compact-09's tree read 2.646 to 3.635 ns on the scaled rules,
because the detailed router took one branch net (``clock_branch_net_26``)
up over the sign row, 464 fF against 159 fF estimated (signoff-12). The
post-route stage therefore routes again, on guides of its own, every clock
net that the extraction reads over twice its placement estimate and by
50 fF (``clock_route_detour_ratio``, off for ``mcor``). The balance works on
the placement estimate, and the delay cells on the latest paths read 0.3 to
0.45 ns later on the extraction (compact-09: sinks behind a delay cell up to
3.252 ns, sinks without one up to 3.118 ns). So, once the post-route stage
has routed its own changes, ``flow/clock_trim.tcl`` takes out, in a session
of its own and before the router's incremental mode starts, every delay
cell whose latest sink the extraction puts after 3.1 ns, where its earliest
sink stays at or after the tree's earliest; hold is repaired again and the
changed nets are routed on guides of their own (``clock_trim_target``, off
for ``mcor``). On compact-09's routed database this took the tree from
2.646 to 3.256 ns to 2.646 to 3.162 ns (compact-10). In the clean run signoff-13 the trim had nothing to take out: the latest
663 sinks, up to 3.488 ns, have no delay cell. They hang on root nets that
the route stage took round the macro rows: ``clock_root_split_4_net`` runs
4,029 um for 1,646 um from the pin to its one load and reads 1.64 times its
estimate, under the 2.0 at which the post-route stage routes a clock net
again. With 1.5 in a trial on signoff-13's routed database three clock nets
were routed again and the latest sink read 3.389 ns (compact-11).

The detour comes from the global route: its guides already ran round the
rows, and a first global route of signoff-13's tree gave
``clock_root_split_4_net`` 2,629 um of guides for 1,633 um between its pins
and five more root nets 1.14 to 1.36 times their span, with the sinks at
2.630 to 3.458 ns on the global routes (compact-12). The root nets may use
met3 and met4 only and cross both fine rows through 60 um gaps, where the
router's default order gives clock nets no preference over the signal nets
that cross there too. Every global route of the derivative therefore runs
in the router's resistance-aware mode, which orders clock nets first and
weighs wire resistance on the nets it finds critical
(``route_resistance_aware`` in ``flow/settings_backend_compact.tcl``, off
for ``mcor``). On the same tree every root net but one then came within
1.08 times its span (the last 1.19) and the sinks arrived at 2.615 to
3.016 ns, with no overflow; a non-default rule on the root nets, which the
router also orders first, and met2 for clock nets left the detours in place
or made them longer (compact-12).

In the clean run signoff-14 (c2e305a) the routed tree then read 2.411 to
3.101 ns on the extraction: the insertion limit held, but 493 sinks arrived
under 2.55 ns, where the balance at placement had put every sink at
2.576 ns or later, and the skew was 0.69 ns. The post-route stage therefore
delays the early part of ``clk_core`` as it delays ``clk_fab``'s, with the
window counted back from the latest sink (``clock_skew_clocks``,
``clock_skew_window`` of 0.5 ns, off for ``mcor``): the highest tree cell
whose sinks all arrive before the window gets the shortest delay cell that
brings them in, 50 ps under the latest sink. On signoff-14's routed
database that took 45 delay cells and gave 2.548 to 3.100 ns, 0.552 ns of
skew, in the own clock check (compact-13). In signoff-14 itself, without
it, the post-route stage routed one root net again on met1 and met2
(``clock_root_split_6_net``), whose sinks then read up to 3.245 ns. That
net had broken the antenna rule after the stage's first detailed route and
taken a diode, and the antenna round then routed it with a global route of
its own, which does not hold a clock net to the clock layers: routed on its
own, with or without the diode, the same net came back on met1 and met2
(compact-14). A clock net that takes a diode there now keeps the guides of
its earlier route, on which the detailed router joins the diode; on
signoff-14's routed database the net then stayed on met3 and met4 and the
stage ended at 2.411 to 3.102 ns without the skew window, and at 2.549 to
3.101 ns with it (compact-14, d931528). The clean run signoff-15 (aad694d,
before that change) read 2.548 to 3.101 ns, 0.553 ns of skew, in both
modes. The derivative's insertion margin is about 0.1 ns and its skew
margin about 50 ps; the incremental route of the post-route stage can
also put part of a clock net on met2 (274 um in compact-14), which is
listed as a weakness.

``clk_fab`` has no balance of its own: its 512 word registers behind the
``u_ingest`` gates arrive about 0.8 ns after its free registers, and the
sign-off command holds the port registers to within 0.6 ns of the mean
arrival of all its sinks; ``u_ingest.in_data[36]`` missed that by 48 ps in
compact-09. The post-route stage puts one delay cell in front of the highest
tree cell whose sinks all arrive more than 0.45 ns before the mean
(``clock_port_clocks``, ``clock_port_window``): a ``clkdlybuf4s15_2`` in
front of ``clkbuf_regs_0_clk_fab`` for its 98 free registers (compact-10).
In signoff-13 the port registers of ``clk_fab`` pass the sign-off
command's window.

Routing after the tree
~~~~~~~~~~~~~~~~~~~~~~

The lane band between the fine rows is the derivative's densest region, and
the global router took some of its nets over the sign row: scan enable
net18915 (a ``buf_16`` with 23 SCE loads within 454 x 60 um) came out
2.7 mm long, 637 fF against 261 fF estimated, and its SCE pins read 2.52 ns
of slew (compact-09, 105 pins over the 1.0 ns limit). The post-route stage
routes again, on guides of its own, every signal net that the extraction
reads over twice its placement estimate and by 50 fF
(``signal_route_detour_ratio``), and splits each net of a ``buf_8`` to
``buf_16`` that still reads over 0.9 ns by a copy of its driver
(``post_split_slew``); both are off for ``mcor``. On compact-09's routed
database these left no signal net over the slew limit (compact-10).
After routing, a net over the antenna rule gets a diode beside each of its
gate pins (``antenna_net_diodes``): a buffer in front of one gate, as the
released blocks' rounds do, routes the whole net again, and compact-09's
42-gate scan enable net came back over the rule at another gate in each of
three rounds. In signoff-13 the post-route stage routed 19 signal nets again and split
two, two nets took diodes and the derivative has no antenna violation; 14
pins stay over the slew limit, 13 of them on ``u_gray0.dout1[17]``, a
``buf_6`` after the SRAM's dout pin that drives one flop 500 um away and
twelve diodes of the route stage's antenna repair over 1,383 um. The
post-route stage had repaired on its own extraction before it routed that
net again. The clock trim session, which extracts the post-route database
again, therefore also repairs the slew and capacitance misses that it reads
there, with the post-route stage's 10% margin: on signoff-13's post-route
database that left one of the 14 pins, the clock pin that the detoured root
net drives, which the resizer does not repair (compact-12). In signoff-14
two pins stay over the limit, both on the root net that its post-route
stage routed again on met1 and met2 (above); in signoff-15 none.

The post-route stage and the clock trim repair hold at the slow and fast
corners. With no margin, signoff-14's derivative missed hold by 7.9 ps at
tt, which the flow does not time, and 0.9 ps at ff on one scan path whose
capture clock came late behind that root net; the derivative's post-route
repair keeps 30 ps (``post_route_hold_margin``, 0 for ``mcor``), for 47
hold buffers instead of 27 in a trial on signoff-14's routed database
(compact-13). signoff-15 read +0.038 ns at ff and +0.094 ns at tt.

Spare cells
~~~~~~~~~~~

The derivative's base carries spare cells, so that a change of function
found after the base masks are made can be carried in metal alone. They
stand in clusters of the updated kit's cells, none of them banned:

.. list-table:: Spare cluster
   :header-rows: 1

   * - Master
     - Count
     - Use
   * - ``sdfrtp_1``
     - 2
     - scan flop with asynchronous reset, as the design's own
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - random logic
   * - ``xor2_1``, ``xnor2_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``and2_2``
     - 1 each
     - adders, selects, gating
   * - ``buf_4``
     - 1
     - driver for a long ECO net
   * - ``diode_2``
     - 1
     - antenna repair without a new base cell
   * - ``clkbuf_4``
     - 1
     - leaf driver of its own for ECO flops
   * - ``conb_1``
     - 1
     - the cluster's tie-offs

A cluster is 18 cells and 170.2 um2. ``flow/spares.tcl`` inserts the
clusters after placement repair, and detailed placement legalizes them with
the rest. It derives the areas from the macro rows:

.. list-table:: Spare areas (um, core coordinates of signoff-15's floorplan)
   :header-rows: 1

   * - Area
     - Extent
     - Clear part
     - Grid
   * - West column
     - x 10.1 to 381.8, y 10.9 to 1,390.4
     - x up to 321.8, y up to 1,330.4
     - 2 columns x 7 rows
   * - Lane band
     - x 381.8 to 2,408.6, y 1,139.3 to 1,390.4
     - y 1,199.3 to 1,330.4
     - 11 x 1
   * - Fine channel
     - x 381.8 to 2,408.6, y 490.7 to 721.1
     - y 550.7 to 661.1
     - 11 x 1

The clear part of an area leaves out a strip of the macro edge spacing
(60 um) in front of every macro edge with signal pins, where the pin
buffers stand, and no cluster may touch a macro's halo, a channel keep-out
or the pocket east of S2. A site is taken as a box of 48 x 32 um
(``spare_half_width`` 24 um, ``spare_half_height`` 16 um): the cells are laid
out in three rows from 12 um west of the site, and detailed placement then
moves some of them, up to 20.6 um east and 14.6 um north of the site in the
derivative's placement at 0097a5d. The grid divides each clear part at a pitch of at
most 200 um (``spare_pitch``). First, clusters are set beside the control
logic that a change of function is most likely to touch, around the
centroid of its registers (``spare_targets``): four around the result
unit's output queue, session and word index registers, 30 um from the
centroid in each direction, and two beside each of the sequencer, select
and parser control registers. A grid site within 100 um of one of these is
left out. On signoff-15's floorplan this gives 10 control clusters and 33
grid clusters:

.. code-block:: text

   clusters = 10 + (14 - 3) + 11 + 11 = 43
   cells    = 43 x 18 = 774, of them 86 flops
   area     = 43 x 170.2 = 7,317 um2, 1.6% of the 448,160 um2 of cells

and the starting utilization (62.6%) is measured before the spare cells go
in. Every input of a spare cell is tied to its cluster's ``conb_1``: data,
scan data, scan enable and clock low, reset high (inactive). Every output
is open. Spare gates are dont_touch, so that no repair resizes or removes
them, and spare flops are not, because a dont_touch flop stops the clock
tree builder. Spare instances are named ``spareNN_MASTER_K`` and their tie
nets ``spareNN_low`` and ``spareNN_high``. The scan stitch leaves spare flops
out by that prefix, so no spare flop is on a chain or a clock net.

Spare cells are the back end's resource for an ECO, like fill, taps and
antenna diodes, and they carry no function. The design's cells and its
8,578 scan flops (686 on ``clk_fab``, 7,892 on ``clk_core``) are counted
without them, and full scan covers every flop that carries function. A
spare flop that takes function in an ECO joins a chain. The bench,
equivalence and the derivative's limits see the same design as before the
spare cells went in.

The floorplan check holds the clusters on the detailed placement
(``flow/spare_report.tcl``): 43 clusters, each with the cells of the table
above; every input on its cluster's tie nets and every output open; gates
dont_touch and flops free; no spare cell over a keep-out, the pocket or a
pin strip; every logic cell of the three areas, outside the pin strips,
within 250 um (Manhattan) of a cluster centre; and at least four clusters
within 100 um of the result unit's control registers and two of each other
group. Cells in the pin strips and outside the areas are reported with
their farthest distance and not judged, since no cluster may stand there.

Checks
~~~~~~

The derivative's own checks are those of ``mcor`` that the sign-off command
does not make, on its own database and the scaled rules: the floorplan check
with its outline (``make compact-check-floorplan``: die area and ratio,
62.6% utilization, keep-outs without flops, pin sides, macro orientations,
layers and the spare clusters), no banned instance (``compact-check-banned``), clock insertion
and skew at every flop and SRAM clock pin at the slow corner in both modes
within 3.2 and 0.6 ns (``compact-check-clock-tree``), SRAM pins within 1.0 ns
of input slew and 27.56 fF of load with each input's driver beside its macro
(``compact-check-sram-pins``), the scan shift through the eight chains
(``compact-check-scan-shift``) and the reset X check, with the self-tests of
each. ``make signoff-compact`` builds the derivative to GDS, its views and
hand-off folder, and runs the sign-off command and every own check.

Sequence number ECO
~~~~~~~~~~~~~~~~~~~

``mcor_compact_eco`` is the derivative with the packet sequence number,
carried as a metal-only ECO on its final database. The released RTL, model,
testbench and cases stay as they are. ``eco/sequence_number.patch`` changes
the result unit, the reference model and the testbench, and ``make
compact-eco-source`` applies it to a copy in ``build/compact_eco/source/`` and
writes ``build/compact_eco/design.json``, which names the copy. The change is
four flops and about sixteen gates, which the layout ECO takes from the
derivative's spare cells.

The sign-off configuration ``signoff/mcor_compact_eco.toml`` includes the
derivative's limits and names the patched design and the netlist synthesized
from it. Its [frozen] table starts from the derivative's final database and
keeps the base layers, ports, pins, pin order, outline and clock tree. The
wires, vias and fill of li1, via4 and met5 are kept as well, because the
command compares the layers that it lists. Only wires and vias on met1 to met4
(mcon, via, via2 and via3) may therefore change. The four new flops, and a
spare clock buffer if the layout ECO uses one, join the clock tree, so the
layout ECO lists them under ``except``.

The layout ECO (``flow/eco_compact.tcl``) binds the patch to spare cells
near the result unit, splices the four flops into the four shortest
``clk_core`` chains, and drives every long new net through spare buffers.
A driver's reach is the wire that it can add at the slow corner and keep
its output slew within 0.6 ns. It follows from the cell's drive resistance
in the kit's Liberty and 0.21 fF per um of wire, and the 0.4 ns left to the
1.0 ns limit covers routing detours and the input slew. A spare ``buf_4``
reaches about 665 um and an ``sdfrtp_1`` with its functional loads about
60 um. A buffer stage is held to 450 um in any case (about 95 fF), for
margin against the extraction.

.. list-table:: Buffered nets of the layout ECO
   :header-rows: 1

   * - Net
     - Buffering
   * - Outgoing scan link of a new flop
     - always at least one spare buffer within the flop's reach, so that Q
       carries its functional loads and one short stage
   * - Incoming scan link of a new flop
     - spare buffers when the link is beyond its driver's reach
   * - Patch net, or base net that the patch reads
     - spare buffers in front of the patch's pins when the added wire is
       beyond the driver's reach

A link longer than one buffer's reach is chained through buffers of the
clusters along the way, with the fewest stages. A new flop's scan enable
comes from the nearest base scan flop, because every scan enable net is the
``scan_en`` port behind buffers and the flops of its link can stand far
away. A cluster's ``mux2_2``
serves as a buffer as well, because its select and second input are
already tied low, and a ``buf_4`` is preferred at equal wire. Before
routing, the edit step estimates every changed net on the placement and
stops on any slew or capacitance violation at the slow corner
(``route/eco_estimate.txt``). The
buffers are ``cell`` lines of ``route/eco_report.txt``, so the floorplan
check exempts them from the tie rule like the other spares that the ECO
uses, and the report has a ``scan_link_buffers`` line for each new flop and
a ``net_buffers`` line for each buffered patch net.

The chain order file lists flops only. The scan shift check simulates the
final netlist with the kit's cell models, so a buffer on a link adds no
shift cycle and each chain's measured length stays its flop count.

After routing and antenna repair the edit step lists every mcon via that
the ECO adds or removes in ``route/eco_landings.txt``, with whether its li1
landing lies within the cells' li1, and plans a move for each landing
outside (the integration notes, section on spare cells). The moves are not
applied. ``route/eco_report.txt`` gives the landings left outside
(``landings_outside``), which the base layer check then fails. ``make
compact-eco-landings-selftest`` pushes one via off its pin and expects the
count of landings outside to rise.
