Revision B
==========

Revision B is a metal-only stepping of A0. It adds two functional changes,
each built from spare cells that A0 already holds, and keeps the 17-cycle
latency. The RTL change is ``dpd_b.patch``, which make applies to a copy of
``rtl/`` in ``build/eco_b/tree``. The frozen RTL and the A0 flow stay as they
are, so ``make final`` still rebuilds A0's database, and ``flow/eco_b.tcl``
then edits that database.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - RTL
     - gates
   * - index rounding
     - ``index = min(255, magnitude[8:1] + magnitude[0])`` in
       ``dpd_envelope``, ahead of table 0's address and the index delay line
     - 8 AND2, 7 XOR2, 8 OR2 of the rounding group
   * - saturation flag
     - ``saturation`` from ``dpd_summer``, the sticky ``saturation_flag`` in
       ``dpd_packet``, returned in bit 7 of status word 0
     - 1 scan flop, 3 OR2, 3 AND2, 1 INV, 2 MUX2 of the saturation group

Index rounding
--------------

The increment is a ripple of AND gates from ``magnitude[0]``. Let
``a = magnitude[8:1]`` and ``c0 = magnitude[0]``::

    c[k+1]   = a[k] & c[k]              k = 0 .. 7
    index[k] = (a[k] ^ c[k]) | c[8]     k = 0 .. 6
    index[7] = a[7] | c[7]

The carry out ``c[8]`` is high only for ``a = 255`` with ``magnitude[0] = 1``,
the one case that must hold at 255, so it forces every bit high. Bit 7 needs
no XOR, because ``a[7] & c[7]`` is that same case.

Every load of ``magnitude[8:1]`` moves to the rounded net except the scan
data inputs, so the chains still shift the register itself. On A0's layout
these loads are the first index delay register and the buffers in front of
table 0's address pins.

Saturation flag
---------------

