Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan found the
cases S1 to S5. Each row gives the failing case, its severity, the fix now in
the plan and the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A0 reads only ``mag[8:1]``, so synthesis removes the ``mag[0]`` flop
       and the last root step, and B would need 50 to 60 gates to rebuild
       them.
     - high
     - keep attribute on ``mag[0]``
     - netlist check on the synthesized and placed netlists, seen to fail
       on a netlist without the flop
   * - R2
     - A registered ``rsp_ready`` loses or repeats a word when it falls
       during READ_CAPTURE.
     - high
     - the response register loads while ``rsp_ready`` is high or
       ``rsp_valid`` is low; ``cfg_ready`` is registered with a two-entry
       skid buffer
     - bench run ``test=handshake``
   * - R3
     - A FIFO written all the time fills after about 1 ms with ``fb_clk``
       20 ppm fast and then drops samples, so captures hold gaps.
     - high
     - FIFO written only during a capture; overflow flag per capture;
       capture offset of one sample specified
     - bench run ``test=feedback`` (100 ppm fast and slow, an
       overfull FIFO)
   * - R4
     - The first stage list held 18 registers, not 17.
     - high
     - latency defined as register stages pin to pin; wire stage removed
     - ``FIGURE latency_cycles`` of the workload run and the goal
       ``bench_latency_cycles``
   * - R5
     - Holding ``scan_en`` in both modes leaves its buffer tree untimed.
     - high
     - ``shift`` holds only ``test_mode`` and gives ``scan_en`` an input
       delay
     - ``signoff run --early`` and the whole run in mode ``shift``
   * - R6
     - SWAP toggled the bank at the address stage but left bypass at the
       summer, so about seven samples with power-up gains reached the DAC.
     - medium
     - bypass sampled with the bank bit and carried with each sample
     - bench run ``test=datapath``
   * - R7
     - A feedback capture that never completes blocked every READ_CAPTURE
       until ``rst_n``.
     - medium
     - a state for each buffer; ARM_CAPTURE aborts a running capture;
       counts in status
     - bench run ``test=fb_loss``
   * - R8
     - A 200 um2 spare group on a 100 um grid needs 3 to 6% of the cell
       area.
     - medium
     - small group on a 140 um grid, full mixes only at the two change sites
     - spare-cell check on the placed design
   * - R9
     - At five terms the reload needs at least 1,281 cycles and a fifth
       table has no place in the table block.
     - medium
     - reload bound ``256*NUM_TERMS + 76``; outline redrawn before placement
       at five terms
     - ``FIGURE reload_cycles`` of the workload run
   * - R10
     - B's saturation flag would be set in bypass and on invalid cycles, and
       be unknown in four-state simulation with unwritten tables.
     - low
     - flag set only by valid samples outside bypass
     - bench run ``test=datapath`` (A0: bit 7 reads 0; B: the flag's
       cases under the B define)
   * - S1
     - Re-arming a running feedback capture let about five old FIFO samples
       open the new buffer, so the feedback offset differed from a first
       arm's.
     - high
     - each FIFO entry carries its capture's toggle value and the read side
       drops entries of an earlier capture; no pointer is cleared alone
     - bench run ``test=feedback``
   * - S2
     - ``fb_rst_n`` alone during a capture either spliced two captures or
       left the buffer filling for ever, depending on the toggle's parity.
     - high
     - either reset clears both ends of the toggle; the feedback buffer
       becomes ABORTED; ARM_CAPTURE answers status 4 while the feedback
       domain is in reset
     - bench run ``test=fb_loss`` (both parities)
   * - S3
     - The asynchronous clear of the FIFO read side by the feedback reset
       changed running core-domain logic inside its setup window.
     - high
     - the other domain's reset passes through a plain two-flop synchronizer
       and clears synchronously; its delay is in the minimum reset length
     - bench run ``test=reset_sweep`` (reset phase swept over the crossing)
   * - S4
     - Two ARM_CAPTURE commands in consecutive words moved the toggle for
       one period only, which the ``fb_clk`` synchronizer could miss.
     - medium
     - ARM_CAPTURE's response comes at least 16 cycles after its captures
       start, so toggles are always at least 16 cycles apart
     - bench run ``test=feedback``
   * - S5
     - The B saturation flag could lose an event that meets its clear.
     - medium
     - cleared in the cycle that READ_STATUS copies it; a saturation in
       that cycle leaves it set
     - specification; bench run ``test=datapath`` under the B define, with
       single clamps swept around the copy edge

