Synthesis at three term counts
==============================

The plan sets ``NUM_TERMS`` at 4 and accepts 3 to 5, whichever comes nearest
the estimate of 31,000 cells at the first synthesis. The full RTL was
synthesized at each of the three values with the functional constraints, the
slow-corner libraries (1.08 V, 125 C) and the technology LEF for the wires:

.. code-block:: sh

   make synth NUM_TERMS=3 SYNTH_DIR=build/synth/terms3
   make synth NUM_TERMS=4 SYNTH_DIR=build/synth/terms4
   make synth NUM_TERMS=5 SYNTH_DIR=build/synth/terms5

Registers keep their RTL names, and constant or equal ones are kept. At 4
terms a synthesis that was free to merge them gave 29,338 cells and 3,400
flip-flops, so keeping them costs nothing measurable here. Layout swaps
every flip-flop for its scan twin one for one, so the cell count is the same
with scan. The area column counts every flip-flop at the area of its
twin (63.5 um2 for ``sg13g2_sdfrbpq_1`` in place of 49 um2).

Results
-------

.. list-table::
   :header-rows: 1

   * - ``NUM_TERMS``
     - cells
     - buffers
     - cells without buffers
     - flip-flops
     - SRAMs
     - standard-cell area with scan (mm2)
     - slack, layout estimate (ns)
     - slack, ideal clocks (ns)
   * - 3
     - 22,000
     - 458
     - 21,542
     - 3,006
     - 7
     - 0.375
     - +0.03
     - -1.01
   * - 4
     - 29,194
     - 495
     - 28,699
     - 3,409
     - 8
     - 0.466
     - +0.01
     - -1.04
   * - 5
     - 32,953
     - 709
     - 32,244
     - 3,818
     - 9
     - 0.525
     - +0.04
     - -1.19

The first slack is the synthesis estimate of the laid-out design (wires, clock
tree and port buffers). The second is a plain report with ideal clocks and
wires by fan-out alone, before any repair, and is the more pessimistic of the
two. At every setting the latest paths end in the complex multipliers, where
a carry chain of about 30 bits runs in one cycle. Placement gives the figure
that counts.

Choice
------

``NUM_TERMS`` stays at 4. It comes to 29,194 cells, 1,806 below the
estimate, against 1,953 above it at 5 and 9,000 below it at 3. Without
buffers the order of 4 and 5 turns (2,301 below against 1,244 above), but the
estimate also holds the hold buffers on the SRAM inputs and the spare cells,
about 3,000 cells that only layout adds. With them 4 terms lands near the
estimate after placement, while 5 would pass it by some 5,000. The value is
already the default of the top module, so the RTL does not change.

The standard cells at 4 terms take 0.466 mm2 with scan, close to the 0.47 mm2
that the plan sized the outline with. With the 1.203 mm2 of macros at 52%
utilization the core needs 3.21 mm2, so the outline stands.

A term adds about 405 flip-flops and 5,500 cells on average here, against the
plan's 4,200. The step from 3 to 4 terms (7,194 cells) is larger than the
step from 4 to 5 (3,759).

Not checked
-----------

* Equivalence with the RTL was proved at 4 terms only.
* The slack figures are synthesis estimates. No layout was made at 3 or 5
  terms.
