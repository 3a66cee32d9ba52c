Second pass: a whole sign-off run, and the joint fix
=====================================================

This pass first took the final database of run ``eco-1`` through a whole
sign-off run that ends, then built the design again with the faults that
run found mended.

``signoff-2``: the whole sign-off on the ``eco-1`` database
-----------------------------------------------------------

Command: ``signoff run signoff/mtd_top.toml --record -j 8`` at commit
579c268, on the final database of ``eco-1`` (flow of commit 23c0d7a). It
ended in 45 minutes with::

    SIGNOFF FAIL mtd_top (not signed off): 22 passed; failed: routing, drc;
    open: antenna, lvs, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

The kit's six extra DRC rule sets were left out (``[decks] extra_rules =
false``), which the command prints on every run::

    note: the kit's extra rules were not run: decks.extra_rules is false in a
    design of over 10,000 cells

In ``signoff-1`` they had run on one core each, and two of them
(``extra0``, ``extra4``) were still running after more than two hours; the
other four had ended with no marker. The main rule sets (front end and back
end) each took about 17 minutes.

What it found, beyond ``signoff-1``:

- ``drc``::

      fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
        at (2145.37, 632.04) in mtd_top, (606.47, 632.04) in mtd_top
      fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell
        regions (different net) is 1.8 um' at (2144.40, 632.04) in mtd_top,
        (607.44, 632.04) in mtd_top

- ``routing``::

      fail shorts: 1 shorts: VDD to VSS on Metal4 at 312.250 632.040 um

- ``lvs``: the same single VDD-to-VSS short as in ``signoff-1``, reported
  at fill cell ``FILLER_37_4590`` (2213.76, 153.09 um).

**Diagnosis.** Every one of these lies on the line y = 632.04 um, which is
the back-to-back joint between survivor bank 0 and sample macro 1 of ring 1,
in both engines. The stack script placed the two macros of each joint with
no space between them. A look at the kit's SRAM layouts shows why that
cannot be clean. Metal2 is drawn 0.025 um from the north edge, and NWell
and the Metal4 supply pins reach it. Two abutted macros therefore put Metal2
0.05 um apart, their NWells touch, and their Metal4 supply pins meet. Since
the second macro is mirrored, a VDD pin meets a VSS pin (x = 312.25 um in
engine 0, 2439.59 um in engine 1). The raw DRC database of ``signoff-1``
had 6,164 markers along both joints at y = 294.48 and 632.04 um; the
command counts only those at the macros' outer corners, since it treats the
SRAMs as black boxes. The LVS short is the same supply short. The extractor
reports it at the first node that it finds on the merged net, which is the
fill cell (not confirmed until a database without the abutment passes).

**Fix (commit 4eae360).** Each back-to-back joint that holds no corridor now
has a 2 um gap (``MACRO_JOINT``). The gap has a hard keep-out out to the
halo's edge. 2 um clears Metal2 and Metal4 spacing and the NWell rule's
1.8 um, and it is less than a row, so no cell row lies in it. The stack
grows by 4 um, to 1339.8 um. The core is still set by utilization, so the
die is unchanged. The floorplan check now holds the gap:

- on the placed database of the first pass it fails with ``joint above
  u_engine0.u_traceback.g_bank\[0\].u_bank.u_macro is 0.00 um, planned at
  least 2.0`` at all four joints;
- its bad-input test moves one SRAM against its joint and greps that
  message.

The other failing checks are unchanged from ``signoff-1``: slack (setup
-1.456 ns at slow in func, hold -0.013 and -0.005 ns at fast), antenna
(4 nets), electrical (47 slew, 87 capacitance and 2 fanout misses at slow)
and clocks (237 ps against 150 at 25 capture flops). ``runs/signoff.csv``
holds the run's figures.

Further changes made from these results, for the next build:

- **Clock nets split after the tree** (commit 04ea322,
  ``flow/scripts/clock_split.tcl`` in the post-tree hook). The two
  gated-clock buffers that drove 16 sinks, and the leaf nets whose sinks lie
  up to 850 um apart, get parallel copies of their buffer. There are at
  most 8 sinks a copy, within a 300 um half-perimeter on leaf nets. On the
  first pass's tree database this split 25 nets with 32 buffers.
- **ECO** (commits 04ea322 and 7d315bf):
  - two rounds, so that the second repairs from the parasitics of the
    rerouted nets;
  - the flow's hold margin of 0.05 ns instead of 0.03;
  - slew and capacitance repaired with 30% margins. The resizer judges the
    nets that it repairs from placement. One SRAM read net, whose capture
    flop sits 340 um from the pin, read 95 fF against 64 at sign-off's slow
    corner, and the ECO of ``eco-1`` put no buffer on it. That the
    placement estimate reads it under 64 fF is a reckoning from the wire
    length, not a measured figure.

The second build, from an empty folder
--------------------------------------

