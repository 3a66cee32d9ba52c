Placement at 6.944 ns
=====================

Runs ``place-pm10`` and ``place-pm9`` take the full design from synthesis
through detailed placement on the planned floorplan, with scan flops in, the
RTL's clock gates and the flow's functional SDC (``scan_en`` and
``test_mode`` free), on 8 threads. ``place-pm10`` used the RTL of 6661cc9 at
PM_WIDTH 10 with the flow scripts just before 8c90d8c. ``place-pm9`` used
commit 4441258.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-pm10
     - place-pm9
   * - logic cells at synthesis
     - 65,764
     - 62,289
   * - core (um)
     - 2755.2 x 1723.7
     - 2726.9 x 1704.8
   * - die (um)
     - 2775.4 x 1746.4
     - 2747.0 x 1727.5
   * - utilization at floorplan, placed
     - 46.9%, 54.2%
     - 47.0%, 53.9%
   * - WNS, TNS at global placement (ns)
     - -1.36, -46
     - -0.79, -12.0
   * - WNS, TNS after repair and detailed placement (ns)
     - -0.229, -2.84
     - -0.06, -0.19
   * - failing setup endpoints
     - 35
     - 7
   * - scan chains (flops)
     - 1,378 to 1,379 (0 to 6), 43 (7)
     - 1,345 to 1,346 (0 to 6), 43 (7)

Both runs meet the goal of a placed WNS of -0.35 ns or better. The first
placement attempt stalled in detailed placement because the channel
blockages, capped at 40% density, were read as solid, so about 4,500 cells
had nowhere to go. The channels are now soft blockages with the same cap.

The remaining long paths, from ``3_detailed_place.rpt`` of ``place-pm9``:

.. code-block:: none

   Startpoint: u_ingest.head_beat[51]$_DFFE_PN_
   Endpoint: u_engine1.u_samples.done_word[18]$_DFFE_PP_
   ...
   -0.06   slack (VIOLATED)

This is the opening of a pair. The ingest's head beat selects the pair's two
offsets, the sample buffer subtracts them and adds the first step to get the
first ring word, about 20 gate levels in all plus the wire across the die to
engine 1. In ``place-pm10`` the worst paths ran from ``fetch_word`` to
``write_word`` through the ring-full comparison (about 28 gate levels). Both
are single-cycle paths in the sample buffer and are the first RTL change to
make if the clock tree and routing take the margin away, by a pipeline stage
on the pair-opening arithmetic.

Not checked here: the clock tree, hold (-0.61 ns with ideal clocks, mostly
SRAM data inputs, repaired after the tree), routing and the power grid's
drop. Engine 1's ACS was placed north of mid-height, because the global
placer rejects a region on a core that holds placement blockages
(GPL-0305), so the ACS region of the floorplan is not built yet.
