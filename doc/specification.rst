Siguniang-MTD specification
===========================

Siguniang-MTD re-detects the samples of a tape data set that the per-track
detectors of the controller could not correct. The controller replays the
buffered samples of all 16 tracks through one instance of ``mtd_top``. We
detect adjacent tracks in pairs (0 and 1, 2 and 3, up to 14 and 15) with one
16-state trellis per pair, whose states hold the last two bits of both tracks,
so intertrack interference is part of the channel model instead of noise. Two
identical engines each retire one trellis step, two track bits, per cycle of
the 144 MHz core clock. Together they keep up with 16 tracks at 36 Mb/s.

The block is one flat level in IHP SG13G2, built with OpenROAD-flow-scripts and
our own Tcl hooks. The ports and registers are specified in full in
:doc:`interface`. This document is the plan: function, pipeline, memories,
clocking, floorplan, and the derivation of the main sizes.

Data flow
---------

Engine 0 detects tracks 0 to 7 and engine 1 tracks 8 to 15, selected by
``s_axis_tid[3]``. Within an engine, ``tid[2:1]`` names the pair and
``tid[0]`` the slot (slot A is the even track, slot B the odd one).

.. code-block:: none

   s_axis -> mtd_ingest -+-> engine 0: sample buffer -> branch metric -> ACS -> traceback -> reversal -+-> mtd_output -> m_axis
                         +-> engine 1: (the same)                                                     -+
   reg_* -> mtd_reg_bridge -> mtd_regbank -> offsets, levels, scale, control, status, counters

An input beat carries eight signed 6-bit samples of one track, the earliest in
bits 5:0. An output beat carries 32 decided bits of one track, the earliest in
bit 0.

Detection
---------

Trellis
~~~~~~~

At step *n* the joint state is ``S = {a[n], a[n-1], b[n], b[n-1]}`` (bit 3 down
to bit 0), where *a* are the bits of slot A and *b* those of slot B. A bit of 1
is the positive write level. The four predecessors of a state differ in
``a[n-2]`` and ``b[n-2]``, so a decision is the 2-bit value
``{a[n-2], b[n-2]}`` of the chosen predecessor, and a step of 16 states is 32
decision bits (state *s* in bits ``2s+1:2s``).

Level table and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 levels are signed 6-bit values shared by all tracks. Slot A is compared
with ``LEVEL[{a[n], a[n-1], a[n-2], b[n]}]`` and slot B with
``LEVEL[{b[n], b[n-1], b[n-2], a[n]}]``: a track's own three bits and the
partner's current bit. The distance of sample *x* to level *y* is

.. code-block:: none

   D = min((x - y)^2 >> SCALE, 2^(PM_WIDTH-4) - 1)

and D is 0 for every level where the slot has no sample at that step (see
Skew). Each slot has 16 distances, and the 64 transition metrics are the sums
``T = D_A + D_B`` over the 64 combinations of the two tracks' three bits. A
transition metric is below ``2^(PM_WIDTH-3)``.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are ``PM_WIDTH`` bits wide and wrap. For each state the four
candidates are the predecessor's metric plus the transition metric. Candidate
*i* is smaller than candidate *j* when bit ``PM_WIDTH-1`` of
``(c_i - c_j) mod 2^PM_WIDTH`` is set. The state takes the smallest candidate,
and on equal candidates the lowest decision value. At the first step of a pair
every predecessor metric is taken as zero. Path metrics have no reset, so
decisions of filler steps before the first pair after a reset are undefined
and never reach the output.

The comparison is exact while any two candidates differ by less than
``2^(PM_WIDTH-1)``. Any state is reached from any other in two steps, so the
stored metrics spread by at most twice the largest transition metric and the
candidates by at most three times, below ``3 * 2^(PM_WIDTH-3)``. The table
gives the bound for each width.

.. list-table:: Candidate spread against the modulo range
   :header-rows: 1

   * - PM_WIDTH
     - Largest distance
     - Largest transition metric
     - Largest candidate spread
     - Half range
   * - 9
     - 31
     - 62
     - 186
     - 256
   * - 10
     - 63
     - 126
     - 378
     - 512
   * - 11
     - 127
     - 254
     - 762
     - 1024
   * - 12
     - 255
     - 510
     - 1530
     - 2048

Best final state
~~~~~~~~~~~~~~~~

After the last step of a pair, the best final state is the state with the
smallest path metric by the same modulo comparison, the lowest state on a tie.

Traceback
~~~~~~~~~

