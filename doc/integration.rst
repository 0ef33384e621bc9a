DPD integration notes
=====================

The chip holds two instances of ``dpd``, one in each transmit path, each
between crest-factor reduction and the DAC interface. Two revisions are
handed over: A0, and B, a metal-only stepping of A0's routed database. This
note lists what chip integration must provide and what it receives.

Placement at the chip level
---------------------------

* The block's outline is an L. The DAC interface block sits in the notch at
  the north-east corner, beside its pads, and abuts the block there.
* ``tx_out_i`` leaves on the notch's south edge, ``tx_out_q`` and
  ``tx_out_valid`` on its west edge. The outputs are timed against a 10 fF
  load and 3.1 ns of the period outside the block, which assumes that the
  DAC interface registers them right at the abutment.
* ``tx_in_*`` enters on the west edge and may come from across the die: the
  block leaves 4.3 ns of the period to the source and its wire.
* Configuration, responses, feedback, clocks, resets and test pins are on
  the south edge.
* Signals use Metal1 to Metal5 inside the block. Chip wires may cross the
  block on TopMetal2 only.
* A0 and B have the same outline, pins, abstract and placement, and every
  layer below Metal1 is the same in both, so B drops into A0's place in the
  chip database.

Differences of revision B
-------------------------

B changes two things that are seen at the ports, both specified in *DPD
interface specification* (sections Magnitude and index, and Saturation
flag):

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B
   * - table index
     - ``mag >> 1``
     - ``min(255, (mag >> 1) + (mag & 1))``, rounded
   * - status word 0, bit 7
     - always 0
     - sticky saturation flag, cleared by ``rst_n`` and by the READ_STATUS
       that reports it
   * - registers
     - 
     - one flop added from the spares for the flag, ``queue[1][7]`` of the
       response queue takes it

Everything else, the latency of 17 cycles included, is the same. Firmware
that reads bit 7 must know which revision it runs on.

Differences of revision C
-------------------------

C keeps B's function and adds two SWAP header fields and a status bit,
specified in *DPD interface specification* (section SWAP fields, revision
C):

.. list-table::
   :header-rows: 1

   * - item
     - B
     - C
   * - SWAP header bits 1:0
     - ignored
     - bit 1 ``enter_bypass`` enters bypass and keeps the bank; bit 0
       ``truncate`` selects A0's index for the set made active by a SWAP
       that ends bypass
   * - table index
     - rounded
     - rounded after reset; ``mag >> 1`` while the index mode is 1
   * - status word 0, bit 9
     - always 0
     - index mode
   * - registers
     - 
     - two flops added from the spares: the index mode, and one stage of
       ``bypass`` ahead of ``table_bypass``

Firmware that writes the SWAP header's other bits as zero sees B's
behaviour. Firmware that changes the mode after its first SWAP enters
bypass first, writes the new set and leaves bypass with the new mode.

The LEF of C equals B's byte for byte. The timing models differ from B's
only in delays: the largest change is 15 ps at the slow corner, on the
clock-to-output of ``rsp_data``, whose wires lie beside the rerouted nets.
No arc or pin was added or removed. The stand-alone SDCs carry C's own
clock arrivals.

The 135 MHz grade
-----------------

