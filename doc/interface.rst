Siguniang-MTD interface
=======================

``mtd_top`` has two AXI4-Stream ports on ``clk``, a register port on
``reg_clk``, and test ports. Every output comes straight from a flop. Every
input reaches its first flop through at most that flop's load-enable logic,
except ``m_axis_tready``, which drives the load enables of the output register
and its skid buffer. The stream handshakes follow the VALID/READY rules of
"Introduction to AXI – Custom IP", slides 22 ("AXI Channels Use A Basic
VALID/READY Handshake") and 26 ("AXI4 Stream"): a transfer happens on a rising
``clk`` edge where both are high, and a valid beat is held unchanged until it
is taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 144 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - eight signed 6-bit samples, the earliest in bits 5:0
   * - ``s_axis_tid``
     - in
     - 4
     - ``clk``
     - track of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the track's data set
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - 32 decided bits, the earliest in bit 0
   * - ``m_axis_tid``
     - out
     - 4
     - ``clk``
     - track of the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of the track's data set
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - beat taken
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - scan shift enable and clock-gate test enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the raw resets, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk`` (bit 7)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk`` (bit 7)
     - scan chain outputs

Sample stream
-------------

The sender is the controller's buffer manager. It sends the tracks of a pair
(``2k`` and ``2k+1``) as one data set of *L* samples on each track, with
``s_axis_tlast`` on each track's last beat, and interleaves beats of the two
tracks and of the other engine's pair freely within these rules:

1. Each engine takes one pair at a time. After both tracks of an engine's pair
   have sent their last beat, the next beat for that engine opens its next
   pair.
2. Both tracks of a pair have the same length *L*, a multiple of 32 samples
   and at most 32,768. Pairs follow each other with no idle cycle beyond the
   rounding of each pair's span to a multiple of 8 when ``L + d`` is at least
   512, where *d* is the offset difference. Shorter pairs are detected
   correctly, and each engine then takes 512 steps a pair.
3. Partner lead. Let the aligned position of sample *i* of track *t* be
   ``i + OFFSET[t]``. Before beat *k* of a track is sent (samples ``8k`` to
   ``8k+7``), while its partner has sent *j* beats and not yet its last, the
   end of the beat may lead the partner's next sample by at most 4088 aligned
   positions::

      (8k + 8 + OFFSET[t]) - (8j + OFFSET[partner]) <= 4088

   At that limit the beat is always accepted in time. A sender that goes
   beyond it can fill the track's ring with samples that cannot be detected
   until the partner's samples arrive. ``s_axis_tready`` then stays low for
   good, which also holds the other engine's beats, and only ``rst_n``
   recovers the block.
4. After a core reset, the sender starts again at the first beat of a data set
   once ``CONTROL.ENABLE`` has been written to 1.

``s_axis_tready`` is low while ``CONTROL.ENABLE`` is 0, and follows a write of
``ENABLE`` on the next ``clk`` edge, so one more beat can be taken in the cycle
after ``ENABLE`` is written to 0. When the beat cannot be
written because the track's ring is full, ``s_axis_tready`` falls, and it
holds beats of both engines until the ring has space. A beat accepted when
``s_axis_tready`` is high is never lost.

The offsets of both tracks of a pair are read in the ``clk`` cycle after
``s_axis`` accepts the pair's first beat, and they travel with that beat
however long it waits for its engine. A write acknowledged before the first
beat is sent applies to the pair, and a write requested after the beat is
accepted applies from the next pair of that engine. A write in flight while
the beat is accepted can apply to either.

Broken rules that the block counts in ``ERRORS0`` or ``ERRORS1``, once for
each event, so the beat that ends a pair can count up to three, are:

- a beat for another pair of an engine while its pair is open: the beat is
  taken as the next beat of the same slot in the open pair;
- a track whose last beat leaves a length that is not a multiple of 32,
  counted once for each such track;
- a beat for a track that has already sent its last beat while its partner
  has not: the beat is dropped, and a beat with another pair's ``tid`` for
  such a slot is dropped and counted once as well;
- a pair whose tracks end at different lengths, counted once for the pair:
  the pair spans ``max(LA + rA, LB + rB)`` steps and each track keeps its own
  length at the output.

An event counts when its beat reaches its engine, which can be long after
``s_axis`` accepts it while the beat waits behind a beat for the other
engine, so a clear of ``ERRORS`` does not separate the beats accepted before
it from those after it.

Decided-bit stream
------------------

Each output beat holds the decisions of 32 consecutive samples of one track,
sample ``32k`` in bit 0 of beat *k*. ``m_axis_tid`` is the track and
``m_axis_tlast`` marks the track's last beat. A track whose length is not a
multiple of 32 has zeros above its last bit in its last beat.

The beats of each track leave in order. Within one engine, beats leave in the
order of the pair step of their last bit, the even track first when two beats
end on the same step (the pair step of sample *i* of a track is
``i + OFFSET[t] - min(OFFSET[2k], OFFSET[2k+1])``). Beats of the two engines
are merged round-robin, so their relative order depends on timing.

``m_axis_tvalid`` never waits for ``m_axis_tready``, and a beat stays on the
port unchanged until it is taken, except at a core reset.

Throughput
~~~~~~~~~~

An engine completes a pair of *L* samples and offset difference *d* in
``L + d`` cycles rounded up to a multiple of 8 when the input keeps ahead and
the output is not stalled, so at ``d = 0`` both engines together decide 4.00
bits a cycle. Beyond that rounding, a pair takes filler steps only when its
first beat arrives after the previous pair has been detected.

A pair's last beats leave once the engine has completed the survivor bank
after the one holding the pair's last step, 512 to 1,023 steps later. These
are filler steps while no next pair is open, and otherwise the next pair's
steps, so a pause of the sender inside a data set also holds the last beats
of the engine's previous data set.

Register port
-------------

Access protocol
~~~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. They stay unchanged while ``reg_req`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` holds the register's value while ``reg_ack`` is
   high and until the next read completes.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` for the next
   access once ``reg_ack`` is low.

``reg_ack`` rises 4 to 6 ``reg_clk`` cycles after ``reg_req`` rises, or up to
8 when ``reg_req`` rises right after the edge on which ``reg_ack`` fell, at
the nominal clocks. It falls on the first ``reg_clk`` edge after ``reg_req``
falls. The block takes each request exactly once. A request raised while the
block still finishes the previous handshake waits, and the bridge ignores
``reg_req`` for two cycles after it lowers its own request, so that an
acknowledge repeated by a core reset is never taken for the next access.
Only ``reg_wdata[7:0]`` is used, because no register is wider than 8 bits.

Register map
~~~~~~~~~~~~

Addresses select 32-bit registers. Bits not listed read as zero and ignore
writes. Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00 to 0x0F
     - ``OFFSET[t]``
     - 7:0
     - read/write
     - 0
     - skew offset of track *t*, read for each pair at its first beat
   * - 0x10 to 0x1F
     - ``LEVEL[i]``
     - 5:0
     - read/write
     - see below
     - signed level for index ``i = {own[n], own[n-1], own[n-2], partner[n]}``
   * - 0x20
     - ``CONTROL``
     - 0
     - read/write
     - 0
     - ``ENABLE``: the sample stream is accepted while 1
   * - 0x21
     - ``SCALE``
     - 2:0
     - read/write
     - 4
     - right shift of the squared distance
   * - 0x22
     - ``STATUS``
     - 1:0
     - read
     - 0
     - bit *e* is 1 while engine *e* holds a pair whose last beat has not left
   * - 0x23
     - ``ID``
     - 31:0
     - read
     - ``0x4D54_0000 + PM_WIDTH``
     - identification and path-metric width
   * - 0x24, 0x25
     - ``PAIRS0``, ``PAIRS1``
     - 15:0
     - read, write clears
     - 0
     - pairs whose last beat has left engine 0 or 1, wrapping
   * - 0x26, 0x27
     - ``ERRORS0``, ``ERRORS1``
     - 15:0
     - read, write clears
     - 0
     - broken stream rules on engine 0 or 1, saturating at 0xFFFF

A ``STATUS`` bit rises when its engine takes a pair's first beat, which can
be long after ``s_axis`` accepts that beat while it waits behind a beat for
the other engine. The bit falls, and ``PAIRS`` counts the pair, when the
pair's last beat moves from the engine into the output register or skid
buffer, where that beat and at most one other can still wait for
``m_axis``.

The default level table models a three-bit response with a small interference
term from the partner, ``14 x[n] + 10 x[n-1] + 4 x[n-2] + 3 p[n]`` with
``x = 2 bit - 1``:

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Level
     - -31
     - -25
     - -23
     - -17
     - -11
     - -5
     - -3
     - 3
     - -3
     - 3
     - 5
     - 11
     - 17
     - 23
     - 25
     - 31

``LEVEL`` and ``SCALE`` may be written only while ``STATUS`` reads 0, since
the engines read them at every step. A write at another time takes effect at
once for the samples still inside the block. ``ENABLE`` stops the stream
wherever it is. ``STATUS`` reaches 0 only once the sender has ended every data
set it opened, so the sender stops between data sets before ``LEVEL`` or
``SCALE`` is written. Counters are cleared by a write
of any value and never by a read. A counter that is written in the cycle in
which it would count is cleared, and that event is not counted.

Resets
------

Each reset is active low and asynchronous at the pin. Inside, each domain
synchronizes its reset with three flops of its own clock: the port handshake
flops (``s_axis_tready``, ``m_axis_tvalid`` for ``clk``, ``reg_ack`` for
``reg_clk``) reset on the third edge after the reset pin falls at the latest,
and the rest of the domain one edge later. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``reg_clk`` cycles (60 ns at the nominal clocks)
     - three synchronizer stages and one edge of margin; the ``reg_clk`` part
       lets the bridge see the core's acknowledge fall
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (80 ns)
     - three synchronizer stages and one edge of margin

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` drops every data set in flight and returns the register bank to its
reset values, so ``CONTROL.ENABLE`` is 0 afterwards.

- ``s_axis_tready`` and ``m_axis_tvalid`` fall on the third ``clk`` edge after
  ``rst_n`` falls at the latest, the rest of the core one edge later, and each stays low until the core has left
  reset. No transfer happens while the core is in reset. A beat offered on
  ``m_axis`` is withdrawn whole: all of its bits are those of the beat.
- ``s_axis_tready`` rises only after ``CONTROL.ENABLE`` is written to 1.
- A register access in flight waits until the core leaves reset. A read then
  returns the register's value after the reset. A write whose request is
  still held when the core leaves reset is performed then. So after a write
  in flight the register holds either its reset value or the written value,
  and no other register changes.
- The register bridge keeps running. ``reg_ack`` for an access that the core
  completed before the reset may still rise, with the data read before the
  reset.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` abandons the access in flight and leaves the core running.

- ``reg_ack`` falls on the third ``reg_clk`` edge after ``reg_rst_n`` falls
  at the latest, the rest of the bridge one edge later, and stays low until
  the bridge has left reset.
- ``reg_rdata`` keeps the last read's data through ``reg_rst_n``. It is
  unknown from power-up until the first read.
- A write in flight is performed once or not at all. A read has no effect.
  The address, data and direction that the core sees are those of the access,
  never a mix with a later one, because those flops have no reset.
- After the reset the bridge waits until the core has finished the abandoned
  access before it takes a new request. A request held through the reset is
  then performed as a new access.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain behaves as if reset alone, and the first access after both
resets end completes with the core's reset values.

Test ports
----------

``scan_en`` and ``test_mode`` are 0 in ``func``. In ``shift`` ``test_mode`` is
1, and while ``scan_en`` is 1 ``scan_in[c]`` to ``scan_out[c]`` form chain
*c*: chains 0 to 6 over the ``clk`` flops and chain 7 over the ``reg_clk``
flops. ``scan_en`` is 0 in each capture cycle. ``test_mode`` selects the raw
resets in place of the synchronized ones, and is set before a test and held
through it. In shift the tester runs both clocks in phase and drives
``scan_en`` 8 to 12 ns after their edge.