135 MHz grade
-------------

The grade ``dpd_135`` changes the clock structure and keeps A0's slot, so
its plan (*DPD block plan*, section 135 MHz grade) was reviewed before its
first layout run. G1 to G7 were found in that review; G8 to G11 were found
in the grade's own runs. Run names are those of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The read registers feed the half products directly, so skew that
       clocks ``gain`` later to save the table read takes the same amount
       from the half products, which had no more to give.
     - high
     - the SRAM clock pins are planned 0.40 ns ahead of the registers'
       mean arrival at the slow corner, paid by the SRAM input side, and the
       ``gain`` registers stay on the registers' tree
     - the clock tree stage fails outside 0.30 to 0.55 ns;
       ``make g135-clocks`` (``clk_sram_offset`` at the slow corner); the
       table read at sign-off (run g135-record)
   * - G2
     - B's status word and saturation flag path into ``u_packet.queue``
       were missing from the budget, and reached -0.60 ns in B through
       spare cells.
     - medium
     - budget row for the status and flag path, from the grade's own
       synthesis
     - ``scripts/grade_paths.tcl`` on the routed layout against the budget
       (*135 MHz grade* run record, Budget as built)
   * - G3
     - The crossing and reset bounds are 8.695 ns in the shared constraint
       files, and the locked 7.407 ns binds in ``shift`` as well; editing
       those files reruns A0 and B.
     - high
     - the grade has constraints of its own, A0's with every bound at
       7.407 ns, in both modes; A0's files are unchanged
     - sign-off ``sdc`` and ``exceptions`` on the grade; the early run's
       ``max_delays_ns=7.407``; ``a0-check`` after every flow change
   * - G4
     - A0's own checks fail on the grade by construction: the floorplan
       check's 52% start window, and the clock check's spread and 1.8 ns
       insertion limit, which the plan derives as 20% of the period.
     - medium
     - the floorplan check holds the grade to A0's outline and bounds its
       start by the placed limit; the clock check takes its insertion limit
       from the grade's settings (1.48 ns) and judges the SRAM offset apart
       from the registers' spread
     - ``make g135-floorplan-check`` and ``make g135-clocks``; the
       insertion limit is not met (G10)
   * - G5
     - The die-area goal alone does not pin the outline, the pins or the
       feed points to A0's slot.
     - high
     - the floorplan reads the outline and every pin from A0's released
       layout; sign-off's ``frozen`` keeps ports, pins, pin order and
       outline against A0's routed DEF; the grid's feed points are compared
       with A0's list
     - sign-off ``frozen``; ``same_outline`` in the floorplan check, seen to
       fail on an outline moved by one site; ``make g135-feeds``
   * - G6
     - The bench at 7.407 ns had been run without B's define, and the
       simulator suite defaults to 8.695 ns.
     - medium
     - the grade's design data sets both clocks to 7.407 ns and the define;
       ``make g135-sim`` runs the whole suite so
     - ``make g135-sim`` before the first layout (22 of 22 runs); sign-off
       ``bench``
   * - G7
     - A0, B, the views and scan take all 15 cores during ``make
       signoff``.
     - medium
     - the grade runs after A0 and B on A0's eight cores, thread counts
       pinned
     - the Release 1.1 run
   * - G8
     - The feedback register region fenced the spare groups out: a FIFO
       flop lay 108.5 um from the nearest group.
     - medium
     - spare cells set down inside the region join its group
     - ``make g135-spares``: farthest cell 94.0 um (run g135-4), 94.5 um
       (run g135-8)
   * - G9
     - With the FIFO a millimetre from the ``fb_*`` pins, repair after the
       tree took the port buffers off ``fb_i[1]``, ``fb_i[4]`` and
       ``fb_q[0]``.
     - medium
     - the ``fb_clk`` registers are held in a region at the pins; the
       flow does not protect port buffers as such, so sign-off's electrical
       check remains the guard
     - sign-off ``electrical`` (runs g135-4 and g135-record)
   * - G10
     - The ``clk`` tree misses the 1.48 ns insertion limit: the root is
       A0's ``clk`` pin at the south-east, 3.6 mm by the rows from the
       capture read registers in the north-west, and the planned offset is
       built by delaying the registers' branches. The first trees reached
       1.84 to 2.10 ns.
     - medium
     - wire estimates that follow the extraction rules, spare flops added
       after the tree on the leaf nearest the mean arrival, and leaf
       buffers upsized to a 0.15 ns slew brought the latest register to
       1.529 ns and the spread to 0.105 ns; the remaining 49 ps miss is
       listed, and the derates' share of the insertion is inside every
       sign-off slack
     - ``make g135-clocks`` fails ``clk_insertion`` at the slow corner
       only; runs cts-e1 to cts-e6 and g135-4 to g135-8
   * - G11
     - The tree builder builds a planned offset by delaying the registers'
       side below their split from the SRAMs'.
     - low
     - accepted. The other method, a branch of its own for each SRAM from
       an earlier net of its subtree with up to two delay cells, gave a
       later register tree once the estimates followed extraction (1.752
       against 1.529 ns) and a ``fb_clk`` spread over the limit; before
       that it gave 1.791 ns against 2.096 ns but a ``clk`` spread of
       0.299 ns
     - runs g135-b and g135-b2; ``macro_clock_method`` in the grade's
       settings selects either