The grade ``dpd_135`` runs both clocks at 7.407 ns (135 MHz) and drops into
A0's place: its outline, notch, pin shapes, pin order and feed points are
A0's, and sign-off's ``frozen`` check keeps them against A0's routed DEF.
Its function is B's, status bit 7 included. Everything inside the outline
is its own layout, so its database, netlist and test patterns are its own.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B
     - ``dpd_135``
   * - period of ``clk`` and ``fb_clk``
     - 8.695 ns
     - 8.695 ns
     - 7.407 ns
   * - port budgets
     - as specified
     - A0's
     - A0's, in ns
   * - crossing and reset bounds
     - 8.695 ns
     - 8.695 ns
     - 7.407 ns, in both modes
   * - function
     - A0
     - B
     - B
   * - ``clk`` arrival at the slow corner, sign-off's mean
     - 1.706 ns
     - 1.706 ns
     - 1.524 ns
   * - ``fb_clk`` arrival at the slow corner, sign-off's mean
     - 1.242 ns
     - 1.242 ns
     - 1.039 ns
   * - SRAM clock pins
     - within the registers' spread
     - as A0
     - about 0.37 ns ahead of the registers
   * - power of the workload run
     - 78.6 mW at 115 MHz
     - 78.6 mW at 115 MHz
     - 91.4 mW at 135 MHz
   * - static IR drop
     - 0.111%
     - 0.111%
     - 0.137%
   * - abstract
     - 
     - A0's
     - same size and the same 193 pin shapes as A0's; obstructions and
       antenna figures differ

The chip's tree must be balanced for the grade separately, since its
insertion differs from A0's. The grade's views are in
``build/views/dpd_135``.

Revision D
----------

D is revision C's function at lower power, laid out anew on all layers in
A0's slot. It keeps A0's outline, notch, pin shapes, pin order and feed
points, which sign-off's ``frozen`` check holds against A0's routed DEF, and
C's function at every port in every cycle (*DPD interface specification*,
section Revision D). The chip takes it in C's place. Everything inside the
outline is its own layout, so its database, netlist and test patterns are
its own.

.. list-table::
   :header-rows: 1

   * - item
     - C
     - D
   * - function, ports, budgets, latency, reload bound
     - 
     - C's
   * - power of the workload run
     - 78.6 mW (80.15 mW with the SRAM state count)
     - 60.81 mW, with the SRAM state count
   * - static IR drop
     - 0.111%
     - 0.100%
   * - ``clk`` arrival at the slow corner, sign-off's mean
     - 1.706 ns
     - 1.631 ns
   * - ``fb_clk`` arrival at the slow corner, sign-off's mean
     - 1.242 ns
     - 0.824 ns
   * - SRAM clock pins
     - within the registers' spread
     - within the registers' spread
   * - clock gates
     - 18
     - 53, held open in test mode
   * - scan chains
     - nine, from A0's layout
     - nine, of D's own 4,106 flops
   * - abstract
     - A0's
     - same size and the same 193 pin shapes as A0's; obstructions and
       antenna figures are D's own

The timing models differ from C's in every delay, since the layout is new,
but not in their pins, arcs or constraints. The input ``cfg_valid`` now also
opens the clock gate of the configuration input register, with +2.68 ns of
setup slack at the slow corner within its budget. The chip's tree must be
balanced for D separately, since its insertion differs from C's. D's views
are in ``build/views/dpd_d``.

Revision D1
-----------

D1 is a metal-only stepping of D's routed database, and the chip takes it in
D's place. Every layer below Metal1 is D's, as are the outline, pins,
abstract, placement and clock trees, so D1 drops into D's place in the chip
database. It fixes the erratum below (*DPD interface specification*, section
Revision D1). Its views are in ``build/views/dpd_d1``.

.. list-table::
   :header-rows: 1

   * - item
     - D
     - D1
   * - function at the ports
     - C's
     - C's, with the feedback buffer's rule at a feedback reset
   * - FIFO storage words
     - cleared by the feedback reset
     - no reset
   * - FIFO entry gate enables
     - write decode
     - forced low by ``fb_rst_n`` at its pin
   * - cells
     - D's
     - D's, with 29 spares connected
   * - power of the workload run
     - 60.81 mW, with the SRAM state count
     - 60.81 mW, with the SRAM state count
   * - scan chains and test patterns
     - D's
     - D's chains; the storage flops' ``RESET_B`` pins are tied high

Note that ``fb_rst_n`` now also reaches the eight FIFO entry clock gates'
enables directly, ahead of its synchronizer. Sign-off lists this path as a
crossing taken on its reason: the fall forces the enables low, and at the
rise the write side is still held in reset, so no enable moves.

