Slot manager
============

``bp_slot_mgr`` owns the pool of 40 line slots. It grants slots to the four write
ports, keeps the eight stream lists, pairs rows into tuples and holds the
release queue. Every signal below is in the ``core_clk`` domain.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - Clock, and reset (active low, asserted asynchronously)
   * - ``req_valid[3:0]``
     - in
     - Pulse from write port N at a row header: a slot is wanted
   * - ``req_long[3:0]``, ``req_row[N][10:0]``
     - in
     - Exposure and row number of the requesting row, valid with ``req_valid``
   * - ``gnt_valid[3:0]``
     - out
     - Answer to a request, exactly one cycle after ``req_valid``
   * - ``gnt_ok[3:0]``, ``gnt_slot[N][5:0]``
     - out
     - Granted or refused, and the slot, valid with ``gnt_valid``
   * - ``commit_valid[3:0]``
     - in
     - Pulse closing the open row of write port N. Issued in the cycle whose closing edge writes the row's word 255, or later
   * - ``commit_ok[3:0]``
     - in
     - High: the row is complete and good and takes part in pairing. Low: its slot is freed
   * - ``lane_reset[3:0]``
     - in
     - Level. While high, every waiting row of camera N is freed
   * - ``frame_rows[11:0]``
     - in
     - Rows per frame for the age comparison
   * - ``tq_valid``
     - out
     - The release queue is not empty
   * - ``tq_long_slot[5:0]``, ``tq_short_slot[5:0]``, ``tq_cam[1:0]``
     - out
     - Head tuple of the release queue
   * - ``tq_pop``
     - in
     - Pulse: the release engine takes the head tuple
   * - ``free_valid[1:0]``, ``free_slot[N][5:0]``
     - in
     - Pulses from the release engine: a slot of a released tuple has been read completely
   * - ``free_count[5:0]``
     - out
     - Slots on the free list
   * - ``drop[3:0]``, ``orphan[3:0]``
     - out
     - Pulses: a request of camera N was refused, a waiting row of camera N was freed as an orphan

A write port has at most one open row, from its granted request to its commit.
A tuple is pushed onto the release queue no later than the second edge after
the edge that registers the commit that completes it.

The indexed ports are packed arrays with the port number as the outer index
(``logic [3:0][10:0] req_row``, ``logic [3:0][5:0] gnt_slot``,
``logic [1:0][5:0] free_slot``). Write port N serves camera N, so a lane, a
write port and a camera share one number.

Tables
------

The state of the pool is held in flip-flops. Every slot is owned by exactly
one of the places in the second table at any edge.

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Content
   * - Free map
     - 40 bits
     - One bit a slot, set while the slot is free
   * - Slot owner
     - 40 x 2 bits
     - Camera that was last granted the slot, used to charge frees to a quota
   * - Quota counters
     - 4 x 4 bits
     - Slots held by each camera, from grant to free
   * - Open rows
     - 4 x 19 bits
     - Valid, slot, exposure and row number of each write port's open row
   * - Commit stages C0 and P1
     - 4 x 2 bits, 4 x 38 bits
     - Commits in flight (see Pipeline)
   * - Stream lists
     - 8 x 8 x 19 bits
     - One circular buffer for each camera and exposure. An entry holds a slot, a row number and a 2-bit kill tag
   * - List pointers
     - 8 x 3 x 4 bits
     - Drain, head and tail pointer of each buffer, each a 3-bit index and a wrap bit
   * - Drain registers
     - 4 x 8 bits
     - The entry that each camera's drain took in the last cycle
   * - Release queue
     - 20 x 14 bits
     - Long slot, short slot and camera of each tuple, with head pointer and count

.. list-table::
   :header-rows: 1

   * - Owner
     - From
     - Until
   * - Free map
     - Reset, or the edge that frees the slot
     - The edge that grants it
   * - Open row
     - The grant edge
     - The edge that registers its commit (C0)
   * - Commit pipeline (C0, P1)
     - The commit edge
     - The P2 edge, or the P1 edge for a bad row
   * - Stream list, waiting
     - The P2 edge that appends the row
     - The edge that pairs it or kills it
   * - Stream list, killed
     - The edge that kills the row
     - The edge at which the drain takes it
   * - Drain register
     - The edge at which the drain takes it
     - The next edge, which sets the slot in the free map
   * - Release queue
     - The P2 edge that forms the tuple
     - The edge that registers ``tq_pop``
   * - Release engine
     - The ``tq_pop`` edge
     - The edge that registers the slot's ``free_valid``

A paired entry stays in its stream buffer as a skipped entry until the drain
passes it, but its slot is owned by the release queue from the P2 edge on.

Pipeline
--------

