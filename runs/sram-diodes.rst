Antenna diodes at the SRAM pins
===============================

``check_antennas`` and sign-off's ``antenna`` check judge a net from the
LEF, where an SRAM pin is a gate with a little metal and a standard cell's
output is a driver that guards the whole net. In the GDS, the gates behind
an SRAM input join the net only through the macro's own wiring, up to the
pin on Metal2, and the drivers behind an SRAM output join it only from that
metal up; the kit's antenna rule counts a driver or diode only from the
metal that joins it. The kit's antenna deck counts a driver that only a
higher metal joins, so it passes most of these nets too.

The check
---------

``make check-antenna-gds`` (``flow/scripts/antenna_gds.sh``) runs a copy
of the kit's antenna deck, made at run time outside the checkout, in which
a net's diffusion clears a layer's ratio only where that layer's metal
already joins it. The script verifies that each of the copy's four edits
took, and ``flow/scripts/antenna_report.py`` fails on any marker and prints
each gate at its lowest failing layer with its cumulative ratio, and fails
on a report without the deck's ``Ant.b`` rules. It runs in both revisions'
own checks, at 4 threads.

``make test-antenna-gds`` (``flow/tests/antenna_gds_bad.sh``), which CI
runs, draws three gates with 40 um2 of Metal2 each: one with no diffusion,
one with diffusion joined on Metal1, and one with diffusion joined only
through Metal3. The check must fail on the first and the third, at a ratio
of 1027.2, and pass the second; it does. The kit's own deck flags only the
first.

Run ``antenna-flow``: the check on the flow's final GDS (``rel-8``'s
layout, before the drive ECO), 18 minutes at 4 threads beside the drive
ECO. It fails on 20 gates, ten gate pairs inside SRAMs::

    FAIL gate at (2449.640, 1259.197) um: Ant.b_Metal3, ratio 233.6
    FAIL gate at (313.420, 1271.550) um: Ant.b_Metal3, ratio 228.3
    FAIL gate at (215.400, 520.830) um: Ant.b_Metal3, ratio 204.4
    ...
    FAIL gate at (2682.560, 1126.810) um: Ant.b_Metal4, ratio 202.0
    FAIL gate at (645.440, 520.830) um: Ant.b_Metal3, ratio 201.6
    FAIL 20 gates over the antenna rule

The two worst are the ``A_ADDR[1]`` pin of engine 1's and the
``A_ADDR[4]`` pin of engine 0's first sample SRAM. The drive ECO keeps the
routing of those nets, so its earlier result had the same faults.

The diodes
----------

The drive ECO (``eco/drive.tcl``) now puts an sg13g2_antennanp
(``sram_diode_N``) on the net of each SRAM input on a signal net and of
each standard-cell gate that an SRAM output drives
(``eco/macro_diodes.tcl``): 3,992 SRAM inputs, of which 2,524 are each
alone on a net with a tie cell, and the 896 capture gates of the 896 SRAM
outputs, 4,888 diodes in all (counted on ``drive-diodes-3``'s result, run
``diode-count``). Each starts under its SRAM pin, in the row
along the macro's pin edge, or on its gate's cell, and legalization places
it with every cell of the base held. The stage writes each diode's distance
to its pin to ``drive_diodes.txt``.

The stage now runs in rounds. The first sizes the base's drivers over
their limit and adds the diodes; after each round's routing the result is
extracted and checked again, and each driver still over its capacitance or
slew limit at slow goes into the next round, up to three: a buffer or
inverter gets its next size, and any other driver an sg13g2_buf_2
(``drive_buf_N``) beside it that takes over its net.

