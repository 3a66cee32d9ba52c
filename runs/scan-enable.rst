Scan enable in shift
====================

Until 50792b2 the shift mode held ``scan_en`` at 1 by case analysis, and the
functional mode at 0, so no sign-off run timed the ``scan_en`` port or its
tree (the SCE pins of 7,411 scan flops and the test enables of the clock
gates). The tester switches ``scan_en`` between shift and capture on every
pattern, so it needs the tester's budget like any other input. The shift
mode now leaves it free, with the tester's delays of 8 to 12 ns on both
clocks, since it reaches flops of both.

Constraint trials
-----------------

Run ``sdc-scan-en``, on ``rel-7``'s ``4_cts.odb`` with the wires estimated
from placement, at slow in OpenROAD, and then ``signoff run --early`` on the
same database.

With the delays on both clocks, ``scan_en`` launched on ``clk`` and captured
by a ``reg_clk`` flop falls under the 6 ns crossing bound of the register
port, and the reverse under the bound into ``clk``. Without an exception for
them the paths fail by over 11 ns, which no tester input can meet::

    u_reg_bridge.access_addr[3]$_DFFE_PP_/SCE   5.62   17.17  -11.55 (VIOLATED)
    u_engine0.u_traceback.bank_capture[26]$_DFF_P_/SCE   5.46   18.22  -12.77 (VIOLATED)

A false path on these cross pairs took them out, but the early run's
``constrained`` check then failed, since every path between clocks must keep
a bound::

    fail crossings/shift: clk to reg_clk: no bound on the paths to
    u_reg_bridge.access_addr[0]$_DFFE_PP_/SCE, ... and 41 more; reg_clk to clk:
    no bound on the paths to _217845_/SCE, _217846_/SCE and 7441 more

The committed form bounds the cross pairs by one tester cycle
(``set_max_delay -ignore_clock_latency ... 40.0``), each domain's own pairs
being timed from its own clock's edge. A second form, ``scan_en`` on
``clk`` alone with a 40 ns bound into ``reg_clk`` flops, passed the same
checks; it was not taken, because the ``reg_clk`` flops would then not be
timed against their own clock. With the committed form the early run passes
``constrained``, ``sdc`` and ``exceptions``, and ``crossings`` passes as
before (it holds ``scan_en`` at 0 in every mode).

Sign-off
--------

Runs ``so-rel7`` and ``so-late-rel7`` at 50792b2 on ``rel-7``'s databases,
which are byte for byte those of ``rel-6``. ``scan_en`` now adds 7,486 timed
endpoints (34,376 to 41,862). Its worst setup path at slow, through the
placement's buffer tree to engine 0's reversal word register, has 20.865 ns
to spare, and its worst hold at fast has 8.247 ns (the minimum input delay
is 8 ns). Every other timing figure equals ``rel-6``'s. Excerpt of the
worst ``scan_en`` setup path of an earlier trial on ``4_cts.odb`` with
placement wires (sign-off's routed path, to the next flop of the same
register, reads 20.865 ns; columns fanout, delay and arrival in ns)::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_engine0.u_traceback.bank_capture[26]$_DFF_P_
              3.591    3.591   clock network delay (propagated)
             12.000   15.591 ^ input external delay
         1    0.035   15.626 ^ scan_en (in)
         5    0.213   15.839 ^ input9261/X (sg13g2_buf_4)
         3    0.182   16.021 ^ place41219/X (sg13g2_buf_16)
         8    0.222   16.243 ^ place40064/X (sg13g2_buf_8)
         6    1.649   17.892 ^ place40050/X (sg13g2_buf_1)
         ...
                     20.885   data arrival time
                     41.977   data required time
                     21.092   slack (MET)

The new mode does find a fault. With ``scan_en`` free, its tree's nets are
timed nets in shift, and two buffers of the tree break their capacitance
limit at slow with maximum RC, in both revisions::

    fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst place40033/X
    312.2 fF (at most 300), place40030/X 305.1 fF (at most 300)

Both are ``sg13g2_buf_1`` left by the placement's repair, near x 805 um and
y 115 to 130 um, each driving SCE pins of engine 0's reversal word register
(and, for ``place40030``, of its traceback) and the next buffers of the
tree. With the new row in ``signoff/pending``, ``signoff run --only
electrical`` at 28e9405 reads the check as open (run ``so-pending``). Before, under case
analysis, these were constant nets and not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel-6`` (75fc142)
     - ``so-rel7`` (50792b2)
   * - Verdict, base
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, ``electrical`` alone (28 pass)
   * - Verdict, late revision
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, ``electrical`` alone (29 pass)
   * - Timed endpoints
     - 34,376
     - 41,862
   * - Exceptions
     - 16
     - 17
   * - ``scan_en`` setup slack, shift, slow
     - not timed
     - +20.865 ns
   * - Shift setup slack, slow
     - +0.854 ns
     - +0.854 ns
   * - Setup, func, slow; hold, fast
     - +0.067 ns; +0.033 ns
     - +0.067 ns; +0.033 ns

Not done: the two buffers are not yet sized up. ``sg13g2_buf_2`` has a
600 fF limit at slow and is one site (0.48 um) wider than ``sg13g2_buf_1``.
In the base's final database ``place40033`` has fill cells on its right, but
``place40030`` stands between a ``sg13g2_buf_4`` and a ``sg13g2_buf_1`` with
no free site, so the ECO must also move a neighbour by a site and reroute
the nets of every cell it moves. The fix is such an ECO on the routed
databases of both revisions, followed by a new sign-off. Until then the miss stands as a row in
``signoff/pending``. ``test_mode`` stays held by case analysis in both
modes, as a static pin, and is not timed.

The fix followed as a scripted stage on the flow's routed database, whose
result both revisions now build on, and both pass sign-off at 38c48e9
(:doc:`drive`). That record also gives the worst ``scan_en`` hold at fast,
+8.10 ns on the ``reg_clk`` flops; the +8.247 ns above is the ``clk``
flops' figure.

The own checks pass on both revisions (``own-rel7``, ``own-late-rel7``). The
two runs first went side by side and shared the scan shift's build folder,
so the late revision's scan shift failed on a half-written simulation file
(``scan_shift.vvp: syntax error``). Run again alone, it passed.