The slot manager has four independent activities: the grant, the commit
pipeline (C0, P1, P2), the drain and the release queue. They meet only at the
free map, the quota counters and the stream lists, and each of those has
exactly one writer per bit in every cycle, so no activity ever waits for
another. The pipeline has no stall and no bypass.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Reads
     - Writes
   * - t
     - Grant
     - ``req_*`` of cycle t, free map, quota counters, open rows
     - ``gnt_*``, ``drop``, open row, free map, slot owner, quota counter
   * - n
     - C0
     - ``commit_valid``, ``commit_ok`` of cycle n
     - C0 valid and verdict. Clears the open row's valid bit
   * - n+1
     - P1
     - C0, open row, partner stream list, lane reset, ``FRAME_ROWS``
     - P1 stage: slot, exposure, row, partner head, and an older and an equal flag for each of the eight partner positions in list order. A bad row's slot goes back to the free map
   * - n+2
     - P2
     - P1 stage, both stream lists of the camera, lane reset
     - Stream lists, release queue
   * - every edge
     - Drain
     - Killed entries of each camera, drain register
     - Drain register. The previous entry's slot goes to the free map and the quota counter, with its ``orphan`` pulse
   * - every edge
     - Free
     - ``free_valid``, ``free_slot``, slot owner
     - Free map, quota counter

The write port sees its grant in the cycle after its request. A commit that
completes a tuple in cycle n puts the tuple on ``tq_valid`` from cycle n+3.
``free_count`` is the number of ones in the free map, registered, so it
follows a change of the map by one cycle.

Grants
------

All requests of one cycle are answered together at the next edge. Requests
are taken in lane order. A request is refused when the camera's quota counter
stands at 10, or when the granted requests of lower lanes in the same cycle
take every free slot. A refused request pulses ``drop`` for that
camera together with ``gnt_valid``.

The granted slots are the lowest free slots of the map, in lane order: the
lowest granted lane gets the lowest free slot, the next one the next, and so
on. For every bit of the map, the number of free slots below it, saturated at
four, is formed by a parallel prefix over the 40 bits (six levels of
saturating adders on thermometer codes). The bit whose count is k and which is
itself free is pick k. The same prefix gives the total, saturated at four,
which decides how many requests can be granted. A slot that is freed at an
edge can be granted from the next cycle on. Frees of a cycle do not raise the
quota or the number of free slots until the following edge, so a request that
meets a free of its own camera in the same cycle sees the old count.

Commits and pairing
-------------------

C0 registers the commit and the verdict. A bad row's slot goes back to the
free map at the P1 edge. For a good row, P1 copies the open row (slot,
exposure, row number) into the P1 stage and compares the row number against
all eight entries of the partner buffer. The flags are then rotated into list
order from the partner head and cleared beyond the last waiting entry, and
the partner head is kept with them. Only the camera's own P2 and its lane
reset move the head and tail of a buffer, and the next good commit of the
camera is far away, so the snapshot is still valid in P2. The one exception
is a lane reset in the P1 cycle, which empties the lists at the P1 edge, so
the flags are cleared while the lane reset is high.

Row ``a`` is older than row ``b`` when one of the following holds, with ``F``
the frame height and ``H`` half of it rounded down:

- ``a < b`` and ``b - a <= H``
- ``a > b`` and ``a - b >= F - H``

This is the rule of the interface specification (section Pairing). ``F`` is ``FRAME_ROWS`` when
it lies between 2 and 2,048, and 2,048 otherwise. ``H`` and ``F - H`` are
registered from ``FRAME_ROWS``, so a change takes effect one cycle later. The
order and both 11-bit differences are formed in parallel, so the comparison is
two carry chains deep.

P2 applies the rules of the interface specification, section Pairing. The
run of leading older entries is killed as orphans (rule 1). If the first
entry after that run is equal, it is paired (rule 2): the tuple is pushed onto
the release queue and the entry is killed as skipped. Otherwise the committed
row is appended at the tail of its own buffer, and if its buffer then holds
eight waiting rows, its head is killed as an orphan (rule 3). Last, if the two
buffers of the camera hold 10 waiting rows, all of them are killed as orphans
(rule 4).

Rule 4 is decided without counting the run. The committing row holds one of
the camera's 10 slots, so its lists hold at most nine rows, and they reach 10
only when the lists held nine, no head was killed by rule 1 or 3 and the row
was appended. An assertion checks the bound of nine.

The cameras have separate buffers and separate P2 logic, so the commits of
up to four cameras in one cycle are taken together. Tuples that are formed in
one cycle enter the release queue in camera order.

Killed entries and the drain
----------------------------