Steppings of dpd5, dpd_e and the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dpd5_1``, ``dpd_e1`` and ``dpd_135_1`` make D1's change on ``dpd5``,
``dpd_e`` and the 135 MHz grade, and replace them. Each is a metal-only
stepping of its base's routed database, so its cell, outline, pins,
abstract, placement, clock trees and every layer below Metal1 are the
base's, and it drops into the base's place. Its function is the base's with
the feedback buffer's rule at a feedback reset (*DPD interface
specification*, section Revision D1). Its views are in
``build/views/dpd5_1``, ``build/views/dpd_e1`` and ``build/views/dpd_135_1``.

.. list-table::
   :header-rows: 1

   * - item
     - ``dpd5_1``
     - ``dpd_e1``
     - ``dpd_135_1``
   * - base, cell
     - ``dpd5``, ``dpd5``
     - ``dpd_e``, ``dpd``
     - ``dpd_135``, ``dpd``
   * - spares connected
     - 30
     - 25
     - 28
   * - power of the workload run
     - 92.87 mW (``dpd5``: 92.86 mW)
     - 62.12 mW, with the SRAM state count (``dpd_e``: 62.11 mW)
     - 91.41 mW at 7.407 ns (the grade: 91.41 mW)
   * - scan chains and test patterns
     - the base's chains; the storage flops' ``RESET_B`` pins are tied high
     - as ``dpd5_1``
     - as ``dpd5_1``

As on D1, ``fb_rst_n`` also reaches the eight FIFO entry clock gates'
enables directly, ahead of its synchronizer, and sign-off lists the path as
a crossing taken on its reason.

