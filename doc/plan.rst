DPD block plan
==============

The block is the digital predistortion datapath of one transmit path of a
multicarrier GSM base-station transmitter. It sits between crest-factor
reduction and the DAC interface and runs at 115 MHz in IHP SG13G2. Each
output sample is the sum of ``NUM_TERMS`` complex products of a delayed input
sample and a gain read from a table that is indexed by a sample's magnitude.
The chip has two transmit paths and one instance of this block in each.

The block is implemented and signed off flat, as one level called ``dpd``.
Revision A0 is the full implementation. Revision B is a metal-only stepping
made by a script on A0's routed database, with its own sign-off
configuration.

What is seen at the ports, the packet commands, the status word and the reset
behaviour are specified in *DPD interface specification*. This note covers
the structure, the clocks, the floorplan and the budgets behind them.

The RTL is frozen at commit 49bc1b9, after the first full pass to GDS and
sign-off. A later RTL change needs a reason from a report, a review or a
failing test.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - envelope
     - ``dpd_envelope``
     - input register, I squared plus Q squared, square root, 9-bit
       magnitude register, index delay line
   * - sample delay
     - ``dpd_delay``
     - delay line that aligns each term's sample with its gain
   * - gain tables
     - ``dpd_table_ram`` x ``NUM_TERMS``
     - one two-port 512x32 SRAM each, read on port A, written on port B
   * - multipliers
     - ``dpd_cmul`` x ``NUM_TERMS``
     - pipelined complex multiply, 16-bit sample by 14-bit gain
   * - summer
     - ``dpd_summer``
     - sum of the products, round, saturate, bypass mux, output register
   * - capture
     - ``dpd_capture``, ``dpd_capture_ram``, ``dpd_fb_fifo``
     - four single-port 512x64 SRAMs, feedback clock-crossing FIFO
   * - packet unit
     - ``dpd_packet``
     - command decode, table write pipeline, swap, capture arm and readback,
       status, response register
   * - wrappers
     - ``dpd_clock_gate``, ``dpd_sync``, ``dpd_reset_sync``
     - clock gates, synchronizers and reset synchronizers

Pipeline
--------

Latency is the number of register stages from the ``tx_in_*`` pins to the
``tx_out_*`` pins, the SRAM's internal address register included. It is 17
in A0 and in B.

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - 0
     - input register
   * - 1-2
     - squares and their sum
   * - 3-6
     - square root
   * - 7
     - magnitude register, index to table 0 and the index delay line, bank
       and bypass sampled
   * - 8
     - SRAM address registered in the macro, all tables read for one output
       sample
   * - 9
     - SRAM read data register
   * - 10
     - half products of each real multiply
   * - 11
     - carry-save reduction, low half of the final add, carry registered
   * - 12
     - high half of the final add
   * - 13
     - carry-save sum of the products and the rounding carry
   * - 14
     - add of bits 27:12, carry registered
   * - 15
     - add of the top bits, clamp flags
   * - 16
     - clamp, bypass mux and output register, drives ``tx_out_*``

Two stages are fixed. The magnitude register drives the SRAM address pins
with no stage between them, and SRAM read data is registered at once. Tables
1 and 3 are read with the index delayed by one sample and table 2 with the
index delayed by two, so every term of one output sample reads its table in
the same cycle and one bank bit switches every table on the same sample.

The square root only needs ``isqrt(S >> 12)`` of the 19-bit value
``S >> 12`` (``S = I*I + Q*Q`` is at most 2^31), and values of 2^18 and
above clamp to 511, so the root is 9 bits and fits four stages of one bit
pair each with margin. A0 reads only ``mag[8:1]``. The ``mag[0]`` flop and the
last root step carry a keep attribute, because B's rounding change needs them
without new cells (design review R1), and a netlist check fails when they are
missing.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_table[k]``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - bit 8 of the address selects the bank; port A reads the active
       bank, port B writes the shadow bank
   * - ``u_capture[k]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - two hold 2,048 output samples, two hold 2,048 feedback samples, two
       samples a word

The wrappers tie the BIST pins inactive and ``A_DLY``/``B_DLY`` to 1 as the
datasheet asks. The two-port macro has no collision logic, and port A and
port B never address the same bank in one cycle, because SWAP waits for the
table write pipeline to drain. SRAM contents are not reset, so the block
starts in bypass.

All SRAM pins lie on the bottom edge in Metal2 and the supply pins run
upright on Metal4. The macros' clock-to-output time at the slow corner is
6.56 ns (two-port) and 6.42 ns (single-port) in the kit's Liberty, so both
the table and the capture SRAMs have their read data registered at the pins.
No stage holds a long carry chain: the multiplier and the summer keep their
sums in carry-save form across stage boundaries and split each final add
over two stages with the carry registered.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.695 ns (115 MHz)
     - everything except the feedback input and the FIFO write side
   * - ``fb_clk``
     - 8.695 ns, asynchronous to ``clk``
     - feedback input registers and FIFO write side

The FIFO holds 8 entries of 32 data bits and a capture tag bit, with Gray
pointers through two-flop synchronizers. It is written only during a
feedback capture. ARM_CAPTURE crosses into the ``fb_clk`` domain as a
toggle, and consecutive toggles are at least 16 core cycles apart, so with
``fb_clk`` running at its rated frequency the two-flop synchronizer sees each
one. Two toggles with no ``fb_clk`` edge between them cancel, so ``fb_clk``
must run from each ARM_CAPTURE header to its response header. Each entry carries the toggle
value that the write side held when it wrote it, and the read side drops
entries of an earlier capture. The pointer crossings are bounded by
``set_max_delay`` of one period, and the data words are a qualified crossing.

Both resets assert asynchronously and release through a reset synchronizer in
their own domain. Each domain also receives the other domain's reset through
a plain two-flop synchronizer and uses it as a synchronous clear of its side
of the FIFO and of the capture handshake. The clear is synchronous because an
asynchronous clear of the read pointer would change the FIFO's empty flag
inside the setup window of running capture logic, which no timing check
covers. The pointer synchronizers have three stages, one more than the
synchronizer of the other domain's reset. A reset clears its own side's
pointer at once, and the other side must stop reading or writing before the
cleared pointer reaches it, or it would take stale entries as new ones.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - held
   * - ``func``
     - ``constraints/dpd_func.sdc``
     - ``clk``, ``fb_clk`` at 8.695 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/dpd_shift.sdc``
     - ``clk``, ``fb_clk`` at 40 ns
     - ``test_mode`` = 1