A kill advances the head pointer of a buffer and writes a tag into each entry
that it passes: orphan, skipped, or silent. Entries between the drain pointer
and the head pointer are killed. The drain of each camera takes one killed
entry per cycle, from the long buffer first, into its drain register, and
advances its drain pointer. At the next edge an orphan entry returns its slot
to the free map and pulses ``orphan``, a silent entry returns its slot without
a pulse, and a skipped entry returns nothing, because its slot belongs to the
release queue. A camera therefore frees at most one orphan per cycle, and
every ``orphan`` pulse counts exactly one row. The drain register keeps the
wide buffer read out of the free map and quota paths.

A buffer has eight entries and holds at most seven waiting rows. One commit
kills at most 10 entries (rule 4), so they are drained within 11 cycles, long
before the camera's next good commit, which follows at least 257 cycles
later. A good commit of a camera must therefore find no killed entry left in
its own buffer. An assertion checks that a buffer never holds more than eight
entries.

Frees
-----

Every free of a cycle is a bit in a 40-bit free vector, and all of them are
set in the free map at the next edge. There are at most ten: two from the
release engine, four bad rows and four drain registers. Each is charged to
the quota counter of its camera. The camera of a released slot is read from
the slot owner table.

Lane reset
----------

``lane_reset`` is registered. While the registered bit of camera N is high,
every waiting row of camera N is killed as silent in each cycle, and a good
commit of camera N that reaches P2 is appended and killed as silent at once,
so it forms no tuple. The drain frees these rows without ``orphan`` pulses.
The lists are therefore empty at the first edge after the lane reset is
registered, and stay empty until it is released. Tuples of camera N that are
already in the release queue are sent. The write port frees its own open row
by committing it with ``commit_ok`` low.

Release queue
-------------

The release queue is a circular buffer of 20 tuples, which is the most that 40
slots can form. P2 pushes up to four tuples per cycle at the tail in camera
order. ``tq_pop`` advances the head at the next edge. ``tq_long_slot``,
``tq_short_slot`` and ``tq_cam`` are driven from the queue registers through
the 20-way head multiplexer. ``tq_valid`` is driven by a flag register that is
updated with the count, because ``tq_pop`` returns through the release engine
within the same cycle. A release engine should register the head tuple before
further logic.

The pushes of P2 arrive late in the cycle. The queue therefore decodes the
tail and the three entries after it from the tail register alone, and a push
only selects among those entries. Every next value of the count is likewise
formed from the count register, and the pushes and ``tq_pop`` select one.

Rules for the neighbouring units
--------------------------------

The slot manager relies on the following rules, and assertions in its RTL
check each of them.

- A write port requests only while it has no open row, and never in the cycle
  of its own commit.
- A write port commits only while it has an open row, and at most once per
  row.
- ``tq_pop`` is high only while ``tq_valid`` is high.
- The release engine frees each slot of a popped tuple exactly once, and the
  two ``free_slot`` values of one cycle differ.
- The good commits of one lane are at least 12 cycles apart. The 256 words
  of a row keep them at least 257 cycles apart.

Timing
------

The design must close at 100 MHz at the slow corner (1.08 V, 125 C) with
0.3 ns of uncertainty, 5% derate and about 0.2 ns for scan flip-flops, which
leaves a 9.5 ns clock for a check without derate. Every stage is kept to
roughly 25 gate levels. Three choices keep the stages short: the drain
register between the buffers and the free map, the flags that P1 stores in
list order, and rule 4 decided without a count of the run. The lane reset of
the P2 cycle is also registered a second time in P1 (as a pairing flag taken
at the P1 edge), so that its wide fanout stays off the push into the release
queue.

A synthesis of the slot manager alone (Yosys and ABC with the slow-corner
library, no buffering and no wires) gives the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 16,439
   * - Flip-flops
     - 2,089
   * - Worst slack at 9.5 ns
     - 2.77 ns
   * - Worst path
     - Open row exposure through the age comparison into the P1 flags

Model checking
--------------

Two Rumur models in ``model/`` check the pool at the smallest size at which
requests collide: two cameras, four slots, a quota of two slots, lists of at
most one waiting row (rule 3 scaled down), frames of three rows (so that an
entry can be older, equal or newer) and a release queue of two tuples. Rule 4
fires at two waiting rows. ``make -C model model`` generates both verifiers,
compiles them with ``-O2 -mcx16`` and runs them on two threads. It fails when
a verifier reports an error, ends without its summary, or runs past 300 s.

The message model (``slot_pool.m``) has the write ports, the slot manager and
the release engine exchange requests, grants, commits, tuples and frees
through one-deep mailboxes. The slot manager takes one message at a time and
applies rules 1 to 4 at once. A message that its receiver does not expect is
an error: a grant without a request, a request while a row is open, a commit
without an open row, or a free of a slot that the release engine does not
hold. Slots and cameras are symmetric in this model.