Erratum: feedback buffer at a feedback reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0, B, C, the 135 MHz grade, ``dpd5``, D and ``dpd_e`` clear the feedback
FIFO's words when ``fb_rst_n`` falls, while the core domain can still read
them for two or three ``clk`` edges. A cleared word reads as a sample of zero
with tag 0, and a capture whose toggle is 0 counts it. The toggle is 0 after
a second ARM_CAPTURE that follows a feedback reset. A feedback buffer whose
last samples meet the reset can therefore end DONE with its last sample read
as zero, or ABORTED with a count up to two below or up to two above the
samples received. The bench's run ``fb_reset_edge`` shows it on the RTL of
every one of these levels (24 of its 42 buffers off D1's rule), and on D's
routed netlist. D1 and the steppings ``dpd5_1``, ``dpd_e1`` and
``dpd_135_1``, which replace ``dpd5``, ``dpd_e`` and the grade, fix it.

Firmware on these levels must take a feedback buffer as valid only if
READ_STATUS showed it DONE before ``fb_rst_n`` was asserted. A buffer that
was FILLING when the feedback reset came must be discarded and captured
again, whatever state and count it shows afterwards. The output buffer is
not affected.

Derivative dpd5
---------------

``dpd5`` is revision C's function at five memory terms, for a chip whose
power amplifier needs a longer memory. Its top module and cell are named
``dpd5``, so one chip library can hold it beside ``dpd``. It is laid out
anew in an L of its own, so it does not drop into A0's place, and its
database, netlist, abstract and test patterns are its own. The terms, the
tables, the reload bound and the status word are specified in *DPD
interface specification* (section Derivative dpd5).

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - ``dpd5``
   * - cell and top module
     - ``dpd``
     - ``dpd5``
   * - box of the L
     - 2,490.72 x 1,542.24 um
     - 3,317.76 x 1,319.22 um
   * - notch at the north-east corner
     - 830.40 x 616.14 um, inner corner at (1,660.32, 926.10) um
     - 1,105.92 x 529.20 um, inner corner at (2,211.84, 790.02) um
   * - area of the L
     - 3,329,645 um2
     - 3,791,602 um2
   * - terms
     - 4
     - 5, with ``x[n-3] G3(i[n-3])`` added and the cross term in table 4
   * - tables
     - 4, 1,024 entries
     - 5, 1,280 entries
   * - full reload
     - 1,100 cycles at most
     - 1,356 cycles at most (1,284 in the bench)
   * - status word 0, bits 18:16
     - 4
     - 5
   * - SRAMs
     - 8
     - 9
   * - power of the workload run
     - 78.6 mW at 115 MHz
     - 92.9 mW at 115 MHz
   * - static IR drop
     - 0.111%
     - 0.206% (``VSS``), 0.119% (``VDD``)
   * - feed points on ``VDD`` and ``VSS``
     - 231 and 226
     - 263 and 230
   * - ``clk`` arrival at the slow corner, sign-off's mean
     - 1.706 ns
     - 1.329 ns
   * - ``fb_clk`` arrival at the slow corner, sign-off's mean
     - 1.242 ns
     - 0.877 ns

The block is 827.04 um wider and 223.02 um lower than A0. The notch is
275.52 um wider and 86.94 um lower, so the DAC interface block must fit in
529.20 um of height there.

Pins
~~~~

Every pin keeps its edge, layer and shape from A0, and only ``clk`` leaves
its group. Positions are pin centres in um, from the routed DEF of each
layout.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - A0
     - ``dpd5``
   * - ``tx_in_i``, ``tx_in_q``, ``tx_in_valid`` (33)
     - west
     - y 244.02 to 418.74
     - y 310.38 to 502.32
   * - ``tx_out_i`` (16)
     - notch, south edge
     - x 1,720.32 to 1,810.56
     - x 2,271.84 to 2,362.08
   * - ``tx_out_q``, ``tx_out_valid`` (17)
     - notch, west edge
     - y 942.06 to 1,038.24
     - y 842.52 to 938.70
   * - ``clk``
     - south
     - x 2,321.28, between ``fb_rst_n`` and ``rst_n``
     - x 1,471.68
   * - configuration, responses, feedback, ``fb_clk``, resets and test
       (124)
     - south
     - x 1,703.52 to 2,447.52
     - x 2,395.68 to 3,133.92

* ``clk`` sits in the gap between the lower row's second and third tables,
  924 um west of the next south pin (``rsp_ready``). The chip's clock must
  be routed to that point. ``rst_n`` and the test pins close up the slot
  that ``clk`` had in A0's group.
* ``tx_out_q`` and ``tx_out_valid`` lie 52.5 to 148.7 um above the notch
  corner at a pitch of about 6 um (A0: 16.0 to 112.1 um). The floorplan
  keeps them within 190 um of the corner.
* Signal pins are 0.3 x 1.0 um, on Metal2 on the south edges and Metal3 on
  the west edges. The abstract has 193 pins, the 191 signal bits and the
  ``VDD`` and ``VSS`` straps on TopMetal1, and obstructions on OVERLAP and
  on Metal1 to Metal5 with their vias over the L alone, so the notch stays
  free. Chip wires may cross the block on TopMetal2 only, as on A0.

What stays the same
~~~~~~~~~~~~~~~~~~~

* Ports. The 191 signal bits of ``dpd``, with the same names, widths and
  directions. The view checks hold the Liberty, LEF and netlist of ``dpd5``
  to them.
* Clocks and resets. ``clk`` and ``fb_clk`` at 8.695 ns (115 MHz),
  asynchronous to each other, with the reset rules of A0.
* Constraints. A0's ``func`` and ``shift`` constraints, with the same port
  budgets, loads, uncertainty and derates. Only the clock arrivals written
  into the stand-alone SDCs are dpd5's own.
* Latency. 17 cycles, in bypass too.
* Scan. Nine chains, ``scan_in[7:0]``/``scan_out[7:0]`` on ``clk`` and
  ``scan_in[8]``/``scan_out[8]`` on ``fb_clk``, of 338 to 503 flops. The
  test patterns must be generated from dpd5's netlist.
* Supply. The chip's TopMetal2 straps cross the block's TopMetal1 straps
  at a pitch of 200 um or less with a via stack at every crossing, as
  described in section Power.

Clock insertion and models
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's tree must be balanced for ``dpd5`` separately, since its
``clk`` arrives 0.39 ns earlier than A0's at the slow corner (mean 1.330
against 1.717 ns). Arrivals in ns from the clock port, measured as for A0
(section Clock insertion delay):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean
     - early / late
   * - ``clk``
     - slow
     - 1.330
     - 1.263 / 1.396
   * - ``clk``
     - typical
     - 0.840
     - 0.798 / 0.882
   * - ``clk``
     - fast
     - 0.559
     - 0.531 / 0.587
   * - ``fb_clk``
     - slow
     - 0.881
     - 0.831 / 0.918
   * - ``fb_clk``
     - typical
     - 0.556
     - 0.521 / 0.576
   * - ``fb_clk``
     - fast
     - 0.368
     - 0.349 / 0.385