In ``shift`` the scan enable is not held. It has an input delay of 30% of the
period, so its buffer tree is built and timed (design review R5). Every flop
is a scan flop. Eight chains run on ``clk`` and one on ``fb_clk``, so no chain
mixes clocks, and no chain ends on a synchronizer's first stage.
``test_mode`` makes the reset synchronizers transparent and forces the clock
gates on. Clock gates (``sg13g2_slgcp_1`` behind ``dpd_clock_gate``) sit on
the capture unit, the table write pipeline, the packet unit's readback path
and the FIFO storage.

Budgets
-------

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps in both modes, with
5% OCV on cells and nets. Port budgets count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - path
     - budget outside
     - left inside
   * - ``tx_in_*`` to input register
     - 4.3 ns
     - 4.4 ns, less 0.26 ns uncertainty; the input register sits at the
       west edge
   * - ``fb_*`` to feedback register
     - 3.5 ns
     - 5.2 ns
   * - ``cfg_*`` in, ``cfg_ready`` out
     - 3.9 ns
     - 4.8 ns
   * - ``rsp_ready`` to response register enable
     - 3.9 ns
     - about 4.5 ns for the 33 response flops and the 3-bit read pointer of
       the response queue, which sit at the south edge
   * - output register to ``tx_out_*``
     - 3.1 ns
     - 5.6 ns; the output registers sit on the notch's inner edges
   * - SRAM clock to read data register
     - one period
     - 8.695 - 6.56 x 1.05 - 0.26 = 1.55 ns for setup, skew and wire, so
       the read registers sit within 100 um of the DOUT pins
   * - magnitude register to SRAM address
     - one period
     - about 7 ns of logic-free wire; the SRAM's address hold of about
       0.85 ns at the slow corner is met by hold buffers on the SRAM inputs

Floorplan
---------

The outline is an L with a notch at the north-east corner, where the DAC
interface block sits beside its pads. The notch is one third of the bounding
box's width and two fifths of its height.

* Macro area is 4 x 150,650 + 4 x 150,102 = 1,203,008 um2.
* Utilization is standard-cell plus macro area over the L-shaped core area,
  with the synthesized netlist including scan flops, and starts at 52%. With
  about 0.47 mm2 of cells the core is 3.22 mm2. The L is 13/15 of its
  bounding box, so the box is about 3.71 mm2.
* The capture arm must hold two 784.48 um macros side by side with a
  channel, 1,609 um, in two thirds of the width, so the box is at least
  2,414 um wide. The plan takes about 2,450 x 1,515 um and recomputes it from the
  synthesized area.

Placement follows the data flow:

* Gain tables form a 2x2 block in the south-west corner. Each row's pin edge
  faces a shared horizontal channel of about 200 um (lower row MX, upper row
  R0), which opens east into the leg below the notch.
* Capture SRAMs form a 2x2 block in the north-west arm with their pin edges
  facing a shared channel. The output capture pair sits nearest the notch.
* The leg below the notch holds the summer and the output registers. The
  summer lies at the top of the leg, so the output registers
  sit on the notch's inner edges.
* The envelope unit sits at the west end of the table channel. Its
  magnitude and index registers sit at the centre of the table block, within
  about 400 um of all four address pin groups.
* The tap registers of the sample chain (stages 9 to 11 and the cross-term
  copy) sit in a 120 x 120 um region at the east mouth of the table channel.
  Left free, the placer strings each chain bit evenly from the input to the
  bypass output, and a tap could land a millimetre from its multiplier
  (*Placer seeds on the frozen netlist*).
* The multipliers stay beside the table block, where the placer puts them,
  and not in the leg. Their first stage starts right behind the read
  registers at the table pins, and holding them in the leg cost 1.9 ns of
  setup at placement (runs place-02 and place-03).

Pins:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, at the table channel
     - ``tx_in_*``
   * - notch, south edge
     - ``tx_out_i``
   * - notch, west edge
     - ``tx_out_q``, ``tx_out_valid``
   * - south, below the leg
     - ``cfg_*``, ``rsp_*``, ``fb_*``, clocks, resets, ``scan_*``,
       ``test_mode``

The SRAMs block Metal1 to Metal4, so signals cross them only on Metal5.
Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps and TopMetal1 straps, and the block's power pins are TopMetal1 straps.
TopMetal2 belongs to the chip. For IR drop the plan assumes that the chip's
TopMetal2 straps cross the block every 200 um, and the feed points are those
crossings. The SRAM supply pins are joined by Metal5 straps across each
macro.

Layout pictures
---------------

The pictures are drawn from each level's routed DEF. Standard cells are
coloured by unit and the wires are left out, so the samples can be followed
from ``tx_in`` on the west edge through the envelope between the gain
tables and the multipliers to ``tx_out`` at the notch. Revision D's
picture stands on the front page. D keeps A0's outline, pins and SRAM
places, with the capture unit's pair and word registers in the channel
between the capture memories and the delay rings beside the envelope.

.. figure:: images/dpd_a0_layout.png
   :alt: Routed layout of revision A0

   Routed A0 layout (2,491 x 1,542 um bounding box, notch at the
   north-east), drawn by ``make picture`` (``flow/picture.py``).

.. figure:: images/dpd_135_layout.png
   :alt: Routed layout of the 135 MHz grade

   Routed layout of the 135 MHz grade ``dpd_135``, drawn the same way
   (``make g135-picture``). It has A0's outline, pins and SRAM places,
   with the feedback FIFO moved to the ``fb_*`` pins on the south edge.

.. figure:: images/dpd5_layout.png
   :alt: Routed layout of dpd5

   Routed layout of ``dpd5`` (3,318 x 1,319 um bounding box), drawn the
   same way (``make dpd5-picture``). The five gain tables stand in two rows
   on a 350 um channel, each term's first multiplier stage at its own
   table, with the capture block at the arm's west end and the summer east
   of the upper row.

.. figure:: images/dpd_e_layout.png
   :alt: Routed layout of dpd_e

   Routed layout of ``dpd_e`` (2,400 x 1,278 um bounding box), drawn the
   same way (``make dpd-e-picture``). The two 1024x64 capture SRAMs stand
   side by side along the arm's north edge, A0's table block with its
   200 um channel at the west end, and the multipliers, summer and feedback
   FIFO in the leg under the notch.

.. figure:: images/dpd_d1_stepping.png
   :alt: Revision D1's stepping beside D

   Revision D1 beside D in the FIFO region, drawn by ``make
   dpd-d1-picture`` (``flow/picture_eco.py``) from both routed DEFs. It
   shows the 29 spares that D1 connects (orange) and the wires of the nets
   that it reroutes, with D's wires of the same nets on the left.

.. figure:: images/dpd5_1_stepping.png
   :alt: The stepping dpd5_1 beside dpd5

   ``dpd5_1`` beside ``dpd5`` in the FIFO region, drawn the same way by
   ``make dpd5_1-picture``, with the 30 spares that it connects.