Stepping C
----------

The plan of stepping C (*DPD block plan*, section Stepping C) was read
against the RTL and B's records before the first edit, cycle by cycle
through the envelope and the packet unit. C1 to C5 were found in that
reading. The figures are those of C's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A first plan let every SWAP change the index mode together with the
       tables. Each index is used by three output samples (table 0 at once,
       tables 1 and 3 one sample later, table 2 two samples later), so a
       mode change between two active sets mixes the modes in at least two
       outputs, whatever the delay. Rounding after the delay line would
       cost about 48 cells, over the 30-gate limit.
     - high
     - The mode loads only on a SWAP that ends bypass. One spare flop
       delays ``bypass`` into ``table_bypass`` and the bank is not delayed,
       so the first active output reads three indices in the new mode.
     - bench runs ``mode_leave`` (seeds 10 and 11), every output across
       the switch held to one bank in one mode, which fail on C without
       the delay stage; ``mode_keep`` (seed 12) and ``mode_burst`` (seeds
       14 and 15), which fail when the mode loads on every SWAP
   * - C2
     - With every SWAP loading the mode, a SWAP that enters bypass with
       ``truncate`` clear switches a truncated set to rounded indices for
       the outputs before bypass reaches the tables, and bit 9 then reports
       a mode that the set never ran.
     - medium
     - A SWAP that enters bypass keeps the mode.
     - bench run ``mode_enter`` (seed 13): the last active outputs and
       status bit 9
   * - C3
     - B took both MUX2 cells of the saturation group, and the small groups
       hold only a flop, NAND2, NOR2 and INV, so neither the read-back mux
       nor the mode's hold mux exists as a cell. A gate-built read-back
       loads ``push_status``, which is on B's worst path.
     - medium
     - Bit 9 as NAND(NAND(``push_status``, mode), INV(A0's input)), which
       holds because A0's input is 0 whenever ``push_status`` is high; the
       hold mux from three NOR2; both built from small groups beside the
       queue and the packet decode, since the saturation group lies 970 um
       from the queue. Paths timed before the edit.
     - spare check of C (17 cells taken, what each group keeps), the
       equivalence proof, and the paths through the changed nets in C's run
       record
   * - C4
     - The spare flops reset to 0 and ``bypass`` resets to 1, so a delay
       flop that holds ``bypass`` is wrong for the first cycles after
       reset. The ports hide it, because those samples are invalid.
     - low
     - The delay flop takes the bypass register's output, which already
       holds the complement, and feeds ``table_bypass``, which does too.
     - equivalence proof of C's routed netlist against C's RTL
   * - C5
     - The SWAP header's unnamed bits were ignored in A0 and B, so firmware
       that set bit 0 or 1 by chance behaves differently on C. The mode has
       loads at the table addresses and at the response queue, which may
       lie far apart for a ``sdfrbpq_1`` output.
     - low
     - The interface specification states the protocol change. The mode
       flop drives four loads within 140 um, and an inverter among them
       drives the 685 um wire to the rounding carry, so no flop output
       carries the long run.
     - interface specification (*SWAP fields, revision C*); sign-off's
       electrical check on C

Derivative dpd5
---------------

The plan for ``dpd5`` (*DPD block plan*, section Derivative dpd5) was read
against the requirements, the RTL with B's and C's patches at five terms,
the floorplan script and its settings, and the records of A0, C and the
grade, before the first synthesis. A SWAP was worked cycle by cycle through
the envelope at five terms, and the outline was recomputed from the
floorplan script's formulas at 0.54 mm2 of cells, which gives a box of
3,318.7 x 1,304.1 um with the notch corner at (2,212.3, 782.5). D0 to D4
were found in that reading. The figures are those of the run record *Derivative dpd5*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D0
     - C's RTL at five terms: with the SWAP taken at edge ``T``, the first
       computed output is ``y[T-5]``, and its oldest index ``i[T-8]`` is
       still in the old index mode.
     - high
     - The delay from ``bypass`` to ``table_bypass`` is ``NUM_TERMS - 3``
       stages, two at five terms, so the first computed output is
       ``y[T-4]`` with all four indices new. At four terms it stays C's
       one stage, and dpd5's RTL at four terms is proved equal to C's.
     - bench run ``bypass_end`` (seed 16), which ends bypass into each
       index mode while samples stream and checks ``y[T-4]`` cycle by
       cycle; it passes on dpd5 and fails on C's RTL at five terms
       (``make dpd5-sim-c5``); ``make dpd5-four-terms``
   * - D1
     - With the capture block pushed against the notch, as in A0, the
       520 um arm leaves 11 um of the notch's west edge for
       ``tx_out_q[15:0]`` and ``tx_out_valid``, which need about 102 um at
       a 6 um pitch. The pins would snap 0.12 um apart and fail spacing.
     - medium
     - The capture block sits at the arm's west end, and the notch's west
       edge faces rows of cells. The pins run from the notch corner to
       190 um above it.
     - floorplan check of dpd5 (pins within the span, pin spacing of at
       least half the pitch, seen to fail on a 100 um span and a 20 um
       pitch); sign-off's DRC and port timing
   * - D2
     - The multipliers were planned in the empty slot east of the upper
       row. The west tables' gain registers lie 0.9 to 1.9 mm from it, and
       A0 lost 2.4 ns with gains 300 to 900 um from their first stage. The
       slot is also 0.15 mm2 against about 0.42 mm2 that five multipliers
       need at the 60% placed limit.
     - medium
     - Each term's first multiplier stage is held with its tap register at
       its own table's pin edge; stages 11 and 12 and the summer take the
       slot and the leg. The stage is 58,000 um2 a term, so two facing
       stages need a table channel of 350 um, not 200 um.
     - placed and routed timing of dpd5, with the worst paths into stage 10
       at every comparison run and at sign-off in the run record
   * - D3
     - A0's index region (40 x 60 um, 30 flops) and reach rule (420 um to
       the mean of the address groups) do not carry over. The five groups
       sit at x 372, 1,118 and 1,864 um, so the mean rule gives 901 um and
       a 700 um reach fails the floorplan check.
     - low
     - A 60 x 60 um region midway across the span for the 33 flops. The
       reach limit is 800 um, 20 um over the plan's 780 um, because the
       350 um channel adds height.
     - floorplan check (farthest group 786 um); address paths' setup and
       hold in the run record
   * - D4
     - Moving ``clk`` to the south edge below the table block's east end
       saves only 7 to 10% of the tree's reach, since the farthest
       registers stay 3.3 mm away. A0's tree reached 1.735 ns, 4 ps under
       20% of the period, and dpd5 has about 3,800 sinks.
     - low
     - ``clk`` in the lower row's gap between the second and third tables
       (x 1,471.68 um), with the root buffer in the channel, so the
       farthest register is 2.56 mm away. The insertion limit is 1.739 ns,
       and the tree starts from the grade's settings without the SRAM
       clock offset.
     - clock check of dpd5 at all three corners

Revision D
----------

The plan for revision D (*DPD block plan*, section Revision D: power
recovery) was read against the requirements, A0's RTL with B's and C's
patches, the testbench's workload run, sign-off's rules on power, A0's
sign-off instance report of Release 1.3 and the SRAM Liberty, before the
first edit. Each macro's power was recomputed from the activity file and the
Liberty's state-dependent clock energies. P1 to P5 were found in that
reading. The figures are those of the run record *Revision D*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Sign-off prices an SRAM's clock energy from each pin's own high
       probability, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were
       independent. Capture macro 0 of A0 is priced at 2.61 mW for its clock
       pin, and the real states give 2.79 mW. With D's write and read strobes
       (1,024 writes and 640 reads a macro) a capture macro is priced at
       0.18 mW against a real 1.25 mW, so the capture change would show about
       15 mW where it saves about 11.6 mW, and D could pass the goal while
       drawing about 67 mW.
     - high
     - The project counts each macro's joint pin states at every edge of the
       workload on the same activity, and adds any excess over sign-off's
       figure through ``[power] macro_mw``, with its reason, for C's baseline
       and for D. Both figures are recorded.
     - ``make macro-states-c`` and ``make macro-states-d``, whose activity
       matches sign-off's annotation on every macro pin; ``make
       macro-states-bad``, in which each of eight broken inputs stops the
       count; sign-off's power figure of D with the added macro power
   * - P2
     - Every three-multiplication complex product needs a pre-add of the gain
       halves after the fixed SRAM read register. The table word has 4 free
       bits, against 15 for a pre-added gain. The gain to stage 10 path has
       +1.17 ns in A0 (``gain[3]`` to ``ii_low[21]``), about the cost of a
       14-bit carry add at the slow corner, and the latency has no stage to
       spare. It saves about 2 mW, not 3 to 5.
     - high
     - The lever is dropped from the plan. It may be taken up only with
       stage 10 met at synthesis and every added register counted.
     - the plan
   * - P3
     - Without the multiplier lever, the plan's ranges gave 10.5 to 15.5 mW,
       short of the 15.6 mW needed. Its capture estimate rested on ``A_REN``
       (91.4 against 80.0 pJ), worth about 0.5 mW, and missed the mask pins
       (4.7 mW, following the packet unit's position bit through every reload
       and read), the data pins of the output macros (1.5 mW, following
       ``tx_out`` every cycle) and the table reads in bypass before the first
       SWAP (about 1.6 mW).
     - medium
     - Mask inactive and address, data and mask pins quiet outside access
       cycles, table reads stopped in bypass, the estimates re-based on the
       instance report.
     - the run record's table of each lever's saving, by unit group and
       macro pin, with its run
   * - P4
     - If the table reads stop with the packet unit's ``bypass``, a SWAP with
       ``enter_bypass`` at edge ``T`` stops them from ``y[T-7]``, while C
       still computes ``y[T-7]`` and ``y[T-6]`` from the tables. Those two
       outputs then use held gains, and a clamp on them can set the
       saturation flag where C does not.
     - medium
     - ``A_MEN`` follows ``table_bypass``, which travels with the address.
     - ``make dpd-d-lockstep``, which enters bypass while samples stream, in
       both index modes, and compares every output port in every cycle with
       C's RTL
   * - P5
     - 63.0 mW is 19.8% below 78.6 mW.
     - low
     - The goal is 62.9 mW.
     - the locked limits

Derivative dpd_e
----------------

The plan for ``dpd_e`` (*DPD block plan*, section Derivative dpd_e: area
recovery) was read against the requirements, D's capture RTL and patch, the
floorplan script, its settings and check, the records of D and ``dpd5`` and
the SRAM LEF and Liberty, before the first edit. The outline was recomputed
with the floorplan script's margins, gaps and row snapping, the pin spacing
on each edge was worked out, and the capture macros' power was recomputed
from D's access counts and the Liberty. E1 to E5 were found in that reading.
The figures are those of the run record *Derivative dpd_e*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A first arrangement put each term's first multiplier stage at its own
       table's pin edge, as ``dpd5`` does, in a 120 um table channel. After
       the pin-edge halos that channel holds 137,100 um2 of rows, where the
       four first stages take about 232,000 um2, and ``dpd5`` needed 350 um
       for two facing stage regions. The 33 ``tx_in_*`` pins over 100 um
       would stand 2.94 um apart on the track grid, under the check's 3.0 um.
     - high
     - The table block is A0's: a 200 um channel holding the envelope,
       index and delay registers, the multipliers' tap region at its east
       mouth and the multipliers east of the tables. ``tx_in_*`` get about
       180 um.
     - placed and routed timing of ``dpd_e`` with its gain to stage 10
       paths, and the floorplan check's pin spacing (``make
       dpd-e-floorplan-check``)
   * - E2
     - Two 1024x64 capture macros draw 6.82 mW at their clock pins on the
       workload against D's 4.99 mW, so ``dpd_e`` starts at about 62.64 mW,
       0.26 mW under the goal. Four 512x64 macros in the arm would need a
       box of about 3.35 mm2 to leave the ``tx_out_q`` pins their edge, over
       the area goal.
     - high
     - The memory choice stays at two 1024x64 macros. The change is priced
       first with the SRAM state count, and the savings of the smaller die
       and any further lever are measured and kept only where they save.
     - ``make macro-states-e`` on ``dpd_e``'s RTL before layout, each kept
       saving's run, and sign-off's power figure with the added macro power
   * - E3
     - With A0's core margin, ``capture_gap`` of 40 um and ``east_strip`` of
       20 um, the floorplan script needs a 1,649 um arm and widens the die to
       2,474 um (3,166,310 um2). Snapping 1,280 um to whole rows gives 333
       rows and 3,075,408 um2. Both miss the goal.
     - medium
     - Gap and strip at the 5 um side halo, since every signal pin of the
       1024x64 is on its south face, and 332 rows: 2,400 x 1,277.64 um,
       3,066,336 um2. The floorplan check takes a one-row capture block.
     - the floorplan check on ``dpd_e`` and sign-off's die area goal
   * - E4
     - The state count's probe fixes the 1P address at 9 bits. A bind copied
       for the 1024x64 drops ``A_ADDR[9]`` and ``A_BIST_ADDR[9]`` silently,
       so the script stops on pins never seen and the new macro can't be
       priced. The kit list holds only the 512x64 Liberty.
     - low
     - The probe takes the address width as a parameter and prints it, the
       1024x64 Liberty joins the list, and the bad-input cases stay on the
       512x64 files.
     - ``make macro-states-bad`` and ``make macro-states-e``
   * - E5
     - The 1024x64's clock to ``A_DOUT`` is 7.27 to 7.41 ns at the slow
       corner against 6.42 to 6.56 ns, which leaves about +0.44 ns into the
       capture read register after uncertainty, derate and setup, 0.86 ns
       less than in D.
     - low
     - The read register sits at the macro's pin edge, and the path is
       timed at the first placement.
     - placed and routed timing of the capture read path in the run record