Worst slack inside the block in each model's session, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - ``func``
     - 1.028 / 0.372
     - 2.678 / 0.206
     - 3.206 / 0.101
   * - ``shift``
     - 6.510 / 0.358
     - 7.423 / 0.190
     - 7.912 / 0.101

The views are in ``build/views/dpd5`` and are named after the cell:
``dpd5.gds``, ``dpd5.lef``, ``dpd5.v``, ``dpd5_CORNER.spef``,
``dpd5_MODE_CORNER.sdc`` and ``dpd5_MODE_CORNER.lib``. The GDS top cell,
the LEF macro and the Liberty cell are ``dpd5``, and each Liberty library
is named after its file. All 58 view checks pass: ports and arcs of the six
models, clock to ``tx_out_valid`` falling from slow to fast, the
abstract's ports, layers, supplies and obstructions, and the six
stand-alone SDCs, which keep every port's slack within 0.5 ps.

Where the figures come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Box, notch and pins. The ``DIEAREA`` and ``PINS`` of dpd5's routed DEF
  and of A0's, with the areas computed from them.
* Terms, tables, reload bound and status. *DPD interface specification*,
  section Derivative dpd5.
* Power, IR drop, feed points, sign-off's mean arrivals, and the reload
  of 1,284 cycles and the latency of 17 cycles measured by the bench. The
  whole sign-off run of this layout, whose input digests equal those of
  its routed DEF, GDS and synthesized netlist. Power is that of the
  workload run in ``func`` at the typical corner. Every check of that run
  passed or did not apply, except the record of its figures, which has no
  row for dpd5 yet.
* Arrivals, model slacks, abstract and checks. ``make views``, which built
  the views of all five layouts. A0's, B's, C's and the grade's
  ``SHA256SUMS`` were the same before and after dpd5 was added.
* Scan chains. The chain list written by dpd5's placement.
* A0's figures. The sections above.

Power
-----

The block's supply pins are TopMetal1 straps of ``VDD`` and ``VSS``. The chip
must cross them with TopMetal2 straps at a pitch of 200 um or less and drop a
via stack at every crossing: the block's IR-drop figure is computed with its
feed points at those crossings (231 on ``VDD`` and 226 on ``VSS``). The
block's 3% static drop per rail is its own share. The chip's TopMetal2 grid
and bumps add their own drop on top, so the chip's budget for the supply
must hold both.

Power with glitches
~~~~~~~~~~~~~~~~~~~

Sign-off's power figures price zero-delay activity and count no glitch.
With the typical delays of each routed netlist, the workload run draws the
figures below, which the chip's power budget should take. Most of the
excess is in the multipliers' products, and none in the SRAMs or the clock
trees. The figures hold for the simulator's inertial delays, which drop
pulses shorter than a cell's delay; no upper bound was measured (run record
*Timed gate-level simulation and glitch power*).

