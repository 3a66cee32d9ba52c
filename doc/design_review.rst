Design review
=============

The plan was reviewed against the requirements before the RTL was written, and
again for the cases below. Each finding has a failing case worked from the
plan, a fix that is now part of the specification, and the test or run that
covers it. Test runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Clean all-zero data with levels that make every wrong branch saturate.
       With distances saturating at 127 the candidates into state 0 are 0, 381,
       381 and 762, and ``0 - 762 mod 1024`` reads as positive, so the
       comparisons loop and the true path is lost at every width from 9 to 12.
     - high
     - Distances saturate at ``2^(PM_WIDTH-4) - 1``, so the candidates spread
       by less than ``2^(PM_WIDTH-1)`` (378 against 512 at 10 bits).
     - bench ``test=r1`` at the design's PM_WIDTH of 9; the engine testbench
       (``tests/unit/run_engine.sh``) on the R1 cases at PM_WIDTH 9, 10 and
       12; model tests at the same widths, including the unfixed bound
       breaking the six-compare select
   * - R2
     - A data set of 1056 samples leaves a 32-step last survivor block, and
       whole-bank hand-over stalls the ACS about 480 cycles (2.75 bits a cycle).
     - high
     - Survivor banks and sample rings are continuous rings; a pair starts
       right behind the previous one and the traceback switches to the old
       pair's best final state where it ends inside a bank.
     - bench ``test=workload`` (L = 2560) and ``test=r2`` (L = 1056), both
       measuring the cycles between pairs
   * - R3
     - Offsets 0 and 8 on a 2048-sample pair span 2056 steps; whole-bank
       hand-over stalls about 504 cycles, and running only 2048 steps drops
       the lagging track's last 8 bits.
     - high
     - A pair takes ``L + d`` steps in the continuous rings, and the lagging
       track's bits are moved back by *d* before packing.
     - bench ``test=r3``: every bit of both tracks, figure against
       ``4L/(L + d)``
   * - R4
     - Offsets 64 and 0 with the partner lead counted in samples: track 0
       fills both its sample macros, its next beat waits for a bank that is
       read only after track 1 arrives, and ``s_axis_tready`` stays low for
       good.
     - high
     - The partner-lead rule is stated in aligned positions with one word of
       margin (4088), offsets range from 0 to 255, and the outcome of breaking
       the rule is specified.
     - bench ``test=r4``: the rule at its exact limit with offsets 255 and 0
       in both signs
   * - R5
     - A flop that only registers ``m_axis_tready`` learns of a transfer one
       edge late, so the output register sends a beat twice or loses one.
     - medium
     - ``m_axis_tready`` drives the load enables of the output register and
       the skid buffer through one gate level, budgeted at 2.8 ns (3.8 ns after
       the late change).
     - bench ``test=stalls``: random and long stalls, no loss or duplication;
       the path in the placed timing report
   * - R6
     - ``rst_n`` falls 0.2 ns before the ``reg_clk`` edge that loads
       ``reg_rdata`` (A); ``reg_rst_n`` falls before the core's write edge and
       reset address flops turn 0x23 into 0x03 (B).
     - medium
     - The bridge's address, data and direction flops and the core's read
       holding register have no reset and load only for an access; the
       specification lists the outcomes of an access in flight at each reset.
     - bench ``test=reset_core`` and ``test=reset_reg``: every phase of a read
       and of a write, and an access in the first cycle after each reset
   * - R7
     - ``rst_n`` falls with a beat in the output flops, and ``m_axis_tvalid``
       and the data flops clear at slightly different times unrelated to
       ``clk``.
     - medium
     - Port handshake flops take the synchronized reset and go idle on a
       clock edge.
     - bench ``test=reset_core``: random phases of stream transfers, whole
       beats checked at both ports
   * - S1
     - With the internal reset asserted asynchronously and the port flops on
       the synchronized reset, the ports accept up to three beats while the
       logic behind them is already in reset, and the cleared logic changes
       the D input of ``s_axis_tready`` inside its setup window.
     - high
     - Each domain's reset asserts and releases on clock edges through
       ``mtd_reset_sync``: the port flops reset on the third edge after the
       pin falls at the latest and the rest of the domain one edge later, so
       no port accepts a transfer while the logic behind it is in reset.
     - bench ``test=reset_core``: with ``rst_n`` falling between edges, no
       transfer from the second edge after it falls until the core is out of
       reset
   * - S2
     - Tracks with offsets 0 and 8 and L = 2560; the controller programs the
       next retry's offsets and levels after the last input beat, while most
       of the set is still inside the block, and the output side shifts the
       bits by the new offset.
     - medium
     - Offsets are captured for both tracks at a pair's first beat and travel
       with the pair to the output. ``LEVEL`` and ``SCALE`` may be written
       only while ``STATUS`` reads 0.
     - bench ``test=workload``: offsets rewritten while pairs are in flight
   * - S3
     - After a core reset alone, the buffer manager keeps sending the rest of
       an interrupted data set, which the block takes as a new pair with
       default offsets and unequal lengths.
     - medium
     - After a core reset ``s_axis_tready`` stays low until
       ``CONTROL.ENABLE`` is written, and the sender must restart at the first
       beat of a data set.
     - bench ``test=reset_core``: ``s_axis_tready`` low until the enable is
       written, then a restarted data set decodes correctly
   * - S4
     - Back-to-back pairs of 32 samples put 48 pair ends into the three
       survivor banks, which the pair-end queue cannot hold, so bits are lost
       or the ACS stalls with the bank never filling.
     - medium
     - A pair starts at least 512 steps after the previous one, so three
       banks hold at most seven pair ends and the queue of eight never fills. Shorter pairs are followed by
       filler steps, and the zero-bubble promise holds, beyond the rounding of
       each pair's span to a multiple of 8, from ``L + d`` = 512.
     - bench ``test=short``: pairs of 32, 64, 256 and 512 samples back to back
   * - T1
     - A pair whose last step is the first step of a bank has its bits
       written to the reversal memory 1540 cycles after that step's decision,
       so its last beat leaves 1541 cycles or more after it, while the
       latency table gave 1141 to 1533 as if it were the whole range.
     - medium
     - The table gives that row as the range over the unit testbench's
       cases and states the schedule's figure for a pair that ends on a
       bank's first step.
     - ``tests/unit/run_traceback.sh``, which prints both latency ranges
   * - T2
     - The table gave 3 + 1 = 4 cycles from a step's issue to its
       decisions, which would leave the six-entry decision FIFO one entry
       that is never written.
     - low
     - The table now has the register between the ACS and the traceback,
       five cycles in all, from which the bound of six is counted.
     - bench ``test=stalls`` fills all six entries in both engines, and
       ``tests/unit/run_traceback.sh`` fails unless a case reaches six; the
       assertion ``dfifo_bound`` fires on a seventh
   * - T3
     - An entry of the pair-end queue lives until the pass over its bank
       ends, and pairs start at least 512 steps apart, so at most four of
       its eight entries are ever live.
     - low
     - Not changed. The four unused entries cost about 80 flops an engine by
       the review's count
       and no function. The finding corrects the count of seven in S4.
     - open
   * - F1
     - The survivor banks share their write data and mask, whose nets have
       pins in two channels, so their hold padding cannot stay in one
       channel, and one net runs round the stack's inner end.
     - high
     - Each channel's pins of a shared SRAM input net get a buffer of their
       own at the channel's mouth (``flow/scripts/channel_cells.tcl``, 144
       buffers), so every such net has pins in one channel only.
     - the floorplan check, which fails on any net that a channel's cell
       drives into another channel
   * - F2
     - Scan chains are stitched by distance, so a chain can go from the
       outer end of one channel to the flop beside it in the next, and a
       scan-enable buffer can serve two channels.
     - medium
     - The stitching takes each channel's flops of a band as a loop that
       leaves and re-enters the channel at its mouth, after a core flop,
       with two core flops at least between loops, so no scan net runs from
       one channel to another. The scan enable is driven from the core and
       may feed several channels.
     - the floorplan check on each placed and routed database
   * - F3
     - Once the rows along the pin edges are opened for the clock tree,
       legalization can move crowded cells from the channel mouths into
       them, and repair can put buffers on the capture flops' outputs there.
     - medium
     - The rows stay blocked between the channel cells through global and
       detailed placement, and cells left in a blockage are taken to the
       channel mouth first (``flow/scripts/channel_evacuate.tcl``). Buffers
       on a capture flop's output count as cells of its pin.
     - the floorplan check on each placed and routed database; it passes on
       ``place-10`` and found three such cells after the tree and global
       route of ``grt-10``. The tree stage now ends by taking such cells
       out and blocking the rows again (``flow/scripts/channel_close.tcl``);
       on ``grt-10``'s database that moved the three and the check passes,
       which a flow run has still to show
   * - F4
     - The SRAM clock tap moves each SRAM clock pin up its chain of delay
       buffers, which can leave the buffers below the tap with no load.
     - low
     - No fault: ``flow/scripts/sram_clock_tap.tcl`` removes each buffer
       that is left without a load, and says how many.
     - the CTS stage's log