``make finish`` ran with ``WORK_HOME`` set to a new, empty folder and
``NUM_CORES=8``. It ran the flow from the SRAM views and synthesis through
to the GDS:

- the floorplan stage on commit 4eae360;
- the tree stage on 04ea322;
- the ECO stage on 581f13d.

None of the later commits changes an earlier stage's inputs. Synthesis gave
the same netlist as the first pass, byte for byte.

``place-7`` (floorplan and placement)
    The SRAMs stand with 2 um at the joints (296.48 and 636.04 um above the
    first pass's 294.48 and 632.04), and the die is unchanged. The
    floorplan check passes. Global placement took 8 minutes, resizing 3.
    The worst slack after resizing is -0.130 ns (placement estimates).

``cts-7``
    The tree builder made its tree, then the post-tree hook ran in this
    order:

    - the SRAM clock tap moved 16 SRAM clock pins and removed 48 buffers;
    - the clock split cut 19 nets with 24 buffers;
    - timing repair inserted 79 buffers and resized 78 cells;
    - hold repair inserted 11 buffers.

    Afterwards WNS was -0.115 ns and TNS -0.33 ns at the slow corner, on
    placement estimates. The worst path is the sample write word of
    engine 1, fed from its fetch word. The stage took 7 minutes.

``grt-7``
    Global routing left 0 overflow, with 6.50 m of wire. Repair after
    routing ended at WNS -0.348 ns, with 183 endpoints over; the first
    pass's ``grt-6`` had -0.293 ns and 19. The stage's report reads WNS
    -0.36 ns and TNS -15.75 ns, against -0.32 and -2.94 in ``grt-6``. The
    worst path is the same kind as in ``grt-6``: a sample write word fed
    from its fetch word. Hold repair inserted 279 buffers, to +0.050 ns.
    The antenna repair put in 212 jumpers and 58 diodes and left 0. The
    stage took 34 minutes.

``drt-3``
    Detailed routing took 2 hours 4 minutes at 8 threads. The router
    markers fell by pass: 37,080, 16,780, 15,327, 274, 0. Then five antenna
    rounds followed:

    ========= ================== ============== =====================
    Round     Nets over the rule Diodes added   Markers at the end
    ========= ================== ============== =====================
    1         70                 154            0
    2         4                  5              0
    3         3                  3              0
    4         2                  2              0
    5         2                  2              0
    ========= ================== ============== =====================

    The last two rounds did not clear their two nets:
    ``clknet_4_6_0_u_engine0.u_samples.g_capture[1].capture_clk`` (a clock
    leaf net of the sample capture) and ``net45459``. Each round cost about
    8 minutes of rerouting, so the rounds took most of the stage. From this
    run on, the ECO's own antenna loop ends after a round that clears no
    net (commit 581f13d).

``eco-3`` (the ECO stage of the second build)
    The stage began from the routed ``drt-3`` database with two rounds
    set. Its report (``reports/5_eco.rpt``), on extracted parasitics at the
    slow corner::

        routed, before the ECO       setup WNS   -1.791 ns  TNS    -89.654 ns  hold WNS   -0.079 ns
        stream flops: register mean 3.293 ns, 3 of 39 later than 3.263 ns, 3 moved up their clock chain
        round 1: 455 cells added, 926 changed, 0 removed, 5704 nets rerouted
        round 1: 3 antenna repair rounds, 1 nets left over the antenna rule
        after round 1                setup WNS   -0.664 ns  TNS     -9.403 ns  hold WNS   -0.052 ns
        round 2: 73 cells added, 134 changed, 0 removed, 3452 nets rerouted
        round 2: 2 antenna repair rounds, 2 nets left over the antenna rule
        after round 2                setup WNS   -0.137 ns  TNS     -1.623 ns  hold WNS    0.039 ns

    In round 1:

    - ``repair_design``, with its 30% margins, found 155 slew, 26 fanout
      and 269 capacitance misses, and put in 360 buffers on 437 nets.
    - Setup sizing resized 55 cells and swapped pins on 4.
    - Hold repair put in 23 buffers.
    - The incremental detailed route took its markers from 6,739 to 0.
    - The antenna loop took 18 nets to 2, then 1, and stopped after a round
      that cleared none.

    Hold reads -0.052 ns after round 1 because the reroute comes after hold
    repair.

    Round 2 found 58 slew, 2 fanout and 70 capacitance misses, and put in
    42 buffers. Its hold repair put in 3. Its reroute went from 3,298
    markers to 0.

    The stage took 2 hours at 8 threads (its last hour niced beside the
    side run and sign-off below), most of it in rerouting and antenna
    rounds. The flow's final report on ``eco-3`` reads setup WNS -0.14 ns
    and TNS -1.62 ns. Its GDS was written. No whole sign-off run has ended on
    it yet; see ``signoff-eco3`` below for the part that
    did.

``noeco-2`` (the second build without the ECO, a side run)
    To judge the floorplan and clock fixes in time, the routed ``drt-3``
    database was copied to a folder of its own. Fill, the final report and
    the GDS ran there with ``ECO_ROUNDS=0`` (``make steps
    STEPS="do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"``,
    12 minutes). The flow's final report reads setup WNS -1.79 ns and TNS
    -89.65 ns at the slow corner. This database has no ECO, so it is not
    what ``make signoff`` builds. It was put in ``build/flow`` for the
    sign-off run ``signoff-3`` and the project's own checks.

Own checks on ``noeco-2`` (``make own-checks``, all pass)
    - Scan shift: ``PASS: 9511 flops shifted through 8 chains``.
    - Four-state reset: PASS.
    - Clock report, at every corner of both modes: PASS. At the slow
      corner, register skew is 0.552 ns, the SRAM lead on the register mean
      is 0.455 to 0.589 ns, and the stream flops arrive 0.008 ns before the
      mean (they were 0.053 ns after it on ``eco-1``). ``reg_clk`` skew is
      0.048 ns.
    - Floorplan: utilization 57.3%, and the stacks, keep-outs, pins, grid
      and chains (1,352 or 1,353 flops, and 43) pass.
    - TopMetal2: ``PASS no shape on TopMetal2 or TopVia2``.

``signoff-3``: the whole sign-off on the ``noeco-2`` database
--------------------------------------------------------------

Command: ``signoff run signoff/mtd_top.toml --record -j 8`` at commit
cbed01c, which removed the pending rows of ``drc``, ``routing`` and
``lvs``. It ended in 48 minutes, beside the niced ECO run::

    SIGNOFF OPEN mtd_top (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

- ``drc`` (3 of 3), ``lvs`` (12 of 12) and ``routing`` (6 of 6) pass: the
  2 um joints cleared the Metal2 and NWell spacing faults and the supply
  short. LVS had reported that short at a fill cell, and it is gone.
- ``electrical``: the two gated-clock buffers over the fanout limit are gone.
  What is left:
  - 70 slew misses at slow, worst 4.23 ns against 2.51;
  - 105 capacitance misses at slow, with SRAM A_DOUT pins up to 97.3 fF
    against 64;
  - at typical, 2 slew misses at SRAM address pins, 0.59 ns against 0.476;
  - ``port_buffers``: 6 scan ports meet logic with no buffer. This item
    passed on ``eco-1`` (``signoff-2``); why it fails now is not yet known,
    and ``eco-3`` fails it too (5 ports).
- ``clocks``: clock slew is 308 ps against 150 at 28 capture-flop clock
  pins of the survivor banks. The split to 300 um did not clear it, so the
  leaf nets of the capture clocks need more than a split.
- ``slack``, without the ECO:
  - setup WNS -2.604 ns at slow in ``func``, on the traceback read FIFO of
    engine 0 (the cross-channel nets);
  - hold -0.062, -0.036 and -0.028 ns at slow, typical and fast, at the
    reversal SRAM's A_DIN[53].
- ``antenna``: 2 nets, the ones that the routing stage's last rounds did
  not clear (ratios 242.05 and 250.68 against 200).

The pending rows follow this run. The project's own row for the clock
report was removed, since the report passes on this database.

``signoff-eco3``: timing checks on the ``eco-3`` database (partial)
------------------------------------------------------------------

``signoff run --only slack,electrical,clocks -j 12`` ran on ``eco-3``'s
final database, with its own output folder. It used an uncommitted copy of
the configuration whose ``[files]`` point at that build. It took 10 minutes
and ended SIGNOFF PARTIAL:

- ``slack``: 41 of 42 items pass. Setup WNS at slow in ``func`` is -0.760
  ns, on the traceback read FIFO of engine 0 (``read_tag2[0]`` to
  ``g_rfifo[8].entry[15]``); 81 endpoints miss, by 29.45 ns in all. Hold
  is met at every corner in both modes (worst +0.026 ns). The ECO read
  -0.137 ns for the same database, so sign-off is 0.62 ns worse than the
  ECO's own view. It was 0.72 ns worse on ``eco-1``.
- ``electrical``: 12 of 19 items pass.
  - At slow, 39 slew misses (worst 4.199 ns against 2.507, at
    ``_175809_`` and ``_175811_``, the cross-channel net of the first pass
    again) and 3 capacitance misses (312.2 fF against 300 on that net, and
    an SRAM A_DOUT at 69.4 fF against 64).
  - At typical, one SRAM address slew miss (0.542 ns against 0.476).
  - ``port_buffers``: 5 scan ports meet logic with no buffer, so the ECO
    is not what buffered them on ``eco-1``.
  - The ECO's margins took the capacitance misses from 105 to 3.
- ``clocks``: clock slew 309 ps against 150 on 22 capture-flop clock pins.

This run does not sign ``eco-3`` off: drc, lvs, antenna and the rest were
not run on it.
