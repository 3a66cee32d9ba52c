SRAM clock lead and stream flops in the ECO
===========================================

The project's clock report failed on the release base (``rel-4``, and
``rel-5`` at one commit): at slow in ``func`` the SRAM clocks led the
register mean by 0.424 to 0.916 ns against the report's 0.3 to 0.8 ns
window for the plan's "about 0.5 ns", and at fast the decided-bit stream
flops were clocked up to 0.005 ns after the mean. The tree stage's SRAM
clock tap (first pass) and the SRAM clock buffers with their walk up the
chain (rebuild) were the first two attempts at the SRAM lead; the ECO's
stream tap, first by single flops (``eco-20``) and then by whole leaves
(rebuild), the first two at the stream flops. This page records the third
attempt at each, made in the ECO stage on the extracted routed database.

``probe-27``: the SRAM clocks of the release base (74c0aff)
------------------------------------------------------------

OpenROAD sessions on ``rel-4``'s final database. The first read each SRAM's
clock arrival, its clock chain and its worst paths, one corner a session,
with ``func.sdc`` and sign-off's extraction of that corner. Four SRAMs led
the mean (3.398 ns) by more than 0.70 ns at slow, and every SRAM's read
path had at least 1.036 ns of setup slack there:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at slow (ns)
     - Read-path setup slack at slow (ns)
     - Input hold slack at fast (ns)
     - Clock buffer, and what drives it
   * - engine 0, sample ring 0, macro 0
     - 0.771
     - 1.288
     - 0.075
     - ``sram_clock_buffer_2`` at (300, 1225), from ``clkbuf_2_1_1_clk``
       at (1040, 1115) with 8 loads
   * - engine 0, sample ring 0, macro 1
     - 0.771
     - 1.329
     - 0.075
     - ``sram_clock_buffer_3``, from the same net
   * - engine 0, survivor bank 2
     - 0.916
     - 1.663
     - 0.350
     - ``sram_clock_buffer_8`` at (391, 166), from ``delaybuf_115_clk`` at
       (878, 291)
   * - engine 1, sample ring 0, macro 0
     - 0.907
     - 1.484
     - 0.081
     - ``sram_clock_buffer_10`` at (2443, 1225), from ``delaybuf_25_clk``
       at (1858, 1153)

Each of the four hangs on a wire of 600 to 740 um from a buffer high in the
tree. The tree stage judged them on placement estimates: its log put bank 2
at 3.246 ns against a mean of 3.852 (a lead of 0.606).

The second session loaded the same database in the flow's set-up with the
ECO's procs, read the ECO's own extraction of that database (``eco-28``'s
second round, the same database) and ran the new step
``eco_sram_clock_lead`` in three forms:

- A delay cell in front of the SRAM's clock buffer read earlier arrivals
  than before with ``sg13g2_buf_1`` (lead 0.917 ns from 0.771), because the
  long net's extracted parasitics no longer matched its pins and its wire
  dropped out of the timing.
- Taking that wire at its old arrival and timing only the new stages read
  0.767 ns with ``sg13g2_buf_1``, about no delay, because the new cell's
  input then saw a sharp edge in place of the long wire's slow one.
- The form kept (74c0aff): the clock buffer itself becomes the delay cell,
  so the long wire still ends at the same pin and keeps its parasitics, and
  a copy of the buffer beside it drives the SRAM. Of ``sg13g2_buf_1`` and
  the three ``sg13g2_dlygate4sd*_1`` cells it keeps the one whose lead is
  nearest 0.60 ns. The four leads came to 0.577, 0.576, 0.614 and
  0.604 ns, each with ``sg13g2_dlygate4sd1_1``; ``sg13g2_buf_1`` gave
  0.687, 0.687, 0.727 and 0.718.

With the kept form applied, the fast corner's input hold fell to 0.011 ns
at the two engine 0 sample macros (4 and 5 pins under the ECO's 0.05 ns
hold margin) and to -0.053 ns at engine 1's (18 pins under the margin, 6
under 0); the other SRAMs did not change. The round's hold repair handles
that number of pins, so the step leaves them to it.