Timed gate-level simulation
---------------------------

The plan for the timed runs (*DPD block plan*, section Timed gate-level
simulation and glitch power) was read against the locked testbench's reset
checks, the cell and SRAM models' timing checks, sign-off's crossing report
and its power and activity sessions before the first run. T1 to T5 were
found in that reading. The figures are those of the run record *Timed
gate-level simulation and glitch power*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The testbench reads ``tx_out_valid``, ``cfg_ready`` and ``rsp_valid``
       0.1 ns after ``rst_n`` falls and at every edge while it is low. In a
       netlist the reset reaches them through the synchronizer's
       asynchronous clear, the reset tree and the shell's output delay
       (about 4.5 ns), so every run would fail at its first reset, on every
       level.
     - high
     - The shell shows the testbench these outputs low while its ``rst_n``
       is low, and its own assertion holds the netlist's outputs to a
       reset-to-output time of 8.5 ns, which the interface specification
       states and static timing bounds (8.19 ns at worst).
     - ``make timed-shell-bad`` (the assertion fails on a 1.0 ns time),
       ``make reset-to-output-bad``, and the reset runs of every level at
       both corners
   * - T2
     - ``resets`` asserts ``rst_n`` at a random phase. While the
       sample-delay and gain registers clear, the stage 10 products change
       through their whole path delay, so a setup or hold check fires on a
       stage 10 flop that is itself in reset, and the run fails on a
       correct design. SRAM pins driven from cleared registers do the same.
     - high
     - Setup and hold checks of a register are excused from its reset
       port's fall until its own reset pin rises, and SRAM checks from a
       reset's assertion to its release. The first runs showed two more
       cases of the same kind, the FIFO's read data register while
       ``fb_rst_n`` clears the words and clock gates while their domain
       clears, which have rules of their own. Recovery and removal stay
       checked at every release.
     - the reset runs at both corners, with the count of excused checks in
       the run record
   * - T3
     - The first plan exempted the pointer and reset synchronizers only.
       ``u_arm_sync``, ``u_overflow_sync``, ``u_fb_reset_seen`` and
       ``u_core_reset_seen`` are synchronizers too, and both stages of each
       ``dpd_reset_sync`` take the reset port at ``RESET_B``, so a release
       near a clock edge fires a recovery check, and whether a level passes
       would depend on its seed.
     - high
     - The first stage of every ``dpd_sync`` is exempt from setup and hold
       and both stages of each ``dpd_reset_sync`` from recovery and
       removal, taken per level from sign-off's crossing report. One
       directed run per synchronizer places its event within 0.3 ns of that
       flop's clock.
     - the exemption list in the run record, and ``make timed-directed``
   * - T4
     - The multipliers' logic draws about 11 mW at zero delay. An excess of
       19% there puts D over 62.9 mW and 7% puts ``dpd_e`` over, and D's
       gain register is clocked at 1.713 ns against 1.51 to 1.65 ns for the
       sample-delay registers feeding the same products. Stage 11 is
       already carry-save, a register stage at stage 10 costs about 5.9 mW,
       and the simulator has no transport option for an upper bound.
     - high
     - D's excess is measured first, on its released database, by unit
       group, and any fix is sized to it. The bound comes from zero pulse
       limits in the delay file where the simulator honours them, else it is
       listed as not measured.
     - ``make glitch-check``, D's and ``dpd_e``'s check in ``make signoff``
   * - T5
     - Sign-off's activity comes from its own two-state run from set
       initial values, memories included. A four-state zero-delay run from
       unknown values reads a table bank never written in bypass, so the
       multipliers' activity differs, and a 2% tie could fail for a reason
       that has nothing to do with pricing.
     - medium
     - The price is tied by pricing sign-off's own activity with the flow's
       power analysis. The timed and zero-delay runs start from the same
       initial values, memories included, and only their difference is
       used.
     - the tie figure of each level in the run record