.. figure:: images/dpd_e1_stepping.png
   :alt: The stepping dpd_e1 beside dpd_e

   ``dpd_e1`` beside ``dpd_e``, drawn by ``make dpd_e1-picture``, with the
   25 spares that it connects.

.. figure:: images/dpd_135_1_stepping.png
   :alt: The stepping dpd_135_1 beside the grade

   ``dpd_135_1`` beside ``dpd_135``, drawn by ``make dpd_135_1-picture``,
   with the 28 spares that it connects.

Clock tree
----------

Both clocks enter on the south edge and get a buffer tree each, built after
placement from ``sg13g2_buf_2`` to ``sg13g2_buf_16``. The clock gates sit in
the tree like any sink, and the registers behind each gate get a subtree of
their own that is balanced against the rest.

* Fanout. The library limits every pin to a fanout of 8, clock nets too, so a
  leaf buffer drives at most 8 sinks. ``clk`` has about 3,400 sinks (flops,
  spare flops, clock gates and the 12 SRAM clock pins), which needs at least
  425 leaves and four levels of eight above them. The die is 2.5 mm wide, so
  the trunk needs repeaters as well, and the tree is 10 to 11 buffers deep.
  ``fb_clk`` has 338 sinks and a tree 6 buffers deep.
* Slew. The leaves aim at about 85 ps at the register pins at the slow
  corner. This leaves room below the 150 ps that sign-off allows at the
  typical corner.
* Skew. The tree builder is bounded to 0.15 ns, so that it spends no skew on
  setup paths. The port budgets count from the mean arrival, so a bounded
  spread also keeps every port register near that mean. Routing adds up to
  about 0.05 ns, and the routed layout is held to a spread of 0.20 ns
  between the earliest and the latest register, without derates, at every
  corner.
* Insertion delay. The 5% derates act on the part of two clock paths that
  they do not share, so two registers that part near the root see up to 10%
  of the insertion delay as extra skew. A limit of 1.8 ns at the slow corner
  keeps that within 0.18 ns, 2% of the period.
* SRAMs. The SRAM clock pins are sinks of the ``clk`` tree and arrive within
  the spread of the flops. The SRAM inputs ask up to 1.0 ns of hold at the
  slow corner, so timing repair after the tree works with a hold margin of
  0.1 ns and puts hold buffers on the SRAM address and data inputs.
* Hold after routing. The same 0.1 ns margin is repaired once more on the
  routed database, against the extracted wires at sign-off's corners (the
  capacitance times 1.12 at slow and 0.88 at fast), because the estimated
  wires of global routing left up to 70 ps of it unseen at the fast corner
  (*Hold repair on the extracted corners*).
* Scan enable. ``scan_en`` is no clock. Its buffer tree is built at placement
  and is timed in both modes.

Results on the routed layout of commit 484fe58 (``make check-clocks``), from
the extracted wires with nominal RC and no derates:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival (ns)
     - skew (ns)
   * - ``clk``
     - slow
     - 3,375
     - 1.567 to 1.735
     - 0.167
   * - ``clk``
     - fast
     - 3,375
     - 0.755 to 0.843
     - 0.089
   * - ``fb_clk``
     - slow
     - 338
     - 1.162 to 1.237
     - 0.075
   * - ``fb_clk``
     - fast
     - 338
     - 0.564 to 0.590
     - 0.026

Since the tap registers were held at the table channel, the feedback FIFO
and the packet unit settle in the north-west arm, about a millimetre from
the ``fb_*`` pins on the south edge. The ``fb_clk`` trunk runs that far, and
its insertion at the slow corner rose from about 0.9 to 1.2 ns. The latest
``clk`` register arrives at 1.735 ns, 65 ps inside the insertion limit.

Spare cells
-----------

Spare cells total about 2% of the cell area, and every standard cell lies
within 100 um of a group (design review R8).

* A small standard group (one scan flop, NAND2, NOR2 and INV, about 85 um2)
  sits on a grid of at most 140 um over the standard-cell regions. The group
  count follows from the placed standard-cell area.
* A group within 50 um of the magnitude register holds at least 10 XOR2, 10
  AND2 or NAND2, 10 OR2 or NOR2 and two delay cells, for the rounding
  change.
* A group beside the summer's saturation logic and the status register holds
  two scan flops, MUX2, AND2 and OR2 cells, for the saturation flag.

Spare flops are on the clock tree and on the scan chains, with their reset
pins on the core reset.

Revision B
----------

B changes only metal and vias at Metal1 and above, uses only spare cells,
and keeps the 17-cycle latency. An XOR of B against A0 on every layer below
Metal1 must be empty.

* Index rounding: ``index = min(255, mag[8:1] + mag[0])``, a saturating
  increment of about 24 gates on the index net, which feeds table 0's
  address and the index delay line.
* Saturation flag: a sticky flag, set when the summer clamps I or Q on a
  valid sample outside bypass, returned in status bit 7 and cleared by the
  READ_STATUS that copies it. One spare flop and a few gates on the pipelined
  valid and bypass bits that A0 already carries.

Revision C
----------

C is a second metal-only stepping, made on B's routed database. It keeps
B's function and the 17-cycle latency, and adds an index mode chosen by the
SWAP header (*DPD interface specification*, section SWAP fields, revision C).

* The mode register loads header bit 0 only on a SWAP taken in bypass with
  bit 1 clear. Each index is read by three outputs, so a change between two
  active sets would mix the modes in an output sample.
* With the magnitude of ``x[n]`` loaded at edge ``n+7`` and the SWAP taken at
  edge ``T``, indices from ``i[T-7]`` on are in the new mode and the bank
  switches from ``y[T-6]`` on. One spare flop delays ``bypass`` into
  ``table_bypass``, so the first output that leaves bypass is ``y[T-5]``,
  whose three indices are all new. The bank is not delayed.
* The truncated index is the rounded one with its carry in gated off, one
  AND2 of the rounding group on the path from the magnitude register to the
  table addresses.
* Header bit 1 changes the next state of ``bank`` and ``bypass`` in the
  packet unit. Status bit 9 is NAND(NAND(``push_status``, mode), INV(A0's
  input)), since A0's input for that bit is 0 whenever ``push_status`` is
  high.

The spares were counted on B's database before the first edit:

.. list-table::
   :header-rows: 1

   * - group
     - free after B
     - C takes
   * - rounding
     - 3 XOR2, 2 AND2, 2 OR2, 6 NAND2, 6 NOR2, 2 INV, 2 delay cells
     - 1 AND2
   * - saturation (970 um from the queue)
     - 1 scan flop, 2 NAND2, 2 NOR2, 1 INV
     - none
   * - small groups (124)
     - each 1 scan flop, NAND2, NOR2 and INV
     - 2 scan flops, 5 NAND2, 4 NOR2, 5 INV from the six groups nearest
       the packet decode and the response queue

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - status bit 9
     - 2 NAND2, 1 INV
   * - ``enter_bypass`` in the bank and bypass next state
     - 2 NAND2, 1 NOR2, 2 INV
   * - mode register and its hold mux
     - 1 scan flop, 1 NAND2, 3 NOR2, 1 INV
   * - gated carry and the mode's drive to it
     - 1 AND2, 1 INV
   * - bypass delay
     - 1 scan flop