The pipeline model (``slot_pipe.m``) steps the slot manager one cycle at a
time, with every input chosen freely within the rules for the neighbouring
units. It holds the free map with lowest-first picks in lane order, the slot
owner table, the quota counters, the open rows, C0, P1 with its flags in list
order and the head snapshot, the circular buffers with drain, head and tail
and the kill tags, the drain registers, the release queue and a release
engine. It has no stall and no bypass, as this page states.

.. list-table::
   :header-rows: 1

   * - Check
     - Message model
     - Pipeline model
   * - Every slot has exactly one owner at every step
     - yes
     - yes
   * - The quota counter equals the slots held by the camera
     - yes
     - yes
   * - A tuple pairs one long and one short row of one camera with equal row numbers
     - yes
     - yes
   * - Order within a stream
     - a row leaves its list only when no earlier row of the stream waits
     - the waiting entries of each buffer equal a reference list that applies rules 1 to 4 one by one
   * - No buffer or queue overflow, head unchanged from P1 to P2, bound of rule 4
     - no
     - yes
   * - Deadlock
     - from every state the pool can return to all free, with at most one lane reset in the run
     - no state without a successor

Both models pass with two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``slot_pool.m``
     - 514,276
     - 2,996,630
     - 36 s
   * - ``slot_pipe.m``
     - 111,058
     - 3,459,796
     - 53 s

Decisions from the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the message model had four slots and a quota of three. It
found a lockout: both cameras held two waiting rows that never paired, the
pool was empty, and neither camera had reached its quota, so rule 4 never
fired and every request was refused for ever. Rule 4 only frees the pool when
the pool equals the number of cameras times the quota. The chip has exactly
that (40 slots, four cameras, 10 each), and the models keep the same ratio.

The pipeline model decided the snapshot of the partner head in P1, the
clearing of the P1 flags during a lane reset, and the reduced rule 4
condition, each of which it checks by assertion. With the flags kept during
a lane reset, it reports the partner head moving between P1 and P2.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The lists are one row long and the buffers two entries deep, so the rotation
  by eight entries and the 4-bit pointers are checked by simulation only.
- ``FRAME_ROWS`` does not change, and no SRAM data or word counts are modelled.
- In the message model requests are taken one at a time, so collisions within
  a cycle are left to the pipeline model.
- To finish within the time limit, the pipeline model restricts its inputs.
  Camera 1 sends rows that all fail (``commit_ok`` low), so it competes for
  slots, grants in the same cycle, frees and quota, but never pairs. Tuples
  of two cameras pushed in one cycle are therefore left to simulation. Only
  camera 0 is reset, and the release engine frees both slots of its tuple in
  one cycle. The spacing of good commits is modelled as a good commit only
  when the camera has no killed entry and nothing in C0 or P1. The model has
  no liveness check, because the lockout is covered by the message model.
  With camera 1 pairing as well, the state space grew past a million states
  without ending.

Test cases from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample that was found while the models and the RTL were written
is a case for the testbench.

.. list-table::
   :header-rows: 1

   * - Found by
     - Scenario for the testbench
   * - Message model, lockout
     - Set ``FRAME_ROWS`` so that no row of any camera pairs and stream all four cameras. Each camera must reach 10 slots, free them through rule 4 (``ORPHAN_CAMn`` rises by 10) and go on receiving rows, and ``FREE_SLOTS`` must return to 40 once the cameras stop.
   * - Pipeline model, P1 flags kept during a lane reset
     - Raise ``LANE_RESET`` bit N in the cycle after a good row of camera N closes, while rows of the other exposure wait. That row must not be released as a tuple, and ``FREE_SLOTS`` must return to 40 after the lane reset.
   * - RTL simulation, leaked slots
     - Run each camera long enough for its list pointers to wrap, with rows lost so that rule 3, rule 4 and lane resets kill lists whose head sits four or more entries into the buffer. ``FREE_SLOTS`` must return to 40 when all cameras are idle and the release queue is empty.

The ``slots`` run of the bench fills every camera's quota and fires rule 4 on
each, the ``resets`` run lands a lane reset a few cycles after a commit, and the
``random`` runs lose rows and reset lanes over long streams.

The second case is carried exactly by the ``lane_resets`` run of ``bp_core``'s
own testbench, which raises ``cfg_lane_reset`` in the cycle after the close
entry of a short row whose long partner waits, on every camera. No tuple may
leave and ``sts_free_slots`` must read 40 afterwards. The same run also resets
each lane 1 to 8 cycles after the close of a row that waits, and its lane
resets kill waiting rows at every position of both buffers. In the ``quota``
run rule 4 kills lists whose head sits at every position, after the pointers
have wrapped. Rule 3 at every position, and the first case with a
``FRAME_ROWS`` that matches no camera, have not been checked run by run and are
open.