Stepping D1
-----------

The plan for D1 (*DPD block plan*, section Stepping D1) was read against D's
RTL and routed database, the spare check, the library's limits and the
lockstep of D against C before the stepping was written. F1 to F5 were found
in that reading. The figures are those of the run record *Revision D1*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The first plan made a buffer DONE when its 2,048th sample was
       written into the FIFO before ``fb_rst_n`` fell. A sample written just
       before the fall is taken at e2 and counted at e3, where the core
       domain has seen the reset, and one written later never reaches the
       read side, so a correct D1 would fail the new run, or its model
       would contradict the specification.
     - high
     - The rule is stated at the read side, in ``clk`` edges between a
       sample's FIFO write and the fall (*DPD interface specification*,
       section Revision D1), and the model follows it under D1's define.
       The new run places the fall 0 to 4 edges after the write of the
       2,048th sample.
     - the run ``fb_reset_edge`` on D1's RTL and netlist, and its failure
       on D and every earlier level
   * - F2
     - With the storage unreset, the write side's reset still writes
       words. Its registers clear at times spread by the reset tree (1.36
       to 2.12 ns after ``fb_rst_n`` at D's slow corner), so an entry
       gate's enable can decode a wrong entry while ``fb_clk`` rises and
       overwrite a word that the read side already sees as written.
     - high
     - Each entry gate's enable is forced low by ``fb_rst_n`` at its pin,
       ahead of the synchronizer and the reset tree, through a spare
       inverter and NOR beside each gate. A timing check of the project's
       own shows that this path beats the reset to every register that
       forms an enable or a word. No timed rule is added that could hide a
       write into an entry already shown written.
     - ``make dpd-d1-race`` (lead with sign-off's derates 0.575 ns slow,
       0.256 ns fast) and
       ``make dpd-d1-race-bad``, and the timed run that sweeps the fall
       across one ``fb_clk`` period
   * - F3
     - The spare check fails a taken spare whose inputs are all still on a
       tie cell, and the constant's drivers are spares whose inputs stay
       tied on purpose.
     - high
     - The spare check accepts a tied spare only when its output drives
       nothing but the storage flops' reset pins or buffers that feed only
       them.
     - ``make dpd-d1-spares`` and ``make dpd-d1-spares-bad``, in which a
       write pointer flop's reset on a constant net fails it
   * - F4
     - One spare on all 264 ``RESET_B`` pins is about 1.28 pF before wire,
       against a fanout limit of 8 and 0.3 pF in the slow library.
     - medium
     - The constant reaches 75 storage pins directly and 189 through the 8
       reset buffers of D that feed only storage flops, whose inputs move to
       it. Eleven spare drivers take eight loads at most (0.038 to 0.075 pF
       each, with wire), and sign-off's slew, capacitance and fanout checks
       judge the nets.
     - sign-off of ``dpd_d1``
   * - F5
     - A lockstep excuse bounded by the reset window's edges fails on every
       later READ_STATUS and READ_CAPTURE of the changed buffer, which keeps
       its state and count until its next ARM_CAPTURE.
     - medium
     - The lockstep excuses a buffer that the rule changes for its life, to
       its next ARM_CAPTURE or reset, by rule and with its count.
     - the lockstep of D1 against C and its planted differences
