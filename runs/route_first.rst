Clock trees, routing and the first sign-off
===========================================

These runs took the placed design on through the clock trees, global and
detailed routing, fill and the GDS, and then through the sign-off command.
Each stage reads the database of the one before, and the whole flow from the
synthesized netlist to the GDS runs in under a minute on eight cores.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - time (s)
   * - floorplan and power grid
     - ``floorplan``, ``pdn``
     - 1
   * - placement, scan and spares
     - ``place``
     - 9
   * - clock trees and repair
     - ``cts``
     - 8
   * - global route, repair, added spares, antennas
     - ``grt``
     - 5
   * - detailed route
     - ``route``
     - 5
   * - fill and final database
     - ``final``
     - 2
   * - GDS merge
     - ``gds``
     - 6
   * - picture
     - ``picture``
     - 3
   * - layout checks (floorplan, spares, clocks, feeds)
     - ``layout-checks``
     - 60
   * - whole sign-off, eight cores
     - ``signoff run signoff/dpd.toml -j 8``
     - 1,510

First routed layout
-------------------

The first layout (route-01) came from the netlist of 29,194 cells, before the
capture read data was registered at the SRAMs. The tree met setup with room at
once, and routing closed without overflow against the real capacity. The
design description did not exist yet, so the sign-off command ran only the
layout, timing and decks groups with structure and crossings, from a stand-in
description outside the repository. Seventeen checks passed. Two failed:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 280 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
                scan_in[1], scan_in[3], scan_in[4], scan_in[8]

* The sign-off configuration had no crossing entries. One was written for each
  scheme of the plan: the two reset synchronizers, each domain's copy of the
  other's reset, the arm toggle and overflow flag, the Gray pointers with
  three stages, and the FIFO words as a qualified crossing.
* The netlist leaves the scan inputs unread, so placement gave them no port
  buffer, and the chains were tied straight to the pins. The scan stitching
  now puts a port buffer on such an input first.

The spare check on the routed DEF failed as well. A leaf buffer of the tree
that clocks two spare flops, and a buffer of the repair after global routing,
lay 133 and 118 um from the nearest group, because the spare grid is laid at
placement and only covers the cells that exist then. The global-route stage
now gives every cell that the tree and the repairs left out of reach a small
group of its own, whose flop takes a clock leaf with room and a place on the
chain of its nearest register (five groups on the current netlist). Limiting
the span of the tree's leaf clusters to 100 um was tried instead. It still
left a trunk buffer 224 um out, and it raised the routed skew of ``clk`` from
0.149 to 0.251 ns at the slow corner.

Whole sign-off
--------------

The second layout (route-02) came from the netlist of 29,991 cells with the
registered capture read data. The first whole run failed three checks:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail unlisted/shift: 3712 crossings with no [[crossing]] entry:
                fb_rst_n (asynchronous) to u_fb_reset.stages[1] (fb_clk),
                rst_n (asynchronous) to u_summer.valid_15 (clk)
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst load_slew8906/X 9 (at most 8)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dpd

* A reset port that a crossing entry names counts as asynchronous in every
  mode, and in ``shift`` ``test_mode`` takes it to every flop. The entry for
  ``shift`` is now of its own, taken on its reason: the tester holds both
  resets inactive while the chains shift.
* The spare flops that the global-route stage adds took the reset and
  enable nets of their nearest register, two of which already drove eight
  pins. They now take those of the nearest register whose nets have room. The
  routed stages also fail on any pin over the slew, capacitance or fanout
  limits, which they only reported before. Run on the old global-route
  database, the routed stage stopped with ``FLOW ERROR: 2 pins over the slew,
  capacitance or fanout limits``.
* The run record is written by a run with ``--record``.

The third layout (route-03) carries both fixes. Its whole run, with
``--record``, ended in ``SIGNOFF PASS dpd: 29 passed`` and wrote the first
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
     - route-03
   * - worst setup, sign-off (ns)
     - +0.388
     - +1.021
     - +1.028
   * - worst hold, sign-off (ns)
     - +0.034
     - +0.057
     - +0.058
   * - skew of ``clk`` at the slow corner, routed (ns)
     - 0.198
     - 0.149
     - 0.143
   * - overflow over the adjusted capacity (tracks)
     - 34
     - 1
     - 1
   * - router markers, sign-off
     - 0
     - 0
     - 0
   * - standard-cell area (mm2)
     - 0.534
     - 0.545
     - 0.545
   * - static drop (%)
     - 0.080
     - 0.075
     - 0.075
   * - checks failed
     - crossings, electrical
     - crossings, electrical, record
     - none

Not checked or still open
-------------------------

* The router of the flow leaves 33 markers where the output ports meet the
  notch, which it takes for an obstruction. The sign-off router check and
  DRC find nothing there, and the routed stage counts these apart and fails
  on any other marker.
* The worst hold slack is thin, at the fast corner with minimum RC. The
  routed stages keep a hold margin of 0.1 ns on the nominal wires, and about
  0.04 ns of it is lost between global routing and sign-off.
* The decks ran without the density rules, and no metal fill was drawn.
* Skew and insertion delay are held by the project's own check on nominal
  extracted wires. The sign-off clocks check passed on its own figures
  (skew 0.136 ns, port skew 0.079 ns on route-03).
