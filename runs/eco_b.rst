Revision B on A0's routed layout
================================

The stepping script ``flow/eco_b.tcl`` ran on A0's final database of 36,386
cells, the one that A0's sign-off passed on. It connected 33 spare cells
(23 for the index rounding, 10 for the saturation flag), added no cell, moved
none, and routed the 62 nets whose pins changed with the incremental global
router and the detailed router. The edit and the routing took under a
minute on three cores.

First runs
----------

* The first run stopped at the first edit, because the spares were placed
  with dont_touch and the database refuses to disconnect their inputs
  (ODB-0370). The script now lifts the attribute on the cells it takes and
  sets it again after the edit.
* The equivalence proof of the next layout failed on ``rsp_data[7]``:

  .. code-block:: text

     Found difference for PO: rsp_data[7] (index 0)
     diagnosis: suspect: spare_saturation_nor2_1_1 (sg13g2_nor2_1) net eco_b_saturation, should be the golden's saturation

  ``bypass_15`` resets to 1, so the reset-to-0 scan flop holds its
  complement, and the NOR gate that took the flop's output as ``bypass_15``
  set the flag only in bypass. The term was rebuilt as two AND gates on the
  flop's output as "not bypassed", and the script stops if the register is
  no longer the inverted kind. The next proof passed.

Later changes
-------------

* ``push_status`` was taken by its generated net name. The script now finds
  it by a query on the registers of its condition (*Revision B*) and stops on none or more than one match. On a copy of A0 with
  the AND gate's input moved, and on one with a second gate in series:

  .. code-block:: text

     FLOW ERROR: 0 of 57 nets in the queue pointers' cone match push_status
     FLOW ERROR: 2 of 61 nets in the queue pointers' cone match push_status probe_twin_net _00880_

* B steps the A0 that is handed over. ``make a0-identity`` records the
  digests of A0's routed DEF, netlist and GDS in ``runs/a0_identity.sha256``,
  and the stepping and the XOR first check the rebuilt A0 against them. The
  GDS is written without header dates, and the flow gives the same files on
  8 and on 2 cores at its pinned thread count, so a rebuild matches. On a
  copy of A0 with one cell moved:

  .. code-block:: text

     A0 CHECK FAIL: build/a0_bad differs from the released A0 in runs/a0_identity.sha256

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B
   * - worst setup, func, slow corner (sign-off)
     - +1.028 ns
     - +0.740 ns
   * - worst hold, func, fast corner (sign-off)
     - +0.058 ns
     - +0.058 ns
   * - worst setup and hold through the changed nets (flow, slow and fast)
     - 
     - +1.155 ns, +0.261 ns
   * - clock skew at the slow corner (project's check)
     - 0.143 ns
     - 0.143 ns
   * - power, workload run (bench of commit 85391b7)
     - 79.2 mW
     - 79.2 mW
   * - router markers (apart from the notch ports)
     - 0
     - 0
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 63
   * - shapes that differ below Metal1
     - 
     - 0 on 9 layers

The worst setup path of B is the response queue bit that now returns the
flag. The mux in front of it adds 0.43 ns to a path from the packet unit's
skid counter. The rounding adds a ripple of eight AND gates between the
magnitude register and table 0's address, and its paths keep more than 5 ns.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench on the patched RTL with ``DPD_REVISION_B``, Verilator
     - 9 of 9 runs pass
   * - equivalence, routed netlist of B against the patched RTL
     - equivalent (full proof)
   * - XOR against A0 below Metal1
     - empty
   * - XOR against a copy of B with one XOR2 cell moved by 0.48 um
     - fails, 79 shapes on Activ, GatPoly, Cont and pSD
   * - sign-off, logic, timing and layout groups
     - 21 checks pass
   * - scan shift simulation of B's netlist, all nine chains
     - pass
   * - bench with ``DPD_REVISION_B`` on A0's RTL
     - fails (datapath and workload runs), as it must

Sign-off
--------

``signoff run signoff/dpd_b.toml -j 4`` ran once on three cores and took 36
minutes. Every check passed except ``record``, which failed because
``runs/signoff.csv`` has no row for ``dpd_b`` yet:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 401 s
           note: logic: frozen.except allows 11 changes
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  lvs          11 of 11 items passed, 645 s
   PASS  drc          3 of 3 items passed, 2145 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd_b: run once with --record, and commit it
   SIGNOFF FAIL dpd_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The 11 changes that ``[frozen]`` allows are the loads of the rounded index
(table 0's SRAM and the eight flops of the first index delay register), the
flag's spare flop and ``queue[1][7]``. Without the ``except`` list the logic
item names exactly these and nothing else.

A clean checkout of commit 85391b7, whose bench checks B's saturation flag,
rebuilt A0, ran the stepping and then ``signoff run signoff/dpd_b.toml -j 6
--record`` (24 minutes), followed by B's equivalence, XOR and scan-shift
targets:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   SIGNOFF PASS dpd_b: 30 passed; not applicable: rebuilt, levels, faults, record
   equivalence of the routed B netlist with the patched RTL: equivalent
   xor: 9 layers below Metal1 compared, 0 shapes differ
   SCAN PASS

Not done or not checked
-----------------------

* The bench checks the saturation flag from the specification under the
  B define, on the patched RTL. It does not run on B's routed netlist apart
  from the sign-off command's gate simulation of B.
* Until commit 6432be6 the project's spare check failed its connections
  item on B's layout, as it had to, because it required every spare input
  to be tied. The stepping now lists the spares it takes in
  ``consumed_spares.txt``, and ``make eco-b-spares`` holds every other spare
  to A0's rules and passes (7 items). With one taken spare left off the list
  it fails:

  .. code-block:: text

     FAIL  connections: 128 spare flops on clk and _27600_, 2 faults {spare_rounding_xor2_1_5/B not tied} {spare_rounding_xor2_1_5/A not tied}
* The RTL check rests on random cycles for 649 of 13,215 compare points in
  the multipliers, as in A0. The equivalence proof is full.

Release 1.0
-----------

The layout of A0 changed before the release (*Sign-off of revision A0*), and
B was stepped again from it. The stepping took the same 33 spares except
the saturation group's flop, where it took the other one of the pair, so
``[frozen]`` now lists the group's flops by pattern. The clean checkout of
commit 484fe58 then gave, at the release bars:

.. code-block:: text

   A0 CHECK PASS: build/pnr is the released A0
   eco: 33 spare cells connected and listed in consumed_spares.txt, 62 nets touched
   PASS  frozen       9 of 9 items passed
   SIGNOFF PASS dpd_b: 31 passed; not applicable: rebuilt, levels, faults
   xor: 9 layers below Metal1 compared, 0 shapes differ
   7 passed, 0 failed                        (spare check with the taken list)

B's setup is +0.693 ns at the slow corner and its hold +0.135 ns at the fast
corner. The worst path is still the response queue bit that returns the
flag.
