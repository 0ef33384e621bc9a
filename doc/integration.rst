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

Power
-----

The block's supply pins are TopMetal1 straps of ``VDD`` and ``VSS``. The chip
must cross them with TopMetal2 straps at a pitch of 200 um or less and drop a
via stack at every crossing: the block's IR-drop figure is computed with its
feed points at those crossings (231 on ``VDD`` and 226 on ``VSS``). The
block's 3% static drop per rail is its own share. The chip's TopMetal2 grid
and bumps add their own drop on top, so the chip's budget for the supply
must hold both.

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

``make views`` builds the hand-off views of every revision and of the
grade, each from its own routed database, in ``build/views/a0``,
``build/views/b``, ``build/views/c`` and ``build/views/dpd_135``:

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
