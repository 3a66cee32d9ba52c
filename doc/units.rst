Units and their interfaces
==========================

This page fixes the signals between the units, so that each unit can be
written and tested on its own. All units run on ``clk`` (gated where noted),
reset by the synchronized ``logic_rst_n`` of the core domain unless stated.
``PM_WIDTH`` is the only parameter, set in ``mtd_top`` and passed down.

Step numbering
--------------

Each engine numbers its steps from 0 after reset, 16 bits wide and wrapping.
Engine control issues steps in order, one a cycle at most, and the traceback
counts the decisions it receives in the same order, so both sides agree on
every step number without passing it. Filler steps are numbered like the
others.

``mtd_engine``
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, logic reset, clock-gate test enable
   * - ``in_valid``, ``in_ready``
     - in, out
     - beat handshake from ``mtd_ingest``; ``in_ready`` depends on
       ``in_slot`` and the engine's state only, never on ``in_valid``
   * - ``in_slot``
     - in
     - ``tid[0]`` of the beat
   * - ``in_pair``
     - in, 2 bits
     - ``tid[2:1]`` of the beat
   * - ``in_data``
     - in, 48 bits
     - the beat's samples
   * - ``in_last``
     - in
     - ``tlast`` of the beat
   * - ``in_offset_a``, ``in_offset_b``
     - in, 8 bits each
     - ``OFFSET`` of the even and odd track of the beat's pair, valid with
       ``in_valid``; captured when the beat opens a pair
   * - ``levels``
     - in, 96 bits
     - ``LEVEL[i]`` in bits ``6i+5:6i``
   * - ``scale``
     - in, 3 bits
     - ``SCALE``
   * - ``out_valid``, ``out_ready``
     - out, in
     - beat handshake to ``mtd_output``; ``out_valid`` does not depend on
       ``out_ready``
   * - ``out_track``
     - out, 3 bits
     - ``tid[2:0]`` of the beat
   * - ``out_data``
     - out, 32 bits
     - decided bits
   * - ``out_last``
     - out
     - last beat of the track
   * - ``busy``
     - out
     - a pair is held whose last beat has not left
   * - ``pair_done``
     - out
     - one-cycle pulse when the last beat of a pair's two tracks has left
       the engine for the output register or skid buffer
   * - ``rule_error``
     - out
     - one-cycle pulse for each broken stream rule (at most one a cycle)

Inside the engine
-----------------

``mtd_engine_control`` owns the pair descriptors and the step issue. A pair
descriptor holds the pair's first step (16 bits), ``rA`` and ``rB`` (8 bits
each), ``LA`` and ``LB`` in samples (16 bits each, valid once the track's last
beat has arrived) and the pair number. The descriptor queue holds eight pairs.
A new pair is refused (``in_ready`` low) while the queue is full.

Engine control issues a step when the sample words of both slots for that step
are available and ``tb_ready`` is high. While no pair is open, it issues
filler steps until it has issued the last step of the bank after the bank
that holds the last pair end, then stops until the next pair opens. Once a
pair is open, only its steps are issued, so the previous pair's last bits
wait for the new pair's samples.

The issued step enters ``mtd_branch_metric`` as two samples with their valid
bits (``step_valid``, ``sample_a``, ``present_a``, ``sample_b``,
``present_b``, ``step_first``, ``step_last``), and leaves ``mtd_acs`` as:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Function
   * - ``dec_valid``
     - ACS, traceback
     - one step's decisions, in step order, never stalled
   * - ``dec``
     - ACS, traceback, 32 bits
     - decision of state *s* in bits ``2s+1:2s``
   * - ``dec_last``
     - ACS, traceback
     - this is the last step of a pair
   * - ``best_valid``, ``best_state``
     - ACS, traceback, 4 bits
     - the best final state of the pair whose last step came with
       ``dec_last``, two cycles later and in the same order
   * - ``tb_ready``
     - traceback, control
     - the decision FIFO is empty, so 6 more decisions can be taken;
       engine control issues only while it is high, and a step's decisions
       reach ``dec_valid`` five cycles after its issue

``mtd_reversal`` reads the oldest descriptor through ``desc_*`` signals and
releases it with ``desc_pop`` when the pair's last beat has left.

Module ports
------------

Widths use ``TW = PM_WIDTH - 3``, the width of a transition metric.

``mtd_branch_metric #(PM_WIDTH)``: ``clk``, ``rst_n``, ``scan_en``; in ``step_valid``,
``step_first``, ``step_last``, ``sample_a[5:0]``, ``present_a``,
``sample_b[5:0]``, ``present_b``, ``levels[95:0]``, ``scale[2:0]``; out
``tm_valid``, ``tm_first``, ``tm_last``, ``tm[64*TW-1:0]``. Transition metric
*j* lies in bits ``TW*j +: TW`` with ``j = 8 * {a[n], a[n-1], a[n-2]} +
{b[n], b[n-1], b[n-2]}``. The latency is fixed, with no stall: the flags come
out with the metrics of their step.

``mtd_acs #(PM_WIDTH)``: ``clk``, ``rst_n``, ``scan_en``; in ``tm_valid``, ``tm_first``,
``tm_last``, ``tm``; out ``dec_valid``, ``dec[31:0]``, ``dec_last``,
``best_valid``, ``best_state[3:0]``. Path metrics change only on
``tm_valid``.

``mtd_traceback``: ``clk``, ``rst_n``, ``scan_en``; in ``dec_valid``, ``dec``,
``dec_last``, ``best_valid``, ``best_state``; out ``tb_ready``; and the
reversal signals below.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Function
   * - ``bits_write``
     - traceback, reversal
     - write one reversal word
   * - ``bits_address``
     - traceback, reversal, 6 bits
     - ``{block, word}``
   * - ``bits_data``
     - traceback, reversal, 64 bits
     - slot A in bits 31:0 and slot B in bits 63:32, step ``32 word + i`` of
       the block in bit *i*
   * - ``bits_block_end``
     - traceback, reversal
     - the last word of a block (word 0)
   * - ``block_release``
     - reversal, traceback
     - a block has been read and is free again

``mtd_reversal``: ``clk``, ``rst_n``, ``scan_en``; its own signals from
``mtd_traceback``; the two oldest descriptors ``desc0_*`` and ``desc1_*``
(``valid``, ``first_step[15:0]``, ``ra[7:0]``, ``rb[7:0]``, ``la[15:0]``,
``la_valid``, ``lb[15:0]``, ``lb_valid``, ``pair[1:0]``); out ``desc_pop``
(registered, one cycle after the pair's last beat is taken, and also the
engine's ``pair_done``); and the engine's ``out_*``
signals. A 32-step reversal word can hold the end of one pair and the start
of the next, never more, because a pair spans at least 512 steps.

Data sets are at most 32,768 samples a track, so a pair spans fewer than
33,024 steps and a 16-bit step difference inside one pair never wraps.
