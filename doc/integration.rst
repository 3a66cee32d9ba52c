Integration notes
=================

``mtd_top`` is delivered as one hard block with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode. This page lists what the chip top level must provide.

Clocks and resets
-----------------

``clk`` (144 MHz) and ``reg_clk`` (50 MHz) are asynchronous and both enter on
the west edge. Both must run while either reset is asserted, because each
reset is synchronized on its own clock. The minimum reset lengths are in
:doc:`interface`, section Resets. The block adds no clock of its own and has
no generated clock.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on vertical TopMetal1 straps,
which are its supply pins. TopMetal2 is left free for the chip. We assume that
the chip's TopMetal2 straps cross the block at a pitch of 200 um and connect to
every TopMetal1 strap they cross, and sign-off feeds the grid at those
crossings, which ``flow/scripts/power_sources.tcl`` writes into
``signoff/mtd_top.sources.toml`` (one point every 200 um along each strap).
The limit is 2.5% of the supply on each rail. Fed so, sign-off's static
analysis reads 0.11% on VSS and 0.14% (1.71 mV) on VDD in the release run
``rel-6``, as in the earlier releases. A coarser feed pitch raises the drop.

Pins
----

The sample stream and the decided-bit stream leave on the north edge in the
order of ``flow/pins/north.order``, which follows the buffer manager's pin
order. The register port, clocks, resets and test ports leave on the west
edge in the order of ``flow/pins/west.order``. The port budgets assume the
drivers and loads of the specification's limits (``sg13g2_buf_4`` and 20 fF).

Pin maps of the two revisions
-----------------------------

Two revisions of the block are delivered, because the top level's move of
the ECC decoder to the east side still awaits the decoder team's approval.
They differ only in where the decided-bit stream leaves and in the budgets
of both streams. The base keeps every pin as described above. The late
revision is an ECO on the base's final database (``make late-change``, built in
``build/late``), which moves ``m_axis_*`` to the middle of the east edge in
the decoder's order, ``flow/pins/east.order``. The pins sit on Metal3, two
tracks (0.84 um) apart, within the 40 um corridor between engine 1's sample
macros (y 973.60 to 1013.60 um), so the stream's wires cross the macro
stack there.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``m_axis_*`` pins
     - ``s_axis_*`` budget (ns)
     - ``m_axis_*`` budget (ns)
     - Constraints
   * - base
     - north edge, ``flow/pins/north.order``
     - 2.8
     - 2.8
     - ``constraints/func.sdc``
   * - late
     - east edge, y 1009.68 (``m_axis_tvalid``) down to 977.76 um
       (``m_axis_tready``)
     - 3.5
     - 3.8
     - ``eco/func.sdc``

Each budget applies to both directions of its stream. The shift mode is the
same in both revisions. The late revision keeps the base's clock tree,
flops and clock gates as they are, and changes no more than 3% of its
standard cells, which ``eco/compare_databases.tcl`` checks.

Test
----

Scan uses eight chains, ``scan_in[c]`` to ``scan_out[c]``. In shift mode both
clocks run at 25 MHz in phase, ``test_mode`` is 1 and the resets are driven
by the tester directly. ``scan_en`` is 1 while the chains shift and 0 in each
capture cycle, and it is timed against both clocks with the tester's budget
(:doc:`constraints`, Shift mode). ``test_mode`` is static and is not timed.
Chain 7 holds the ``reg_clk`` flops only.

Views
-----

The base revision's final database is the result of the drive ECO
(``make drive``) on the flow's routed database: each driver that sign-off's
modes find over its capacitance or slew limit at the slow corner gets the
next drive strength (a delay gate, which has one size, an sg13g2_buf_2
``drive_buf_*`` after it), an antenna diode (``sram_diode_*``) goes beside each SRAM
input and each gate that an SRAM output drives, and only the nets of these
cells lose their wires and are routed again. The diodes guard the SRAM pin
nets in the GDS, where the gates and drivers inside an SRAM join a net only
through the macro's own wiring; ``make check-antenna-gds`` checks the
antenna rule on the GDS with that wiring, and ``check_antennas``, which
reads the LEF, cannot. ``make views`` writes
the hand-off views of the base revision from that database into the drive
ECO's results folder (``build/flow/results/ihp-sg13g2/mtd_top/drive``), and
``make views-late`` those of the late revision into
``build/late/results/ihp-sg13g2/mtd_top/late``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``6_final.gds``
     - the drive ECO or the late change, streamed by the flow
   * - LEF abstract
     - ``mtd_top.lef``
     - ``write_abstract_lef``, without its TopMetal1 obstruction
   * - Liberty
     - ``mtd_top_slow.lib``, ``mtd_top_typ.lib``, ``mtd_top_fast.lib``
     - ``write_timing_model``, one session a corner
   * - Netlist
     - ``6_final.v``
     - the drive ECO or the late change
   * - SPEF
     - ``6_final_slow.spef``, ``6_final.spef`` (typical), ``6_final_fast.spef``
     - extraction of the final database
   * - SDC
     - ``mtd_top_func.sdc``, ``mtd_top_shift.sdc``
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``;
       the late revision's functional file has the budgets of
       ``eco/func.sdc`` appended