Decisions are written to three survivor banks of 512 steps, used as one ring
by step number: step *n* lies in bank ``(n / 512) mod 3``, word
``(n mod 512) / 2``, half ``n mod 2`` (the even step in bits 31:0). When the
ACS completes the last step of a bank, the traceback makes one pass over the
two banks before it: it starts in state 0 at the last step of the newer bank,
converges through it, and decodes the older bank, two steps a cycle. Wherever
the pass reaches the last step of a pair, it takes that pair's best final state
instead of the state it has. The decided bits of step *n* are ``S[3]`` for slot
A and ``S[1]`` for slot B, where *S* is the traced state at step *n*. The
state at step *n-1* is ``{S[2], dA, S[0], dB}``, where ``{dA, dB}`` is the
decision of state *S* at step *n*.

The bits of a pair therefore depend on the pair's own samples, and on where its
steps fall in the banks only when the survivor paths of the pair take longer
than 512 steps to merge. The banked result equals a full traceback from the
best final state whenever every merge depth of the pair is at most 512. The
reference model checks every generated case for that and reports its longest
merge depth, so that a case cannot pass or fail on the bank phase.

Skew
~~~~

Each track has an offset of 0 to 255 in ``OFFSET[track]``, captured for both
tracks of a pair when the pair's first beat is accepted. With offsets ``oA``
and ``oB``, let ``m = min(oA, oB)``, ``rA = oA - m``, ``rB = oB - m`` and
``d = |oA - oB|``. Sample *i* of slot A is detected at pair step ``i + rA`` and
sample *i* of slot B at ``i + rB``. A pair of tracks with ``LA`` and ``LB``
samples spans ``max(LA + rA, LB + rB)`` steps, which is ``L + d`` for equal
lengths. Where a slot has no sample, its distances are zero. The lagging
track's bits are taken back from pair step ``i + r`` to sample *i* before they
are packed, so each output track holds exactly its own *L* bits.

Pair placement
~~~~~~~~~~~~~~

Steps are numbered continuously in each engine. The first step of a pair is
the smallest multiple of 8 that is no earlier than each of these:

- the end of the previous pair;
- 512 steps after the start of the previous pair;
- two ring words past the word that the sample buffer reads next, so that
  the pair's first words are written before they are read.

When a pair's first beat arrives before the previous pair ends, which is the
normal case for data sets of 512 samples or more, the pair follows with no idle
cycle beyond the rounding to a multiple of 8 (``L = 2048`` with ``d = 255``
takes 2,304 cycles, one of them a filler step). Steps that belong to no pair
are filler steps, with all distances zero. While no pair is open, the engine
runs filler steps until every accepted pair is decoded, which flushes the last
pair through the banks without further input. Once the next pair has opened,
its own steps carry the previous pair through, so they wait for its samples.

Output order
~~~~~~~~~~~~

Bits of slot A at samples ``32k`` to ``32k+31`` form the output beat *k* of the
even track; likewise slot B. A track whose length is not a multiple of 32 has
its last beat padded with zeros above its last bit. ``m_axis_tlast`` is set on
the last beat of each track. Within one engine, beats leave in the order of
the pair step of their last bit, and the even track first where two beats end
on the same step. The output merges the two engines round-robin, so the order
between engines depends on timing.

Memories
--------

Each engine has eight single-port macros behind wrappers. ``A_DLY`` is tied
high and the BIST inputs are tied off.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``mtd_sram_256x48``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4
     - sample rings: two per slot, words 0 to 255 and 256 to 511 of a
       512-word ring of 8 samples
   * - ``mtd_sram_256x64``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 3
     - survivor banks, two steps a word, written a half word a step with the
       bit mask
   * - ``mtd_sram_64x64``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - reversal: four blocks of 16 words, each word 32 steps of both slots

Sample rings
~~~~~~~~~~~~

Aligned position *p* of a slot lies in ring word ``(p / 8) mod 512``, lane
``p mod 8``. The sample buffer shifts each beat to its position and writes
whole words, so a beat whose position is not a multiple of 8 completes one
word and leaves the rest in a holding register until the next beat or the
track's last beat. A macro takes one access a cycle, and the read, one word
per slot every eight steps, has priority over the write.

Since the pair's first step is a multiple of 8, no ring word holds samples of
two pairs, and lanes outside a slot's samples are never used.

The ring of 4096 samples gives the partner-lead rule of :doc:`interface`: the
end of a beat may lead the partner's next sample by at most 4088 aligned
positions. One word of the ring is the margin for the holding register.