The stream tap's lead went from 0.03 to 0.08 ns in the same commit. On
``rel-4`` its slow-corner estimate of the moved leaves (up to 3.362 ns)
was 0.026 ns earlier than sign-off's slow extraction read (3.387 ns), and
the stream flops stood 0.016 ns later against the mean at fast than at
slow, so 0.03 left them 0.005 ns after the mean at fast.

``eco-29``: the ECO of 74c0aff on the release's routed database
------------------------------------------------------------------

The ECO stage of 74c0aff in a clone under the work area, on a copy of
``rel-4``'s build up to detailed routing (routed database SHA-1 b31b97da,
which ``rel-5`` rebuilt byte for byte at 04d7446), at 6 threads; then
fill, the final report and the GDS (``make steps``), and the base's
sign-off with ``--record`` and ``make own-checks``. The stages before the
ECO read none of the variables that 74c0aff adds or changes (they are read
by ``flow/scripts/eco.tcl`` alone), but a clean build at 74c0aff has not
been run.

The ECO took 97 minutes (``eco-28``: 89 at the same thread count). Its
report, per-pin lines left out::

    routed, before the ECO       setup WNS   -0.063 ns  TNS     -0.063 ns  hold WNS   -0.231 ns
    stream flops: register mean 3.399 ns, 39 flops on 9 leaves, 9 leaves later than 3.319 ns, 9 moved up, 0 still later
    SRAM clock lead: u_engine0.u_samples.g_ring\[0\].g_macro\[0\].u_ram.u_macro led by 0.766 ns, now by 0.572 ns: sram_clock_buffer_2 is sg13g2_dlygate4sd1_1, ...
    SRAM clock lead: u_engine0.u_samples.g_ring\[0\].g_macro\[1\].u_ram.u_macro led by 0.765 ns, now by 0.571 ns: sram_clock_buffer_3 is sg13g2_dlygate4sd1_1, ...
    SRAM clock lead: u_engine0.u_traceback.g_bank\[2\].u_bank.u_macro led by 0.953 ns, now by 0.566 ns: sram_clock_buffer_8 is sg13g2_dlygate4sd2_1, ...
    SRAM clock lead: u_engine1.u_reversal.u_reversal_ram.u_macro led by 0.708 ns, now by 0.513 ns: sram_clock_buffer_9 is sg13g2_buf_1, ...
    SRAM clock lead: u_engine1.u_samples.g_ring\[0\].g_macro\[0\].u_ram.u_macro led by 0.897 ns, now by 0.596 ns: sram_clock_buffer_10 is sg13g2_dlygate4sd1_1, ...
    SRAM clock lead: u_engine1.u_traceback.g_bank\[2\].u_bank.u_macro led by 0.709 ns, now by 0.522 ns: sram_clock_buffer_16 is sg13g2_buf_1, ...
    SRAM clock lead: register mean 3.396 ns, 6 SRAM clocks more than 0.700 ns ahead, a delay stage before each
    round 1: 235 cells added, 1769 changed, 0 removed, 6698 nets rerouted
    round 1: 2 antenna repair rounds, 0 nets left over the antenna rule
    after round 1                setup WNS   -0.152 ns  TNS     -1.178 ns  hold WNS    0.013 ns
    round 2: 26 cells added, 32 changed, 0 removed, 1037 nets rerouted
    round 2: 2 antenna repair rounds, 0 nets left over the antenna rule
    after round 2                setup WNS   -0.171 ns  TNS     -1.184 ns  hold WNS    0.033 ns

On the routed database, before any change, the ECO's own extraction put
six SRAMs over 0.70 ns (sign-off's extraction of the final database had
read four), so six got a delay stage. The stream tap moved each of the 9
leaves one buffer stage further up than in ``eco-28``. Hold repair
inserted 47 buffers in round 1 and 6 in round 2. The first round changed
1,769 cells, against ``eco-28``'s 319; the cause was not read.