The mode register drives the read-back at the queue and the hold mux in the
packet unit, both within 140 um, and an inverter beside them drives the run
of about 450 um to the rounding group, so the flop's output carries no long
wire. The saturation group is not used, because its wires to the queue
would cross the die twice on ``push_status``'s path.

Size
----

``NUM_TERMS`` is the sizing parameter, accepted from 3 to 5. Each term adds
one table SRAM and one complex multiplier. The last term is always the
lagging cross term.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
   * - envelope and index
     - 3,000
   * - sample delay
     - 800
   * - multipliers (4)
     - 16,800
   * - summer
     - 1,500
   * - capture and FIFO
     - 2,500
   * - packet unit
     - 2,500
   * - hold buffers on SRAM inputs, clock gates, spares
     - 3,000
   * - total
     - about 30,000

135 MHz grade
-------------

The grade ``dpd_135`` is revision B's function (the RTL with B's patch,
index rounding and saturation flag included), laid out anew for 135 MHz
(7.407 ns) at the slow corner, in A0's outline, notch, pins and feed points.
Its limits are the specification's for the grade. A0 and B are not changed
by it: the grade builds from B's patched RTL in a folder of its own, with
its own constraints (A0's with every 8.695 ns bound at 7.407 ns) and a
settings file that is read after A0's.

Timing budget
~~~~~~~~~~~~~

Written before the grade's first layout run, from A0's routed layout of
commit 484fe58 timed with the grade's constraints at the slow corner with
sign-off's maximum RC, and from the grade's first synthesis. Every run of
the grade is held against it.

.. list-table::
   :header-rows: 1

   * - path
     - A0's tree at 7.407 ns
     - budget
   * - table read, ``A_CLK`` to ``A_DOUT`` (6.92 ns with derate) into
       ``gain``
     - -0.15 ns; the SRAM clock arrives 0.16 ns after the ``gain``
       registers' own
     - SRAM clock pins 0.40 ns ahead of the registers' mean arrival, built
       at the leaves: +0.20 ns or more
   * - capture SRAM reads
     - +0.04 ns
     - the same offset: +0.30 ns or more
   * - SRAM inputs (address, data, enables, bit mask)
     - +1.92 ns worst (capture ``A_BM``), tables +4.79 ns or more
     - pay the 0.40 ns offset: +1.0 ns or more; their hold gains as much
   * - ``gain`` into the eight half-product groups of ``u_cmul``
     - -0.22 to -0.02 ns at A0's sizes; the grade's synthesis at 7.407 ns
       took 0.14 ns off the latest of them before layout
     - +0.05 ns or more after the tree, by synthesis at the new clock,
       placement and sizing
   * - rounded index into table 0's address and the first index delay
       register
     - +5.9 ns before rounding, which adds an 8-bit increment
     - +3.0 ns or more, offset included
   * - status and saturation flag into ``u_packet.queue``
     - +0.66 ns for the status words in A0 (B reached -0.60 ns through spare
       cells)
     - +0.20 ns or more from the grade's own synthesis; the flag register
       sits within reach of the summer's clamp logic
   * - everything else
     - +0.3 ns or more
     - +0.05 ns or more at sign-off

The clock insertion limit follows the rule of A0's tree: the derates act on
up to 10% of the insertion, held to 2% of the period, so the limit is 20%
of 7.407 ns, 1.48 ns at the slow corner. A0's ``clk`` tree reached 1.735
ns, so the grade's tree must be shallower or faster.

The figures as built are in the *135 MHz grade* run record, section
Budget as built. Every row met its budget at run g135-8.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

* Outline, notch and pins are read from A0's released routed DEF: the die
  corners, and each signal pin's layer, shape and place, read back after
  placing. The macros keep A0's places, so the table and capture blocks,
  the index and tap regions and the read registers are A0's as well. The
  start utilization follows from the grade's own cells: 52.0% of A0's
  core, held below the placed limit of 60%.
* The feedback FIFO's write side, with every other ``fb_clk`` register
  (338), is held in a region 240 um wide and 200 um high at the ``fb_*``
  pins on the south edge. The ``fb_clk`` tree's insertion fell from about
  1.2 ns in A0 to 0.96 to 1.14 ns (run g135-8), and the port buffers of the feedback
  inputs stay (design review G9). Spare cells set down inside the region
  join its group, since the legalizer keeps other cells out (G8).
* B's saturation flag register is held in a 40 um region at the centre of
  the summer's clamp registers and ``valid_15``, as placed by the first
  pass, so its set term is short and it reaches the response queue as a
  registered signal.
* The grid and its feed points are A0's; ``make g135-feeds`` compares
  them with the list in A0's sign-off configuration.

Clock trees of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

* Offset. The SRAM clock pins are planned 0.40 ns ahead of the registers'
  mean arrival at the slow corner. The tree builder builds the offset from
  latencies set on the SRAM clock pins, by delaying the registers' side
  below their split from the SRAMs'. The offset is accepted as built from
  0.30 ns, where the table read would lose 0.10 ns of its budgeted +0.20
  ns, to 0.55 ns, where the SRAM input side keeps +0.8 ns; the builder
  spread the SRAMs over up to 0.14 ns, so a window of 0.1 ns either side
  of the plan failed on trees that met both bounds (run g135-5).
* Estimates. The wire estimates of placement and of the tree builder
  follow the extraction rules that the routed stages extract with. With
  the platform's own wire values the tree was balanced on a spread of
  124 ps that came out at 212 ps after routing.
* Leaves. Spare flops that global routing adds take the leaf within reach
  whose arrival lies nearest the mean, and leaf buffers whose output slew
  lies over 0.15 ns at the slow corner are upsized. Buffers that drive
  buffers are left, since upsizing one of them unbalanced ``fb_clk``.
* Insertion limit. 20% of 7.407 ns is 1.48 ns at the slow corner. The
  ``clk`` tree reaches 1.529 ns (run g135-8), 49 ps over, and the limit is
  listed as missed (design review G10). The root is A0's ``clk`` pin at
  the south-east; the farthest registers lie 3.6 mm away by the rows.
* Spread. 0.105 ns on ``clk`` and 0.183 ns on ``fb_clk`` at the slow
  corner, against the limit of 0.20 ns.

Derivative dpd5
---------------

``dpd5`` is revision C's function at five memory terms, the top of the
accepted range, for a later chip whose power amplifier needs a longer
memory. It is laid out anew on all layers in an outline of its own, and
signs off under its own name with its own limits. Its top module and cell
are ``dpd5``, with the ports of ``dpd``, so one chip library can hold both.
A0, B, C and the grade are not changed by it: their identity checks and
view digests show it.

* RTL. A0's RTL with B's and C's patches and one patch of dpd5's own, built
  in a tree of its own as the grade's is. The patch renames the top and sets
  ``NUM_TERMS`` to 5, and delays ``bypass`` into ``table_bypass`` by
  ``NUM_TERMS - 3`` stages. Each index now serves four outputs, so C's one
  stage is one short at five terms: with the SWAP taken at edge ``T`` the
  first computed output would be ``y[T-5]``, whose oldest index ``i[T-8]``
  is still in the old mode. With two stages it is ``y[T-4]``. At four terms
  the patched RTL is proved equal to C's.
* Function, latency 17 cycles, the reload bound of 256 x 5 + 76 = 1,356
  cycles and the status word are in the interface specification, section
  Derivative dpd5.
* Memories. Five table SRAMs and four capture SRAMs, 1,353,660 um2.
* Constraints. A0's, in both modes: 8.695 ns, the same uncertainty,
  derating and port budgets.

Size of dpd5
~~~~~~~~~~~~

The estimate before the first synthesis was about 34,000 cells, A0's
29,983 plus 3,759 measured by a trial synthesis from four terms to five.
The first synthesis of ``dpd5`` (run dpd5-synth-1) gives 36,382 cells, and
the plan takes that figure in place of the estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - dpd5
   * - cells
     - 29,991
     - 36,382
   * - cells without buffers
     - 29,424
     - 35,678
   * - flip-flops
     - 3,587
     - 3,978
   * - standard-cell area with scan flops
     - 480,347 um2
     - 561,483 um2
   * - macros
     - 8
     - 9

The fifth term adds 6,391 cells, 21%. Most of it is the fifth complex
multiplier: its first stage alone, the eight partial products with their
registers, holds 4,650 to 4,710 gates and 184 flip-flops, about
58,000 um2 a term. The ceiling of 68,000 cells is not approached.

Outline
~~~~~~~

An L with the notch a third of the box's width and two fifths of its
height, at 52% start utilization of dpd5's own synthesized cells (scan
flops counted at their size) and its nine macros. The width follows from
the lower row of three tables and a 20 um strip under the arm, and the
height is solved for 52%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - box
     - 3,317.76 x 1,319.22 um, 4,376,855 um2 (goal 4,400,000 um2 or less)
   * - notch corner
     - (2,211.84, 790.02) um
   * - L-shaped core
     - 3,690,217 um2, 51.9% at the start
   * - placed
     - 53.9% with repairs, scan and spares (limit 60%)