Survivor banks
~~~~~~~~~~~~~~

Writing one bank takes 512 cycles. In the same time the traceback reads the
other two, one word a cycle, so the three banks keep pace with no idle cycle.
Each step is written as a half word in the cycle it arrives, so the bank holds
its last word when the pass starts in the next cycle.

Decisions wait in a decision FIFO of six entries while the writer is at the
start of a bank that a pass still holds, which happens when output
backpressure delays the pass. Its registered empty flag is ``tb_ready``, and
the decisions of a step arrive five cycles after the cycle in which
``tb_ready`` let it issue. After the last cycle in which the FIFO was empty,
only the decisions of the steps issued in that cycle and the five before it
can arrive, six at most. The test ``stalls`` fills all six entries in both
engines.

Bank reads reach the state logic through a read FIFO of one entry. A word is
in the entry three cycles after its read and is decoded in that cycle unless
the state logic waits for a best state, which it never does. The ACS gives a
pair's best state two cycles after the pair's last decision, and the state
logic sees it from the fourth cycle after that decision. It cannot reach the
step any earlier, because a step at the top of its bank is written no earlier
than the cycle its decision arrives, and the first word of the pass reaches
the state logic four cycles after that write. Any lower step is reached
later. Reads therefore need no flow control. Assertions in ``mtd_traceback``
check both bounds.

The pair-end queue holds the last step and best final state of eight pairs.
A pair starts at least 512 steps after the previous pair's start, but a short
pair ends soon after it starts, so ends can come two at a time and the three
banks with the decision FIFO hold up to seven of them. An entry is made when
the pair's last decision arrives and released when the pass that decodes its
bank ends. Bank numbers are kept as counters modulo 3 on both sides, because a
16-bit step number does not divide into banks of 512 steps modulo 3.

Reversal
~~~~~~~~

The traceback decodes a bank from its last step down. Its bits are gathered 32
steps to a word and written into one of four 16-word blocks; the output packer
reads a block from its first word once the block is complete. Four blocks cover
the block being written, the block being read and two of output backpressure.
When the output stalls long enough, the backpressure reaches the traceback, the
ACS and then ``s_axis_tready``. Nothing is dropped.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``mtd_ingest``
     - input register and two-beat queue, steering by ``tid[3]``, lookup of
       the pair's two offsets
   * - ``mtd_sample_buffer``
     - realignment and ring writes for both slots, word reads for the steps
   * - ``mtd_branch_metric``
     - 32 distances and 64 transition metrics, pipelined
   * - ``mtd_acs``
     - 16 state units, decisions, best-state finder
   * - ``mtd_traceback``
     - survivor ring writes, traceback passes, pair-end handling
   * - ``mtd_reversal``
     - reversal memory, output packing and beat order
   * - ``mtd_engine_control``
     - pair opening and offset capture, pair descriptors, step issue, filler
       steps, broken-rule detection
   * - ``mtd_engine``
     - one engine
   * - ``mtd_output``
     - round-robin merge, output register and skid buffer
   * - ``mtd_regbank``
     - registers in the core domain
   * - ``mtd_reg_bridge``
     - the ``reg_clk`` side of the register port
   * - ``mtd_sync``, ``mtd_reset_sync``, ``mtd_clock_gate``, ``mtd_sram_*``
     - wrappers that keep kit cells out of the units

Pipeline and latencies
----------------------

The figures below are cycles of ``clk`` with no stall, measured in the unit
testbenches.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - beat taken at ``s_axis``
     - beat offered to its engine
     - 2
   * - beat taken by the engine
     - its first sample at the branch metric
     - 6 at least
   * - step issued
     - distances and transition metrics
     - 3
   * - transition metrics
     - decisions of the step
     - 1
   * - decisions of the step
     - the traceback's input (``dec_valid``)
     - 1
   * - decisions of a pair's last step
     - best final state
     - 2
   * - decision
     - its bits in the reversal memory
     - 789 to 1540, by the step's place in its bank
   * - last step of a pair
     - last output beat of the pair
     - 1141 to 1533 over the unit testbench's cases, by the bank phase
       (see below)

The last row is a measurement, not a bound. A pair whose last step is the
first step of a bank has that step's bits written to the reversal memory
1540 cycles after its decision, so its last beat leaves 1541 cycles or more
after it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Domain
   * - ``clk``
     - 6.944 ns, 40 ns in shift
     - 200 ps, 50 ps
     - engines, ingest, output, register bank
   * - ``reg_clk``
     - 20 ns, 40 ns in shift
     - 600 ps, 50 ps
     - register bridge