.. list-table:: Workload run at the typical corner, mW
   :header-rows: 1

   * - level
     - sign-off
     - glitch excess
     - with glitches
     - cut against C with glitches
   * - A0, B, C
     - 78.60 to 78.64
     - 14.19 to 14.21
     - 92.79 to 92.84
     - 
   * - ``dpd_135``
     - 91.40
     - 15.88
     - 107.28
     - 
   * - ``dpd5``
     - 92.86
     - 19.93
     - 112.79
     - 
   * - D
     - 60.81
     - 14.96
     - 75.77
     - 18.4%
   * - ``dpd_e``
     - 62.11
     - 16.62
     - 78.73
     - 15.2%
   * - D1
     - 60.81
     - 14.96
     - 75.77
     - 18.4%

The goal of 62.9 mW was set as 20% below C's 78.6 mW without glitches. D,
``dpd_e`` and D1 miss it by these figures, and the last column gives each
one's cut against C's own 92.82 mW with glitches, which is 15% to 18% rather
than 20%.

Metal fill and density
----------------------

The block carries no metal fill and no fill on Activ or GatPoly, only the
kit's filler cells in the rows. The density rules were not run on the block.
Fill is left to the chip, and density is checked on the chip's GDS after
fill, with the block in place.

Clocks and resets
-----------------

* ``clk`` and ``fb_clk`` run at 115 MHz. They are asynchronous to each other;
  ``fb_clk`` comes from the observation receiver of the same path.
* Port budgets count from the mean clock arrival at the block's registers,
  given below for each revision and corner, so the chip's clock tree can be
  balanced to it.
* ``rst_n`` and ``fb_rst_n`` may be asserted at any time. Each must be held
  low for at least 8 cycles of the slower of the two clocks, with both clocks
  running. They may be driven from one chip reset or apart.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the mean arrival of each clock at the block's registers, and
the early and late arrival at the register nearest that mean, in ns from the
clock port with ``sg13g2_buf_4`` driving it, with the 5% derates of the
constraints. The hand-off SDCs use the late figure for ``-max`` budgets and
the early one for ``-min`` budgets, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - A0 mean
     - A0 early / late
     - B mean
     - B early / late
   * - ``clk``
     - slow
     - 1.717
     - 1.631 / 1.803
     - 1.718
     - 1.632 / 1.804
   * - ``clk``
     - typical
     - 1.117
     - 1.061 / 1.173
     - 1.117
     - 1.061 / 1.173
   * - ``clk``
     - fast
     - 0.766
     - 0.728 / 0.804
     - 0.766
     - 0.728 / 0.804
   * - ``fb_clk``
     - slow
     - 1.246
     - 1.184 / 1.308
     - 1.246
     - 1.184 / 1.309
   * - ``fb_clk``
     - typical
     - 0.812
     - 0.771 / 0.852
     - 0.812
     - 0.771 / 0.852
   * - ``fb_clk``
     - fast
     - 0.564
     - 0.536 / 0.592
     - 0.564
     - 0.536 / 0.593

The stepping left the clock trees alone, so the chip's tree can be balanced
once for both revisions. B's figures differ by 1 ps where another register
lies nearest the mean. On A0 at the slow corner, sign-off's own extraction
gives a mean arrival of 1.706 ns on ``clk`` and 1.242 ns on ``fb_clk``.

Test
----

Scan runs at 25 MHz with ``test_mode`` high and ``scan_en`` switching. There
are nine chains: ``scan_in[7:0]``/``scan_out[7:0]`` on ``clk`` and
``scan_in[8]``/``scan_out[8]`` on ``fb_clk``. In functional use
``test_mode`` and ``scan_en`` must be tied low. B keeps A0's chains in
A0's order. Its logic differs, so its test patterns are generated from B's
netlist.

Views
-----