Floorplan of dpd5
~~~~~~~~~~~~~~~~~

* Tables. Two rows facing one channel: tables 0, 1 and 2 below, mirrored,
  and tables 3 and 4 above them, upright, with 60 um column gaps. The slot
  east of the upper row and the leg under the notch take stages 11 and 12,
  the summer and the output registers.
* Table channel. 350 um, not the 200 um planned. Each term's first
  multiplier stage is held with its tap register in a region of 685 x
  125 um at its own table's pin edge: the tap register, the 184 partial
  product registers and the gates in front of them. Two such stages face
  each other in the first two columns, with the index region between
  them, and at 200 um they do not fit.
* Index registers. The 33 magnitude and index flip-flops sit in a 60 x
  60 um region at the middle of the address pin groups' span. The wider
  channel adds 75 um of height to the longest address wire, so the reach
  limit of the floorplan check is 800 um, not the 780 um planned; the
  farthest group lies 786 um away. The address paths keep more than 4 ns
  of setup slack.
* Capture block. The 2 x 2 block sits at the arm's west end, so the
  notch's west edge faces rows of cells. ``tx_out_q`` and ``tx_out_valid``
  run from the notch corner to 190 um above it at a 6 um pitch, and the
  floorplan check holds that span and the pin spacing.
* Strip. The upper tables' top edge lies 24 um below the capture block,
  which leaves a strip of three rows. Cells that repair set there had no
  spare group and no clock leaf within reach, so the strip is blocked.
* ``clk``. On the south edge at x 1,471.68 um, in the gap between the lower
  row's second and third tables. The tree's root buffer lands in the
  channel above the gap, and the farthest register lies 2.56 mm away by the
  rows. The other pins keep A0's edges.
* Feedback. Every ``fb_clk`` register is held in a region 240 um wide and
  200 um high at the ``fb_*`` pins, as in the grade.
* Spares. Small groups on a 140 um grid with groups added where the tree
  and the repairs leave cells out of reach, a rounding group beside the
  magnitude register and a saturation group beside the summer, 245 um from
  the status register. Spare cells set down in a region join its group.

The first floorplan was compared at placement with the same blocks in an
outline of A0's aspect ratio (2,654.40 x 1,644.30 um), and with two ways
of holding the first multiplier stage. The figures are the run record's
(run record *Derivative dpd5*, section Floorplan). The first floorplan with each stage
held met setup on every seed with under 200 tracks of overflow; A0's
aspect ratio overflowed by 3,357 to 4,213 tracks, because its narrower leg
loses rows to the third lower table and the summer and the later
multiplier stages crowd into it. The first floorplan stays.

Clock trees of dpd5
~~~~~~~~~~~~~~~~~~~

* The tree starts from the grade's settings: wire estimates from the
  extraction rules, spare flops on the leaf nearest the mean arrival, and
  leaf buffers upsized above a slew of 0.15 ns.
* The grade's SRAM clock offset is left out. Built as skew on 3,794
  sinks, an offset of 0.40 ns put the latest register at 1.873 ns and the
  spread at 0.205 ns (run dpd5-flow-1). Without it the latest register
  arrives at 1.365 ns and the spread is 0.170 ns, and setup closes with
  1.0 ns to spare.
* Insertion limit 1.739 ns (20% of the period) and spread 0.20 ns at
  every corner.

Hold repair on the routed layout is followed by a repair of slew and load
in dpd5. The address nets run up to 800 um, and hold repair set its
buffers at their driver's end, which left an SRAM address pin over its
0.60 ns slew limit in four of six trial layouts.

Revision D: power recovery
--------------------------

Revision D is the chip's next all-layer revision of the block: C's
function at 20% less power, laid out anew on all layers in A0's slot, so
that the chip takes it in C's place with no other change. It signs off as
``dpd_d`` with A0's limits and a power goal of at most 62.9 mW on the
workload run, 20% below C's 78.6 mW. Its top module and cell stay ``dpd``,
and its views are named as A0's, in a folder of their own. A0, B, C, the
grade and ``dpd5`` are not changed by it: their identity checks and view
digests show it.