The clocks are asynchronous. Each domain's reset is synchronized by
``mtd_reset_sync``, a three-stage chain: the second stage resets the port
handshake flops and the third resets the rest of the domain. Both stages
assert and release on clock edges, so a port goes idle one edge before the
logic behind it is reset and a port flop never sees its input change at an
untimed moment. In ``shift`` mode ``test_mode`` selects the raw reset.

Clock gates (``mtd_clock_gate`` around ``sg13g2_slgcp_1``) sit on the engines'
datapaths, the traceback, the sample buffers and the register bank. Their test
enable is ``scan_en``.

Floorplan
---------

The outline is a rectangle at 1.6:1 with the long edge north, sized from the
synthesized area at 47% starting utilization (standard cells and macros over
the core). For the netlist of commit 63484b2 (PM_WIDTH 9) the cells take
0.965 mm2 and the 16 macros 1.227 mm2, so the core is 2.191 / 0.47 = 4.662
mm2, 4.667 mm2 or 2731.68 x 1708.56 um once snapped to sites and rows, and the die adds 10 um on each side (2751.84 x
1731.24 um, 4,764,095 um2). The die is fixed from the frozen netlist's area.

Each engine's eight macros form a stack against a side edge, engine 0 on the
west and engine 1 on the east, mirrored. From north to south a stack holds
the four sample macros, the three survivor banks and the reversal memory.
The macros face each other in pairs across 100 um channels, R0 above MX, so
both pin edges of a pair face its channel and each channel opens toward the
centre. The stack height is seven macros of 118.78 um, one of 64.4 um, four
channels, a 40 um corridor at the back-to-back joint nearest mid-height and
a 2 um gap at each of the other two joints, 1339.8 um in all, which leaves
369 um above each stack for the register logic, the ingest and the output
merge. The gaps keep the kit's SRAM layouts apart: abutted, their Metal2
lies 0.05 um apart, their NWells touch and a VDD pin meets a VSS pin on
Metal4 (run ``signoff-2``).

The channels hold only the cells of the SRAM pins. Each read port's capture
flop stands in the two rows along its macro's pin edge, under its pin, and
the tie cells of the macro's inputs and of those flops in the two rows
behind them. These cells are placed by script before global placement
(``flow/scripts/channel_cells.tcl``), while the whole channel is blocked.
Global placement therefore puts every other cell in the core, and the logic
behind the capture flops, such as the traceback's read FIFO and the
reversal's input, sits near the channel mouths. Before the clock tree the
four rows along each pin edge are opened for the local clock buffers of the
capture flops and of the SRAM itself, the hold padding of the SRAM inputs
and the repair buffers of their nets, and the middle of the channel stays
blocked. After the tree, cells that legalization left in a channel but that
serve none of its pins are moved past the mouth, and the rows are blocked
again with two free sites beside each channel cell, room for a repair to
resize it. Before fill these gap blockages are removed, since a gap of one
site left without fill puts two NWells 0.48 um apart, under the kit's 0.62
um (rule NW.b). The ECO on the routed database adds the last drivers of
SRAM pins: each group of up to eight pins of one net in one channel, and
each input pin whose extracted slew is over 0.50 ns at slow, gets a buffer
of its own in the pin rows, since a net whose driver stands on the far
side of the stack reaches its pin round the stack's inner end, which
design repair, judging from placement, does not see (run ``eco-22``). The ECO
runs a second round on the first round's extracted parasitics, which
reads those slews again (run ``eco-28``). No cell in a
channel drives a signal net that reaches another channel, because such a
net runs out of one channel and into the next round the stack's inner end,
up to 1,500 um. A net driven from the core, such as the scan enable, may
feed several channels. In run
``signoff-3`` the worst setup paths, 70 slew misses and the read pins' load
were of this kind, with a read FIFO's gates in one survivor channel and
their loads in the next. The floorplan check holds the rule on every placed
database.

Channels of 60 um at 40% density with 40 um halos left 1,888 tracks of
global-routing overflow, mostly on nets from one survivor channel to the
next, which the router could only take round the stack's inner end (run
``grt-5``); 100 um channels left none (runs ``grt-6a`` and ``grt-6``).