``make views`` builds the hand-off views of every revision, of the grade
and of ``dpd5``, each from its own routed database, in ``build/views/a0``,
``build/views/b``, ``build/views/c``, ``build/views/dpd_135`` and
``build/views/dpd5``. The files are named after the cell, ``dpd`` below and
``dpd5`` for the derivative:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dpd.gds``
     - layout, with the kit's cells and SRAM layouts merged
   * - ``dpd.v``
     - routed netlist
   * - ``dpd.lef``
     - abstract
   * - ``dpd_CORNER.spef``
     - parasitics of the routed layout at the corner
   * - ``dpd_MODE_CORNER.sdc``
     - stand-alone constraints of the mode (``func`` or ``shift``) at the
       corner
   * - ``dpd_MODE_CORNER.lib``
     - timing model of the mode at the corner
   * - ``SHA256SUMS``
     - digest of every file above

The corners are sign-off's: ``slow_1p08V_125C`` with maximum RC,
``typ_1p20V_25C`` and ``fast_1p32V_m40C`` with minimum RC, the SRAMs taking
their ``fast_1p32V_m55C`` view at the fast corner. Each SPEF is one
extraction of the routed layout with the kit's via resistance, and the slow
and fast files differ from it only in the capacitance unit (1.12 and
0.88 pF), as sign-off derives its corners.

Using the views
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - files
   * - chip timing in function
     - ``dpd_func_CORNER.lib``
   * - chip timing in scan shift
     - ``dpd_shift_CORNER.lib``
   * - flat timing of the block's netlist
     - ``dpd.v``, ``dpd_CORNER.spef`` and ``dpd_MODE_CORNER.sdc`` of one
       corner
   * - chip placement, routing and GDS merge
     - ``dpd.lef``, ``dpd.gds``

A timing session must load one corner only: with several loaded, a fast
model can take the slow clock-to-output and hide hold misses at the chip.

The SDCs source nothing. Each holds the clocks, case analysis, derates,
loads, port budgets and exceptions of its mode, with the clock arrival of
its corner written in as figures, and sets the clocks propagated. Timed on
the hand-off netlist and SPEF alone, every port keeps the slack that the
project's constraints give it within 0.5 ps. The crossing exceptions name
every register of a clock, so an SDC constrains the netlist, never a model
instance; with the models the chip's own constraints apply.

Each model was written with the SDC of its mode and corner less
``set_driving_cell``, so the chip's driver is not counted twice. Its arcs
are nominal, and the chip applies its own derates to the cell. Worst slack
inside the block in each model's session, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - A0 setup / hold
     - B setup / hold
     - ``dpd_135`` setup / hold
   * - ``func``
     - slow
     - 1.065 / 0.377
     - 0.648 / 0.375
     - 0.206 / 0.315
   * - ``func``
     - typical
     - 2.922 / 0.234
     - 2.922 / 0.234
     - 1.899 / 0.190
   * - ``func``
     - fast
     - 3.494 / 0.136
     - 3.494 / 0.136
     - 2.314 / 0.107
   * - ``shift``
     - slow
     - 6.616 / 0.377
     - 6.616 / 0.375
     - 5.125 / 0.315
   * - ``shift``
     - typical
     - 7.481 / 0.234
     - 7.481 / 0.234
     - 6.083 / 0.170
   * - ``shift``
     - fast
     - 7.951 / 0.136
     - 7.951 / 0.136
     - 6.605 / 0.093

In the shift models ``scan_en`` and ``scan_in[7:0]`` have setup and hold
arcs to ``clk``, ``scan_in[8]`` to ``fb_clk``, and ``scan_en`` also to
``fb_clk``, since it reaches chain 8. Each ``scan_out`` bit has an arc from
its clock. ``test_mode`` has no arc in either mode: it is held by case
analysis (0 in function, 1 in test) and must be static while the clocks run.
The function models have no arcs for ``scan_en`` either.

What is still estimated
~~~~~~~~~~~~~~~~~~~~~~~

* The slow and fast parasitics are the nominal extraction with scaled
  capacitance. Resistance is not scaled, as in sign-off.