* RTL. A0's RTL with B's and C's patches and one patch of D's own
  (``revision_d/``), built in a tree of its own as ``dpd5``'s is.
* Function. C's, cycle for cycle at every port, in every mode
  (interface specification, section Revision D). The testbench and the
  model are held as they stood for C, so power is judged on the workload
  on which C was judged.
* Constraints. A0's SDC files for both modes, unchanged.
* Floorplan. A0's outline, pins and feed points, held by the sign-off
  configuration's frozen table against A0's routed DEF. The SRAM places
  and unit regions are A0's. Spares follow A0's rules: about 2% of the cell
  area, every cell within 100 um of a group, a mixed group beside the
  magnitude register and one beside the summer and status register.
* Clocks. A0's limits, 1.80 ns insertion and 0.20 ns spread at the slow
  corner.

Baseline
~~~~~~~~

Sign-off's power check on the workload run (typical corner, 8.695 ns,
101.0 us of activity) gives A0 and C 78.6 mW. From A0's instance report of
Release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - group
     - mW
     - note
   * - table SRAMs
     - 16.7
     - four reads of 36.0 pJ every cycle
   * - capture SRAMs
     - 16.6
     -
   * - flip-flops
     - 23.8
     - multiplier pipelines 10.9 (1,368 flops), delay line 3.9 (480 flops)
   * - combinational cells
     - 14.6
     -
   * - clock tree buffers
     - 6.9
     -
   * - clock gates and leakage
     - under 0.1
     -

Sign-off prices a macro's clock energy from each pin's own probability of
being high, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent. On
A0 this gives 2.61 mW for the clock pin of capture macro 0, where the real
states at each edge give 2.79 mW. A design that drives the enables as
strobes is underpriced many times over. The project therefore counts each macro's
joint pin states at every clock edge of the workload on the same activity,
and where the count exceeds sign-off's figure for a macro, the difference
is added through the sign-off configuration's ``[power] macro_mw`` with its
reason, for C's baseline as for D. The count and its comparison are in the
run record *Revision D*.

Levers
~~~~~~

In the order of their expected saving, re-based on A0's instance report.
Each is measured on the workload's activity at the routed layout before it
is kept, and its figure is in the run record.

1. Capture, about 11 mW. C writes each sample on its own with a write mask,
   every cycle of a capture, with ``A_REN`` tied high. The mask pins follow
   the packet unit's position bit through every reload and read (4.7 mW on
   the four macros), and the output macros' data pins follow ``tx_out`` in
   every cycle (1.5 mW). D keeps the first sample of each pair in a
   register and writes the word once with the second, with the mask
   inactive and ``A_REN`` low on writes. READ_CAPTURE reads each word once
   and returns both halves from a register. Address, data and mask pins
   hold still outside access cycles.
2. Sample delay line, about 2.5 to 3.5 mW with its clock tree leaves.
   Stages that only delay become a circular buffer whose entries are
   written one per cycle behind their own clock gates and read through a
   mux. The taps at stage 9 stay registers beside their multipliers.
3. Table reads in bypass, about 1.6 mW. After reset the block is in bypass
   until the first SWAP (about 1,100 of the workload's 11,619 cycles), and
   no gain is used then. ``A_MEN`` of each table follows ``table_bypass``,
   the bit that travels with the address, never the packet unit's
   ``bypass``: with ``enter_bypass`` set at edge ``T``, C still computes
   ``y[T-7]`` and ``y[T-6]`` from the tables. The write ports' data and
   address pins hold still outside writes.
4. Clock tree, sizing and unused enables, about 1 to 3 mW. A tree built for
   power within A0's limits, downsizing of cells on paths with slack at the
   routed layout, and clock gates on registers that load rarely.

A three-multiplication complex product is not planned. Every such form
needs a pre-add of the two gain halves after the SRAM read register, the
table word has no room for the pre-added gain, and the gain to stage 10
path has +1.17 ns in A0, about what a 14-bit carry add costs at the slow
corner. It would save about 2 mW.

New clock gates are held open in test mode, and every new register has a
reset value and is on a scan chain.

Size of D
~~~~~~~~~

C's RTL synthesizes to 29,988 cells with 3,590 registers in D's flow (run
d-0). D's first synthesis, with the capture lever alone (run d-L1), gives
30,472 cells, and the four levers 31,749 cells with 3,972 registers, 1,761
more than C, against a ceiling of 62,000. The capture unit takes 373 new
registers (the pair and word registers and the held word), the delay
rings keep the chain's 480 bits, and the clock gates rise from 18 to 53.
D starts at 53.1% of A0's core (A0 at 51.9%) and fills 55.3% once placed
with repairs, scan and spares, against the limit of 60%.

Clock trees of D
~~~~~~~~~~~~~~~~

* A0's buffers, skew bound and limits: 1.80 ns insertion and 0.20 ns
  spread at the slow corner.
* The leaves aim at a 0.15 ns edge at the registers, where the tree builder
  takes the libraries' pace of 93.6 ps by default. Fuller and slower leaves
  saved 1.35 mW of trees on L2's trial.
* Leaving out ``buf_16`` saved 0.13 mW more on that trial, but on the final
  RTL the latest register then arrived at 2.004 ns and the spread was
  0.208 ns. D keeps A0's buffers.
* Gated branches are balanced with the rest, so a gate behind a long wire
  sets the latest register. The capture unit's word registers, on the far
  side of the block from ``clk``, are the latest leaves.

Checks of D
~~~~~~~~~~~

* The locked testbench with C's define on D's RTL in both simulators, with
  every run of C's list, the random-start runs and the unknown-output run.
* A lockstep simulation of D's RTL against C's RTL that compares every
  output port in every cycle on random traffic, captures, bypass changes
  and resets, seen to fail once on a planted difference.
* Equivalence of D's routed netlist with D's RTL.
* Mutants and coverage on D's RTL with the locked testbench.
* A0's floorplan, spare, clock, feed and scan-shift checks on D.
* ``signoff run signoff/dpd_d.toml`` to SIGNOFF PASS, with the record and at
  the release bars.

Derivative dpd_e: area recovery
-------------------------------

``dpd_e`` is the block for a later chip that gives it a smaller slot: D's
design, with C's function and D's power goal, in a fifth less area. Each
capture buffer moves into one larger SRAM, and the block is laid out anew on
all layers in an L outline of its own. It signs off as ``dpd_e`` with A0's
limits, a die box of at most 3,073,000 um2 (20% below A0's 3,841,288 um2)
and a power goal of at most 62.9 mW on the workload run. Its top module and
cell stay ``dpd``, so the locked testbench drives it unchanged, and its
views are named as A0's, in a folder of their own. A0, B, C, the grade,
``dpd5`` and D are not changed by it.

* RTL. D's RTL (A0's with B's, C's and D's patches) and one patch of its
  own (``revision_e/``), built in a tree of its own.
* Function. C's, cycle for cycle at every port, in every mode (interface
  specification, section Derivative dpd_e).
* Constraints. A0's SDC files for both modes, unchanged.
* Clocks. A0's limits, 1.80 ns insertion and 0.20 ns spread at the slow
  corner, and D's tree settings for power.
* Spares. A0's rules, with a mixed group beside the magnitude register and
  one beside the summer and status register.

Memories
~~~~~~~~

D writes each capture word once with two samples, so each buffer is exactly
1,024 words of 64 bits. ``dpd_e`` holds each buffer in one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um, every signal pin
on its south face) in place of two 512x64 macros. Sample ``k`` of a buffer
sits at word ``k[10:1]``, the memory select and its read multiplexer go, and
the held word is dropped by a write to its own buffer. ``A_ADDR`` and
``A_BIST_ADDR`` are 10 bits wide, and the other tie-offs stay D's. The four
tables stay ``RM_IHPSG13_2P_512x32_c2_bm_bist``. The six SRAMs take
1,130,492 um2 against D's 1,203,000 um2.