::

    saturation = valid_15 & !bypass_15 & (clamp_high_i | clamp_low_i | clamp_high_q | clamp_low_q)
    flag      <= saturation ? 1 : flag & !push_status
    queue[1][7] D = push_status ? flag : (A0's input)

A0's queue input for that bit is 0 whenever ``push_status`` is high, because
the status word had a constant 0 there, so the mux only replaces that
constant. The flag uses one of the two spare flops of the saturation group,
which is on ``clk``, on the core reset and on a scan chain already.

Two nets of A0's netlist are taken with care:

* ``bypass_15`` resets to 1 and the scan flop resets to 0, so synthesis keeps
  its complement in the flop. Its output is used as "not bypassed", and the
  script stops if the register's name no longer marks it so.
* ``push_status`` has no name of its own in the netlist. The script finds
  it by a query on register names, and the equivalence proof confirms it.

In the RTL, ``push_status`` is high for a READ_STATUS at the head of the skid
buffer in the idle state while the queue is empty and no read is in flight.
Both queue pointers load on it, so it lies in the fan-in cone of every bit
of ``write_pointer`` and ``read_pointer``. The script takes the nets that the
six cones share and keeps the gate outputs that are computed from the
registers below and from no others. Buffers and delay cells only repeat a
net and are passed over. One net must remain, and the script stops if none
or more than one does. On A0's layout the query gives ``_00880_``, the output
of an AND2.

.. list-table::
   :header-rows: 1

   * - part of the condition
     - registers (``u_packet`` unless named)
   * - idle state
     - ``state[2:0]``
   * - command at the head
     - ``skid_count[1:0]``, ``cfg_offered``, ``cfg_ready_seen``,
       ``skid[0][31:28]``, ``cfg_word[31:28]``
   * - empty, idle queue
     - ``write_pointer[2:0]``, ``read_pointer[2:0]``, ``read_sent``,
       ``u_capture.read_data_valid``

Verification
------------

* The team testbench runs on the patched RTL with ``DPD_REVISION_B``, which
  switches the reference model to the rounded index (``make eco-b-sim``).
  With the define the bench also checks the saturation flag. Test
  ``datapath`` clears it by a read, clamps one output at a time on I and Q
  at both limits, moves the clamped output around the copy of a
  READ_STATUS, clamps without a break, and checks that reset clears the
  flag and bypass never sets it. Every READ_STATUS response of a run is
  also held to the clamped outputs since the previous copy. In A0 the bench
  requires bit 7 to be clear.
* Equivalence proves the routed netlist of B against the patched RTL
  (``make eco-b-equiv``).
* An XOR of B against A0 covers every layer below Metal1
  (``make eco-b-xor``).
* The spare check runs on B with the list of spares that the stepping
  took, which the script writes to ``consumed_spares.txt`` beside B's
  database (``make eco-b-spares``). Those spares are left out of the small
  groups, the reach and the connection rules, and every other spare is held to
  A0's rules. The rounding and saturation groups are counted as placed. A
  listed name that is no spare, is still tied or is listed twice fails the
  check.
* The sign-off configuration ``signoff/dpd_b.toml`` holds B to the
  specification's limits, and its ``[frozen]`` table to A0's placement,
  cells, pins and clock tree.

Revision C
==========

Revision C is a metal-only stepping of B. Its RTL change is
``dpd_c.patch``, applied after ``dpd_b.patch`` to a copy of ``rtl/`` in
``build/eco_c/tree``, and ``flow/eco_c.tcl`` edits B's routed database. The
procedures that B's and C's scripts share are in ``flow/stepping.tcl``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - RTL
     - gates
   * - index mode
     - ``index_truncate`` in ``dpd_packet``, loaded with ``head[0]`` on a
       SWAP taken in bypass with ``head[1]`` clear; the rounding carry in
       ``dpd_envelope`` is ``magnitude[0] && !index_truncate``
     - 1 scan flop, 1 NAND2, 3 NOR2, 2 INV of small groups, 1 AND2 of the
       rounding group
   * - ``enter_bypass``
     - a SWAP with ``head[1]`` set sets ``bypass`` and keeps ``bank``
     - 2 NAND2, 1 NOR2, 2 INV of small groups
   * - bypass delay
     - ``bypass_late`` between ``bypass`` and ``table_bypass``
     - 1 scan flop of a small group
   * - status bit 9
     - ``index_truncate`` in bit 9 of status word 0
     - 2 NAND2, 1 INV of small groups

Nets taken by query
-------------------

The script finds every net it needs by a query on register names and on
the structure around them, and stops when a query finds none or more than
one.

.. list-table::
   :header-rows: 1

   * - net
     - query
   * - SWAP condition
     - the one net that both the bank register's XOR and the bypass
       register's OR take besides the registers themselves (``_26594_`` on
       B's layout). Synthesis shares it with the decode of other commands,
       so its cone holds more registers than the SWAP decode.
   * - ``head[0]``, ``head[1]``
     - the data inputs of ``table_data[0]`` and ``table_data[1]``, whose
       cones must be exactly ``skid[0][k]``, ``cfg_word[k]`` and
       ``skid_count``
   * - ``bypass``
     - the register holds the complement (``_DFFE_PP1P_``), and the one
       inverter on its output gives ``bypass``
   * - ``push_status``
     - B's query
   * - rounding carry
     - ``magnitude[0]``, whose two logic loads are B's first carry gates

Both registers of the change that hold a complement, ``bypass`` and
``table_bypass``, are checked by name, and the delay flop between them
takes the complement too. The spare flops reset to 0, as the complement of
a bypass that resets to 1 does.

Each gate takes the nearest free cell of its type among the small groups,
measured from the middle of the cells that it connects, and the script
stops if none lies within 250 um. The cells taken lie 37 to 190 um from
their pins.

Verification
------------

* The bench runs with ``DPD_REVISION_C``, which keeps every check of B and
  adds the index mode to the model (``make eco-c-sim``). Across every SWAP
  each output must be bypass or one bank read in one mode on all terms,
  and runs ``mode_leave``, ``mode_keep``, ``mode_enter`` and ``mode_burst``
  (``tb/revision_c_runs.txt``) cover the cases of the design review's
  table *Stepping C*. The same bench fails on B's RTL (``make
  eco-c-sim-b``).
* C steps the B that was released. ``runs/b_identity.sha256`` holds the
  digests of B's routed DEF, netlist and GDS (``make b-identity``), and
  ``make b-check`` compares the rebuilt B with them before the script runs.
* Equivalence proves C's routed netlist against the RTL with both patches
  (``make eco-c-equiv``), and the XOR against A0 covers every layer below
  Metal1 (``make eco-c-xor``).
* The spare check runs on C with the list of all spares that B and C took,
  reports what C took from its own list, and counts what each kind of group
  keeps (``make eco-c-spares``).
* ``signoff/dpd_c.toml`` holds C to the specification's limits and, by its
  ``[frozen]`` table, to A0's placement, cells, pins and clock tree.