* The SRAMs have no view at -40 C, and their -55 C view stands in at the
  fast corner.
* The models leave out the clock-crossing exceptions, which the model
  writer cannot carry. Their port arcs do not depend on them.
* The arcs of ``rst_n`` and ``fb_rst_n`` are setup arcs with the clock
  insertion taken off. The block bounds the resets by one period without
  clock latency, and the same bound put on the model is optimistic by about
  the insertion, so the chip must time the resets against the clock.

A0's and B's figures above come from ``make views`` on the layout of commit
536f95d, whose A0 identity is in ``runs/a0_identity.sha256``; Release 1.1
rebuilt both with the same digests. The grade's come from ``make views`` in
the Release 1.1 run (commit 72a8475). Its SDCs carry a mean ``clk`` arrival
of 1.531 ns and a ``fb_clk`` arrival of 1.041 ns at the slow corner.

Derivative dpd_e
----------------

``dpd_e`` is revision D's design for a later chip with a smaller slot. Its
top module and cell stay ``dpd``, with C's function at every port in every
cycle (*DPD interface specification*, section Derivative dpd_e), and its
views are named as A0's, in ``build/views/dpd_e``. It is laid out anew in an
L of its own, so it does not drop into A0's or D's place, and its database,
netlist, abstract and test patterns are its own.

.. list-table::
   :header-rows: 1

   * - item
     - D
     - ``dpd_e``
   * - box of the L
     - 2,490.72 x 1,542.24 um, 3,841,288 um2
     - 2,400.00 x 1,277.64 um, 3,066,336 um2
   * - notch at the north-east corner
     - 830.40 x 616.14 um, inner corner at (1,660.32, 926.10) um
     - 800.16 x 510.30 um, inner corner at (1,599.84, 767.34) um
   * - SRAMs
     - four tables and four 512x64 capture macros
     - four tables and two 1024x64 capture macros
   * - power of the workload run
     - 60.81 mW, with the SRAM state count
     - 62.11 mW, with the SRAM state count
   * - feed points on ``VDD`` and ``VSS``
     - A0's 231 and 226
     - 170 and 166 of its own
   * - ``clk`` arrival at the slow corner, mean
     - 1.631 ns, sign-off's
     - 1.303 ns, the views'
   * - ``fb_clk`` arrival at the slow corner, mean
     - 0.824 ns, sign-off's
     - 0.830 ns, the views'

Pins
~~~~

Every pin keeps its edge and layer as in A0, with new positions on the new
outline. Positions are pin centres in um, from the routed DEF.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - ``dpd_e``
   * - ``tx_in_i``, ``tx_in_q``, ``tx_in_valid`` (33)
     - west
     - y 244.02 to 418.74
   * - ``tx_out_i`` (16)
     - notch, south edge
     - x 1,659.84 to 1,750.08
   * - ``tx_out_q``, ``tx_out_valid`` (17)
     - notch, west edge
     - y 800.94 to 897.12
   * - ``clk``
     - south
     - x 1,460.16, just east of the table block
   * - configuration, responses, feedback, ``fb_clk``, resets and test
       (124)
     - south
     - x 1,631.04 to 2,368.80

``clk`` stands 171 um west of the next south pin, so the chip's clock must
be routed to that point.

Abstract and models
~~~~~~~~~~~~~~~~~~~

The abstract is 2,400.00 x 1,277.64 um with the 800.16 x 510.30 um notch,
193 pins and obstructions on OVERLAP and Metal1 to Metal5 with their vias
over the L alone. Chip wires may cross the block on TopMetal2 only. The
timing models keep D's pins, arcs and constraints, with ``dpd_e``'s own
delays: inside the block, setup keeps 0.357 ns at the slow corner in
``func`` and hold 0.103 ns at the fast corner in ``shift``. The chip's tree
must be balanced for ``dpd_e``, whose ``clk`` arrives 0.33 ns earlier than
D's at the slow corner.