The base's sign-off, 55 minutes at 7 jobs::

    SIGNOFF PASS mtd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C: 0.067319 ns (at least 0), u_engine0.u_traceback.trace_bank[1]$_DFFE_PN0P_/Q
         to u_engine0.u_traceback.trace_state[0]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C: 0.033499 ns (at least 0), u_engine0.u_branch_metric.tm[355]$_DFF_P_/Q
         to u_engine0.u_branch_metric.distance[0][5]$_SDFF_PN0_/SCD
    hold/func/slow_1p08V_125C: 0.07792 ns (at least 0), u_engine1.u_samples.g_slot[0].stage_part[0]$_DFF_P_/Q
         to u_engine1.u_samples.g_ring[0].g_macro[1].u_ram.u_macro/A_DIN[0]
    slew/func/typ_1p20V_25C: 115.99 ps (at most 150), u_engine1.u_traceback.bank_capture[102]$_DFF_P_/CLK; 0 of 7411 pins over
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_engine1.u_reversal.word[6]$_DFF_P_/Q 299.2 fF (at most 300)
    drop/VDD: 0.14233 % (at most 2.5), 1.71 mV at ANTENNA_52 (2191.92, 430.92)

``lock`` passed, since the clone lies in the work area. Against ``rel-4``
(+0.063 ns setup, +0.034 ns hold) the figures moved by a few ps; the
shift mode's setup slack stayed +0.854 ns. The worst capacitance,
``word[6]`` of engine 1's reversal on a held corridor net, is 0.8 fF under
its limit.

The project's own checks all pass: scan shift through all 8 chains, the
four-state reset, the floorplan check (4,949 cells in the 8 channels, no
stray), the TopMetal2 check, and the clock report at every corner of both
modes:

.. list-table::
   :header-rows: 1

   * - Corner (``func``)
     - Register mean (ns)
     - SRAM lead on the mean (ns)
     - Latest stream flop against the mean (ns)
     - Report
   * - slow
     - 3.398
     - 0.401 to 0.655
     - -0.121
     - passes
   * - typical
     - 2.163
     - 0.258 to 0.404
     - -0.077
     - passes
   * - fast
     - 1.486
     - 0.188 to 0.299
     - -0.044
     - passes

The ``shift`` mode reads the same arrivals. So at 74c0aff the ECO stage
meets the clock report on the release's routed database, with sign-off
passing.

The placed cells of ``eco-29``'s final database, drawn by ``make picture
PICTURE_DB=... PICTURE_PNG=doc/images/layout_eco29.png`` (a generated
file):

.. image:: ../doc/images/layout_eco29.png

``late-16``: the late change on ``eco-29``'s base
--------------------------------------------------

``make late-change`` of 74c0aff on ``eco-29``'s final database, in the
same clone at 4 threads, beside the sign-off of ``rel-5``. Its first
detailed route left 11 nets over the antenna rule, the first round of
diodes 2 and the second 1; the third round, the last that the change
allows, left none in the whole-design check. The comparison with the
base::

    clock cells: 2290 in the base, 2290 in the change, 0 differ in master, place or orientation
    standard cells: 80070 in the base, 71 added, 46 resized, 0 moved, 0 removed, 0.146% changed (limit 3.0%)

The chained whole late sign-off was stopped in its first minute, since it
would not have ended within the session. In its place ``signoff run
signoff/mtd_top-late.toml --only timing,antenna`` ran (7.5 minutes,
``so-late16``), and the project's clock report on the late revision from
that run's extraction (``own-late16``)::

    PASS  antenna      1 of 1 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 284 s
    PASS  electrical   19 of 19 items passed, 285 s
    PASS  slack        42 of 42 items passed, 287 s
    PASS  corners      12 of 12 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 448 s
    PASS  clocks       16 of 16 items passed, 449 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  sdc          21 of 21 items passed, 449 s
    SIGNOFF PARTIAL mtd_top-late (not signed off): 9 passed; not run: lock, design, ...

Setup reads +0.067 ns and hold +0.033 ns, as on the base, and the
output stream's worst port path at slow +1.499 ns (``m_axis_tvalid``).
The clock report passes at every corner of both modes: the SRAM clocks
lead the mean by 0.400 to 0.657 ns at slow, and the stream flops are
clocked 0.109 ns (slow), 0.071 ns (typical) and 0.041 ns (fast) before it.
The other sign-off checks (DRC, LVS, routing, equivalence, the function
checks and the rest) were not run on this late revision.

The placed cells of ``late-16``'s final database, the newest routed run,
drawn by ``make picture PICTURE_DB=... PICTURE_PNG=doc/images/layout_late16.png``
(a generated file):

.. image:: ../doc/images/layout_late16.png