The logic fills the centre band between the stacks, engine 0 in its west
half and engine 1 in its east half. The ingest sits under the input pins in
the middle of the north edge, the output merge under the output pins on the
east part of the north edge, and the register bridge and bank in the
north-west corner with the west-edge pins. The pin orders are the committed
files ``flow/pins/north.order`` and ``flow/pins/west.order``.

Budgets
-------

SRAM read. At the slow corner a read takes 5.26 ns from ``A_CLK`` to
``A_DOUT``, 5.52 ns with the 5% derate. Of the 6.944 ns period, 0.2 ns of
uncertainty and about 0.1 ns of flop setup leave 1.1 ns for the wire to the
capture flop, 1.6 ns once the SRAM clocks arrive 0.5 ns ahead of the register
clocks as planned. Every read port is therefore captured by a flop with no
logic in front, placed in the channel beside its pin.

SRAM hold. ``A_DIN`` needs up to 1.08 ns of hold at the slow corner. With the
SRAM clock 0.5 ns early, about 0.6 ns of data delay is needed, of which a
flop's clock-to-output gives about 0.35 ns, so each SRAM input needs a few
tenths of a nanosecond of hold padding. The tree builder balances the SRAM
clock pins against the registers with chains of delay buffers, so after the
tree each SRAM pin is moved up its chain to the net that clocks it about
0.5 ns before the register mean (``flow/scripts/sram_clock_tap.tcl``). The
net found so may run far from the SRAM, so each SRAM then gets a clock
buffer of its own in the pin rows under its clock pin, whose input is moved
up the chain in the same way. In run
``cts-tap`` the SRAM clocks lead the mean by 0.46 to 0.58 ns at the slow
corner, the worst SRAM read has 0.46 ns of slack and the worst SRAM input
0.05 ns of hold slack after repair, with placement parasitics. The tap
moves pins up only, and on the routed and extracted database of the
release run ``rel-4`` four SRAMs led by 0.77 to 0.92 ns. So the ECO stage
reads each SRAM's lead on its own extraction and gives each SRAM over
0.70 ns a delay stage: its clock buffer becomes the delay cell that brings
the lead nearest 0.60 ns, and a copy of the buffer beside it drives the
SRAM (``eco_sram_clock_lead`` in ``flow/scripts/eco.tcl``). In run
``eco-29`` and in the release run ``rel-6``, which rebuilt that database
byte for byte, the SRAM clocks lead the mean by 0.40 to 0.66 ns at the slow
corner, with sign-off's extraction.

ACS. The recursion holds one PM_WIDTH-bit add, six parallel modulo
comparisons and a four-way select. In a trial placement of the unit alone at
PM_WIDTH 10, kept outside the table of runs, it arrived at about 5.2 ns, 0.9
ns inside the period after uncertainty and derate. In the full placement of
run ``place-pm9`` it is not among the failing paths. Engine 1's ACS is not
held at mid-height by a region, since the placer rejected one (GPL-0305). On
the final database of ``drt-12``, timed at the slow corner from the
parasitics of ``signoff-5``, its recursion has +0.747 ns of setup slack, so
it needs none. Engine 0's has +0.136 ns, held back by one metric register
that drives 354 fF, mostly the wire of its scan connection to the reversal
channel; the ECO gives that scan load a buffer of its own, and on
``eco-22`` the design meets setup with +0.008 ns (run ``signoff-7``), and
in the release run ``rel-6`` with +0.067 ns.

Channels. A survivor or reversal channel carries the address, data, mask and
control pins of two macros, by the plan's count about 207 to 251 nets,
against about 476 horizontal tracks on Metal3 and Metal5 across 100 um. The
survivor banks share their write data and mask, so those nets also join two
channels, and no vertical track crosses a macro below Metal5.

Late change. The top level may move the ECC decoder to the block's east
side and push the buffer manager farther back. Its wires to the block then
take 3.5 ns of each ``s_axis`` cycle and 3.8 ns of each ``m_axis`` cycle, in
both directions, against 2.8 ns in the base, so the changed revision must
meet its port paths with those external delays. The decided-bit stream then
leaves on the east edge at engine 1's corridor (``flow/pins/east.order``),
and its wires run through the corridor from the output register near the
north edge, about 1,700 to 2,000 um.

Modes
-----

In ``func`` ``scan_en`` and ``test_mode`` are 0. In ``shift`` ``test_mode`` is
1 and both clocks run at 25 MHz, in phase. While ``scan_en`` is 1 eight scan
chains shift, chains 0 to 6 over the ``clk`` flops and chain 7 over the
``reg_clk`` flops, and ``scan_en`` is 0 in each capture cycle.