The abstract has the signal pins, obstructions over Metal1 to Metal5 and the
``VDD`` and ``VSS`` straps as pins on TopMetal1, with no obstruction there,
so that the chip's grid can land on them.

The corners are those of sign-off. Slow is 1.08 V and 125 C with the wire
capacitance scaled by 1.12, typical is 1.20 V and 25 C, and fast is 1.32 V
and -40 C (-55 C for the SRAMs) with the capacitance scaled by 0.88. The
slow and fast SPEF files are one extraction with the scale written into the
capacitance unit. Each Liberty view is written in an OpenROAD session that
loads its own corner alone, because with several corners loaded the fast
view gets the slow corner's clock-to-output, which hides hold misses.

The Liberty views are written from a copy of the functional constraints
without ``set_driving_cell``, and so describe the functional mode, with
``scan_en`` and ``test_mode`` at 0. The driving cell on the clock port adds
0.25 ns to the block's clock-to-output at the slow corner (measured on an
earlier database),
which the model would otherwise count on top of the chip's own clock driver.
The models carry no clock uncertainty, and ``write_timing_model`` leaves out
the derates of the constraints. The chip's derates act on the
clock-to-output arcs as on any cell, but not on the setup and hold arcs,
which therefore miss the derating of the block's clock tree.

The SDC files name the block's ports and leaf pins only. Both source the
sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, so the chip's timing
needs that file to read them.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` holds the slow Liberty view's port arcs against the
flat timing of the final database from the same SPEF and SDC, without the
derates as the model is written, and fails if any arc differs by more than
20 ps. The figures below are of the release base's final database (run
``rel-6``, views ``views-rel6``). Each cell gives the rising and then the
falling edge of the data, in ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Liberty
     - Flat
     - Largest difference (ps)
     - Flat with derates
   * - ``s_axis_tvalid``
     - setup
     - -1.683, -1.682
     - -1.683, -1.682
     - 0.0
     - -1.486, -1.485
   * - ``s_axis_tvalid``
     - hold
     - 1.817, 1.852
     - 1.817, 1.852
     - 0.0
     - 2.014, 2.048
   * - ``s_axis_tdata[0]``
     - setup
     - -1.667, -1.670
     - -1.667, -1.670
     - 0.0
     - -1.468, -1.471
   * - ``s_axis_tdata[0]``
     - hold
     - 1.775, 1.792
     - 1.775, 1.792
     - 0.0
     - 1.973, 1.990
   * - ``m_axis_tready``
     - setup
     - -0.761, -0.667
     - -0.761, -0.667
     - 0.0
     - -0.535, -0.437
   * - ``m_axis_tready``
     - hold
     - 1.749, 1.500
     - 1.749, 1.500
     - 0.0
     - 1.932, 1.695
   * - ``s_axis_tready``
     - clock to output
     - 3.916, 3.861
     - 3.917, 3.861
     - 0.2
     - 4.113, 4.055
   * - ``m_axis_tvalid``
     - clock to output
     - 3.807, 3.735
     - 3.807, 3.735
     - 0.2
     - 3.997, 3.922
   * - ``m_axis_tdata[0]``
     - clock to output
     - 3.489, 3.468
     - 3.489, 3.469
     - 0.4
     - 3.664, 3.642

The model agrees with the flat timing within 0.4 ps. With the derates, the
flat clock-to-output is 5% longer, as the chip's derates make the model's.
The flat setup and hold values are 0.18 to 0.23 ns larger than the model's,
so at the slow corner the chip's timing must allow up to 0.23 ns beyond the
model on both checks of these inputs. Against release 1.1's base
(``views-rel4``) the decided-bit stream's clock-to-output and
``m_axis_tready``'s hold are both about 0.1 ns shorter, since the ECO now
clocks the stream flops further before the register mean.

On the late revision of release 1.2 (``make views-late
views-compare-late``, run ``views-late-rel6``, from ``rel-6``'s late
database) every arc agrees within 2.2 ps. The sample stream's arcs are the
base's. The decided-bit stream, routed to the east edge, has a
clock-to-output of 4.312 and 4.152 ns on ``m_axis_tvalid`` and 3.998 and
3.913 ns on ``m_axis_tdata[0]``, and ``m_axis_tready`` a setup of -1.034
and -1.039 ns and a hold of 1.599 and 1.472 ns, all at the slow corner
without derates. Release 1.1's late revision (``views-late-rel5``) read
0.12 to 0.18 ns more clock-to-output on the stream.

``make test-views-compare`` runs the
comparison on a copy of the slow view with the setup of ``s_axis_tvalid``
30 ps later, and the comparison fails on that arc alone, as it should.
