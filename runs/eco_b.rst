Revision B on A0's routed layout
================================

The stepping script ``flow/eco_b.tcl`` ran on A0's final database of 36,386
cells, built from the flow of commit 5166cdd. It connected 33 spare cells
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
  set the flag only in bypass. We rebuilt the term as two AND gates on the
  flop's output as "not bypassed", and the script stops if the register is
  no longer the inverted kind. The next proof passed.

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