One 2048x64 macro for both buffers is not an option, since both buffers fill
in the same cycles through one port. Four 512x64 macros in the arm would
need a box of about 3.35 mm2 to leave the ``tx_out_q`` pins their edge.

Power
~~~~~

The larger macro costs more per access at the typical corner: 110.92 pJ
against 80.02 pJ for a write and 91.83 pJ against 68.90 pJ for a read. On
the workload each ``dpd_e`` macro takes 2,048 writes and 1,280 reads, twice
a D macro's, so the capture clock pins go from 4.99 mW to 6.82 mW and
``dpd_e`` starts at about 62.64 mW, 0.26 mW under the goal. This is priced
with the SRAM state count on ``dpd_e``'s RTL before any layout. The savings
of the smaller die in trees and nets, and any further lever, are measured on
routed layouts and kept only where they save. Power is judged as for D, with
the count's excess over sign-off's price of each macro type added through
``[power] macro_mw``.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The L keeps A0's shares: the notch takes a third of the box's width and two
fifths of its height. The arm above the notch line holds the two capture
macros side by side at its north edge. With A0's core margin of 10.08 um the
arm's rows are 1,579.68 um wide, and the macros take 1,568.96 um of it, so
the gap between them and the strip beside the notch are the 5 um side halo,
not A0's 40 and 20 um. Nothing routes to a pin on those faces. The box is
then at least 2,398.68 um wide, and the plan takes 2,400 um.

The height is set by what routes. A0's 52% start was the mission's for A0's
slot. With D's 591,160 um2 of placed cells and the six macros, 332 rows
(1,277.64 um, 3,066,336 um2) give a start of about 63% of the L-shaped core,
where the standard cells fill about 43% of the core outside macros and
halos, against about 30% in A0. The floorplan check measures ``dpd_e``'s
start and placed utilization on its own figures and holds them below a
placed limit of 75%.

The band below the arm holds the four tables as A0 does: two rows facing a
200 um channel at the west end, the envelope, index and delay registers in
the channel, the multipliers' tap region at its east mouth, and the
multipliers east of the table block in the leg under the notch. About
150 um of rows lie between the macros' pin-edge halo and the notch line,
where the ``tx_out_q`` pins on the notch's west edge meet standard cells.

The leg under the notch is about 800 x 767 um, against A0's 830 x 925 um,
and the read buses, the multipliers, the summer and the capture write path
still converge there. Floorplans are therefore compared at global route by
overflow, by the router's demand in the leg and by the worst placed slack,
and detailed routing starts only with no overflow and placed timing within
5% of the period. The smallest outline tried, and what stopped it, are in
the run record.

The 1024x64's clock to ``A_DOUT`` is 7.27 to 7.41 ns at the slow corner,
against 6.42 to 6.56 ns for the 512x64. That leaves about +0.44 ns into the
capture read register, which is held at the macro's pin edge and timed at
the first placement.

Pins and grid
~~~~~~~~~~~~~

* ``tx_in_*`` on the west edge at the table channel, about 180 um for 33
  pins.
* ``tx_out_i`` on the notch's south edge, ``tx_out_q`` and
  ``tx_out_valid`` on its west edge near the notch's corner.
* Configuration, responses, feedback, resets and scan on the south edge
  under the leg (about 125 pins), with the feedback registers held at the
  ``fb_*`` pins.
* ``clk`` on the south edge just east of the table block, near the middle
  of its registers' span and not at a corner, where the grade's tree missed
  its insertion limit.

The grid is A0's method on the new outline, fed at the crossings of its
TopMetal1 straps with the chip's TopMetal2 straps every 200 um. The feed
list is ``dpd_e``'s own, in its sign-off configuration, and the feed check
compares it with the grid.

Timed gate-level simulation and glitch power
--------------------------------------------

Every level is signed off on zero-delay simulation of its netlist and on
static timing. Two things rest on that alone: that each routed netlist works
at its extracted delays through resets, the feedback crossing, clock gates
and scan shift, and the power of D and ``dpd_e``, whose goal of 62.9 mW
leaves 2.09 and 0.79 mW over sign-off's figures, which count no glitch.
Every level's routed netlist is therefore simulated with its delays, and the
glitches are priced. No level, limit, port or outline changes unless a run
finds a fault.

Delays and clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~

The delays come from the flow's static timing of each level's routed
database, with the parasitics that sign-off extracted and the SRAM views it
used, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners for
function and at the typical corner (1.20 V, 25 C) for power. No derate is
applied, because on-chip variation stays with static timing. The same
session measures the mean arrival of ``clk`` and ``fb_clk`` at the block's
registers in both modes, since the port budgets count from it. The reset
and set arcs of the registers are written too, although timing leaves them
out by default.

Port shell
~~~~~~~~~~

The locked testbench changes inputs and samples outputs at the ``clk``
pin's edge, while the block's registers see that edge 0.5 to 1.7 ns later.
The simulation top wraps each netlist in a shell of transport delays that
reproduces the constraints:

* Each input changes at the mean arrival of its clock plus the budget under
  test: the minimum (0.0 ns) at the fast corner, the maximum at the slow
  corner (samples 4.3 ns, configuration 3.9 ns, feedback 3.5 ns from
  ``fb_clk``). The budgets are read from the level's own constraints.
* Each output reaches the testbench its maximum budget less the mean
  arrival after it leaves the block, so that a sample at the ``clk`` pin
  stands for the external register at the mean arrival.
* The resets and clocks pass unchanged.

