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
``signoff/mtd_top.sources.toml`` (one point every 200 um along each strap). A coarser feed pitch raises the static drop. The limit is 2.5% of
the supply on each rail; the drop at this pitch has not been measured yet.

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
revision is an ECO on the routed base (``make late-change``, built in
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
clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are 1 and the resets are
driven by the tester directly. Chain 7 holds the ``reg_clk`` flops only.