Run ``drive-diodes-1`` (before 95587c9, one round, 8 threads, 8 minutes):
the diodes were placed, farthest 70.77 um from its pin and 431 over 20 um,
4,190 nets were routed again and no antenna round was needed, but the
check of the result found engine 0's delay gate ``hold42138`` at 311.63 fF
against its 300 fF library limit in both modes, and the stage stopped.
Its net to ``hold41680`` joins pins about 45 um apart but is routed round
engine 0's reversal SRAM, about 1,750 um by the segments of its DEF route
(Metal3 along the die's south edge, Metal5 back), and read 294.7 fF in the
base (the stage's extraction at maximum RC, with the 1.4 fF of its pin);
its own wire is unchanged, and the diode wires beside it added 14.6 fF of
coupling and 2.3 fF to ground. Routing that net again alone on
the result (scratch run ``reroute-net42131``) took the same detour, and a
run whose second round did that was stopped (``drive-reroute``). The path
through ``hold42138`` has 2.89 ns of setup slack at slow in ``func``
(scratch run ``sta-hold42138``: OpenSTA on the flow's final database with
the stage's extraction of it).

Run ``drive-diodes-2`` at 95587c9 (8 threads, 16 minutes): round 1 as in
``drive-diodes-1``; round 2 put ``drive_buf_0`` after ``hold42138``, moved
3.78 um by legalization, and the capacitance check of the result found no
pin over its limit. Its GDS passes ``check-antenna-gds`` (run
``antenna-drive-2``, 26 minutes at 4 threads beside sign-off and the late
change: ``PASS no gate over the antenna rule``). Its sign-off
(``so-diodes-2``, 7 jobs) failed ``electrical`` alone: the eight
``A_BM[56]`` to ``A_BM[63]`` pins of engine 1's traceback bank 1, on one
net of an sg13g2_buf_1 (``fanout12873``) with now eight diodes, had a slew
of 0.5991 ns against 0.5952 at slow in both modes. The stage had read
capacitance only.

Run ``drive-limits-bad``: the stage's check (``eco/drive_limits.tcl``), now
reading slew too and writing a load pin's miss for its driver, on
``drive-diodes-2``'s result lists the same eight pins in each mode, each
for ``fanout12873/X``, and no capacitance miss. ``make test-drive-check``
at ae4f825 lists the two ``scan_en`` buffers on the flow's database, as
before (``drive-check-bad-3``).

Run ``drive-diodes-3``
----------------------

``make drive`` at ae4f825 on the flow's final database of ``finish-diodes``
(SHA-1 96764a33, byte for byte that of ``rel-8``), 8 threads, 18 minutes to
the GDS (``drive.rpt``, load pins cut)::

    base: drivers over their capacitance or slew limit at slow (maximum RC)
      shift  capacitance place40033/X    312.1729 fF against 300.0000 fF
      shift  capacitance place40030/X    305.0620 fF against 300.0000 fF
    round 1: 2 drivers to size, 0 to buffer
    drive: place40033 sg13g2_buf_1 -> sg13g2_buf_2 at (803.04, 128.52) um
    drive: place40030 sg13g2_buf_1 -> sg13g2_buf_2 at (807.84, 113.40) um
    diodes: 4888 sg13g2_antennanp added at the SRAM pins
    drive: place40033 legalized at (803.04, 128.52) um, moved 0.00 um
    drive: place40030 legalized at (807.84, 117.18) um, moved 3.78 um
    diodes: legalized; farthest 70.77 um from its pin, 431 over 20 um
    routing: 4190 nets touched, 4190 lost their wires
    routing: 0 antenna rounds, 0 diodes, 0 nets over the antenna rule
    round 1 result: drivers over their capacitance or slew limit at slow (maximum RC)
      func   capacitance hold42138/X     311.6272 fF against 300.0000 fF
      func   slew        fanout12873/X     0.5991 ns against   0.5952 ns
      ... (the same in shift, and the slew at each of the eight pins)
    round 2: 1 drivers to size, 1 to buffer
    drive: hold42138/X has no larger size; drive_buf_0 sg13g2_buf_2 takes over net42131 at (812.16, 83.16) um
    drive: fanout12873 sg13g2_buf_1 -> sg13g2_buf_2 at (1920.96, 430.92) um
    drive: drive_buf_0 legalized at (812.16, 79.38) um, moved 3.78 um
    drive: fanout12873 legalized at (1920.48, 430.92) um, moved 0.48 um
    routing: 4 nets touched, 3 lost their wires
    routing: 0 antenna rounds, 0 diodes, 0 nets over the antenna rule
    round 2 result: drivers over their capacitance or slew limit at slow (maximum RC)
    drive: 3 drivers sized, 1 buffers and 4888 diodes added, 2 rounds, 0 drivers over a limit after

The final database is SHA-1 f3b15d90. The floorplan check finds 9,836
cells in the eight channels, the diodes among them, and no stray. The
late change on it (``late-diodes-3``, 4 threads, 25 minutes beside the
base's sign-off) added 71 cells and resized 46 of 80,071 (0.146%), with
one antenna round and 9 diodes, and its comparison passes.

Sign-off and own checks
-----------------------

Runs ``so-diodes-3`` and ``so-late-diodes-3``, ``signoff run ... --record``
at ae4f825, 7 jobs each, the base beside the late change and the late
revision beside the base's own checks: SIGNOFF PASS, 30 checks each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-diodes-3`` (base)
     - ``so-late-diodes-3`` (late)
   * - Setup WNS at slow (func), typical
     - +0.067, +2.273 ns
     - +0.067, +1.269 ns
   * - Hold at fast, slow, typical
     - +0.033, +0.080, +0.068 ns
     - +0.033, +0.080, +0.068 ns
   * - Shift setup at slow
     - +0.855 ns
     - +0.855 ns
   * - Nearest electrical limits at slow
     - slew 0.5885 ns against 0.5952 at engine 1's traceback bank 0
       ``A_BM[56]``; 294.4 fF against 300 at engine 1's reversal
       ``word[6]``
     - the same
   * - ``frozen``
     - passes; 1 cell added, 3 resized, 2 moved, 4,320 nets rerouted
     - passes; 71 added, 46 resized, 7 moved, 234 nets rerouted
   * - Cell area, wire length
     - 1.216 mm2, 4.683 m
     - 1.219 mm2, 4.746 m
   * - IR drop on VDD
     - 0.14% (1.71 mV)
     - 0.14% (1.71 mV)
   * - Clock slew (typical)
     - 117.4 ps
     - 117.4 ps

Against ``so-drive`` the base's cell area grows by 26,620 um2, of which
the 4,888 diodes of 5.44 um2 take 26,591, and its wire length by 28 mm; setup and hold at the worst
corners read as before, to the digits given. ``runs/signoff.csv`` holds
these runs' figures.

The own checks (``own-diodes-3``, ``make own-checks``) pass on the base:
scan shift through all 8 chains (7,411 flops), the four-state reset
simulation, the clock report at every corner of both modes (SRAM lead 0.421
to 0.643 ns at slow), the floorplan check (9,836 cells in the channels, no
stray), the TopMetal2 check, and the antenna rule on the GDS (``PASS no
gate over the antenna rule``, 23 minutes at 4 threads). The own checks of
the late revision (``own-late-diodes-3``, ``make own-checks-late``) pass
too: the same checks, with the floorplan check patched for the stream on
the east edge, the antenna rule on its GDS (``PASS no gate over the
antenna rule``, 25 minutes), the SRAM lead 0.422 to 0.645 ns at slow, and
the comparison with the base (2,290 clock cells and 7,411 registers
unchanged, 71 added and 46 resized of 80,071, ``COMPARE PASS``).

Run ``se-diodes-3``: ``flow/scripts/port_paths.tcl`` on the base's final
database with ``so-diodes-3``'s extraction and the shift constraints, at
slow and fast. ``scan_en`` has +21.07 ns of setup at slow under the 40 ns
bound into ``clk`` flops (engine 0's traceback ``bank_capture[26]``),
+21.34 within ``clk`` (``bank_capture[90]``) and +25.34 into ``reg_clk``
flops, and +8.10 ns of hold at fast (``reg_clk`` flops), where ``se-drive``
read +21.12, +21.48 and +8.10.

5e5b569 changes only the reason text of the base configuration's
``[frozen]`` section, to name slew; ``frozen`` passes with it (run
``frozen-reason``, ``--only frozen``).