The testbench reads ``tx_out_valid``, ``cfg_ready`` and ``rsp_valid`` 0.1 ns
after ``rst_n`` falls. In the netlist they fall only after the reset
synchronizer's clear, the reset tree and the output delay, so the shell
shows the testbench these three outputs low while its ``rst_n`` is low, and
an assertion of its own holds the netlist's outputs to the specification's
reset-to-output time of 8.5 ns (interface specification, section Resets).
The shell also fails a run in which one of the three is unknown at a clock
edge after the first release.

Timing checks
~~~~~~~~~~~~~

Every check of the cell and SRAM models is on. The simulator can't excuse a
check by instance, so every check reports, and the project's judge fails the
run on any check outside these rules:

* setup and hold of a register from its reset port's fall until its own
  reset pin rises, which allows for the reset tree's spread, since the
  registers that feed it are clearing at the same time and its own clear
  overrides whatever the edge took;
* SRAM checks from ``rst_n``'s assertion to its release, since no memory
  content is trusted across a reset (every SRAM is clocked by ``clk``);
* setup and hold of the FIFO's read data register from ``fb_rst_n``'s fall
  until the core domain has seen it, since the word read while the FIFO
  clears goes only into the feedback buffer that the same reset aborts;
* setup and hold of a clock gate's enable while its domain clears, where
  every register behind the gate is cleared by that reset;
* setup and hold of the first stage of every ``dpd_sync`` instance (the
  FIFO's pointer synchronizers, the arm and overflow synchronizers and the
  two reset-seen synchronizers), which take asynchronous data by design;
* recovery and removal of both stages of the feedback domain's
  ``dpd_reset_sync`` instance, which takes ``fb_rst_n`` at ``RESET_B``.
  The core domain's instance is not excused, because the testbench
  releases ``rst_n`` clear of ``clk``'s edges and no run of Release 1.7
  left such a row.

The synchronizer list is built per level from sign-off's crossing report,
by instance, with the reason. Recovery and removal stay checked on every
other register at every release. One directed run per synchronizer places
its event within 0.3 ns of that flop's clock arrival, so each exempt stage
is seen to settle either way.

Runs
~~~~

For each of the seven levels, with its define and period (7.407 ns for the
grade), at the slow and at the fast corner: the workload, the resets, the
reset sweep, the feedback loss and the handshake run, which reloads, swaps
and reads back captures. B and C run on their stepped netlists. The
scan-shift bench runs through every chain at 25 MHz at both corners. A run
passes when the testbench passes, no check fires outside the rules and no
control output is unknown after reset.

Glitch power
~~~~~~~~~~~~

The project's price is tied to sign-off's first. The flow's static power
analysis, with the typical parasitics, prices sign-off's own workload
activity of the level and must come within 2% of sign-off's power less its
macro power, or the method is not used. The workload run is then simulated
on the routed netlist twice, with the typical delays and at zero delay, from
the same initial values, memories included, over sign-off's whole workload
run. The glitch excess is the difference of the two prices, split by the
unit groups of D's record. A level's power is sign-off's figure plus that
excess. For D and ``dpd_e`` a check in ``make signoff`` holds it to
62.9 mW. For the other levels it goes into the integration notes.

The simulator's delays are inertial and drop pulses shorter than a cell's
delay. The record states the pulse rule behind the judged figure and gives
an upper bound with zero pulse limits where the simulator honours them.

The multipliers' logic draws about 11 mW at zero delay, so an excess of 19%
there puts D over its goal and 7% puts ``dpd_e`` over. D's gain register is
gated and clocked at 1.713 ns, later than the sample-delay registers that
feed the same stage 10 products (1.51 to 1.65 ns), so each product can
settle twice a cycle. D is measured first, on its released database. If D
or ``dpd_e`` goes over, the fixes are sized to the excess by unit group and
cut the glitches at their source: equal launch times at stage 10, a
multiplier form with shorter unbalanced paths within the 17-cycle latency,
or operands held on idle and bypassed samples. Stage 11 is already
carry-save, and a register stage at stage 10 would double its 736 product
flops (about 5.9 mW).

A bound assertion in the project's simulations of D and ``dpd_e`` holds
each SRAM's address, data and mask pins still in every cycle in which the
macro is not enabled. It catches mutant 104 of ``dpd_e``'s control draw (the
feedback buffer's address gate enable inverted), which no other test sees.

Stepping D1: the feedback reset's last word
-------------------------------------------

D1 is a metal-only stepping of D, which the chip takes in D's place. It
fixes the fault ``fb-reset-last-word`` of every earlier level: at a
feedback reset the FIFO's words were cleared while the core domain could
still read them for two ``clk`` edges, so a buffer could end DONE with a
cleared last sample. The rule that D1 meets is stated at the read side in
``clk`` edges (*DPD interface specification*, section Revision D1).

* The FIFO's 8 x 33 storage flops take no reset. A word is data qualified
  by the pointers, which keep their resets, as do the tag, the count and
  the buffer state.
* The write side's own reset must not write a word. Its registers clear
  at times spread by the reset tree, so each entry gate's enable is forced
  low by the feedback reset ahead of the tree, and a timing check of the
  project's own shows that the enables fall before any register that forms
  an enable or a word clears, at both corners.
* The change is a script on D's released database. The storage resets take
  a constant high from spare gates whose inputs stay tied, directly or
  through D's reset buffers that feed only storage flops, within the
  library's fanout and capacitance limits, and the enables take spare
  inverters and NORs at each gate. It takes fewer than 30 spares, and every
  layer below Metal1 stays D's.
* The checks are D's, on D1's files, with the XOR against D, the spare
  check's rule for tied spares, the race check, the run ``fb_reset_edge``
  on every level, the lockstep against C with a changed buffer excused for
  its life, and a timed sweep of the reset across one ``fb_clk`` period.

A0, B, C and D keep the fault as their erratum, and the chip takes D1.

Steppings of dpd5, dpd_e and the grade
--------------------------------------

``dpd5``, ``dpd_e`` and the 135 MHz grade are delivered for their own use,
so each takes D1's change as a metal-only stepping of its released routed
database: ``dpd5_1``, ``dpd_e1`` and ``dpd_135_1``, which replace their
bases. The bases keep the fault as their erratum.

* The script and the race check are D1's, with the nets named after each
  stepping. An entry enable takes a spare NAND2 or NOR2 with both inputs on
  the enable where no spare inverter lies within the script's reach.
* The RTL of each stepping is its base's with D1's patch, and the bench
  runs it with D1's rule and its base's define, period and SRAM.
* Each is signed off at its base's locked limits, with a frozen table
  against the base's database, and repeats D1's checks: the XOR below
  Metal1, equivalence, spares, the race, scan shift, the bench suite, the
  run ``fb_reset_edge`` on the RTL and on the routed netlist, and the timed
  runs.
