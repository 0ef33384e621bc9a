Placement order and the packet queue
====================================

These runs settled the order of the placement stage and showed how far the
result moves with the placer's seed. All ran on the netlist of 29,194 cells
and 3,409 flip-flops.

Causes
------

* Legalization moved cells up to 195 um. The buffers that the timing-driven
  placer adds for its own repair are put where the net needs them, some in
  the notch and some on an SRAM, and legalization then pushes them and their
  neighbours away. The worst slack went from -0.343 ns after the first
  placement to -0.455 ns after legalization.
* The spare grid was laid before the repair buffers existed, so a buffer on
  the long scan input nets ended 186 um from any spare group.
* The same repair strings buffers one after another on the reset and scan
  enable nets: one spare flop's reset passed through 41 buffers.

Fixes
-----

* A second, incremental timing-driven placement follows the port buffers and
  the first repair, with the port buffers held at their pins.
* The reset and scan enable trees are then taken apart and built again for
  load and slew: 757 buffers out, at most 11 levels after.
* The chains are stitched and the spares laid last, on the final places. A
  spare flop joins the chain of its nearest flop, ahead of it, so that no
  chain end moves.
* A placement blockage covers the notch.

Results
-------

Each variant below leaves one decision out of the final flow. Each ran with
four seeds of the placer (worst setup slack in ns, then overflow in tracks
over the adjusted capacity).

.. list-table::
   :header-rows: 1

   * - variant
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - final
     - -1.170, 953
     - -0.146, 15
     - -0.085, 7
     - +0.015, 3
   * - no second placement
     - -0.461, 297
     - -0.161, 3
     - -0.538, 2
     - -0.246, 0
   * - no index register region
     - -0.324, 2,323
     - -1.248, 2,296
     - -0.195, 6
     - -0.911, 1,424
   * - read registers not held
     - -0.347, 1,897
     - -2.177, 1,911
     - -0.282, 1,141
     - -1.590, 1,722
   * - table and capture gaps 20 um
     - -1.842, 667
     - -0.582, 347
     - -0.588, 11
     - -0.515, 836

The flow uses seed 2: -0.146 ns against the goal of -0.43 ns, 1.206 ns in
total, 15 tracks of overflow. Every failing endpoint is in the response queue:

.. code-block:: text

   -0.146 u_capture.g_ram[3].u_ram.u_macro/A_DOUT[31] -> u_packet.queue[1][31]/D
   -0.122 u_capture.g_ram[3].u_ram.u_macro/A_DOUT[30] -> u_packet.queue[2][30]/D

The packet queue
----------------

With seed 1 the packet unit settles east, beside the summer, and the worst
path becomes the queue's own control:

.. code-block:: text

   -1.170 u_packet.skid_count[0]/Q -> u_packet.queue[0][28]/D
   -0.844 rsp_ready -> u_packet.queue[1][30]/D

The queue takes the capture read data, whose pins for one bit span 1,230 um
of the capture channel, and ``rsp_ready`` from the south edge, about 2 mm
away, each in one cycle with gates in between. It can sit near one of them
only, and the placer settles it by chance. A register on the capture read
data at the SRAMs would free the queue to sit by the response port. Until the
RTL has one, the seed stays at 2, and each new netlist needs the four draws
again. The register was added before the RTL freeze, and the four draws on
the frozen netlist are in *Placer seeds on the frozen netlist*.

Not checked
-----------

* Hold is reported with ideal clocks only. Clock trees, routing and DRC were
  not run.
* The "no second placement" run with seed 4 first stopped because the router
  wrote no congestion report when nothing overflowed; the flow now reads a
  missing report as no overflow, and the figure is from the run after that.
