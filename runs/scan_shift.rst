Scan shift through the routed netlist
=====================================

The sign-off command does not trace scan chains, so the project shifts a sequence
through every chain of the routed netlist in simulation (``make scan-sim``).
The netlist runs in four states with the kit's cell and SRAM models, with
their specify blocks off, and every flop starts unknown. The bench holds
``test_mode``, ``scan_en``, ``rst_n`` and ``fb_rst_n`` high and runs ``clk``
and ``fb_clk`` at 40 ns, with ``fb_clk`` 13 ns behind. Each chain gets its own
PRBS31 sequence on its own clock, and each clock stops once for a while
(``clk`` for 37 periods, ``fb_clk`` later for 53), so that a flop on the wrong
clock tree breaks its chain.

Before the shift, a script compares the chain list with the netlist. Every
scan flop of the netlist must be on exactly one chain, and each chain must
list as many flops as its length says.

Method
------

* At each falling edge of its clock, a chain's ``scan_out`` is sampled and
  its next ``scan_in`` bit is driven. ``scan_out[k]`` at step n must equal
  the bit driven at step n minus the chain's length.
* Each clock runs 761 steps, which is the longest chain plus 320. Every step
  after the flush is compared, and an unknown there is an error.
* The measured length is the smallest delay, up to 64 beyond the listed
  length, at which every compared step matches. It must equal the listed
  length.
* The bench prints ``SCAN PASS`` or ``SCAN FAIL`` and exits non-zero on a
  fail. It also fails on a missing or unreadable chain list.

Result on the routed netlist
----------------------------

The routed netlist holds 3,716 scan flops. Of these, 774 are clocked through
one of the 18 clock gates (counted by their leaf nets), so the shift also shows
that ``test_mode`` opens every gate. All nine chains pass.

.. code-block:: text

   scan list: 9 chains, 3716 flops listed, 3716 scan flops in the netlist
   SCAN LIST PASS
   shifting 761 cycles on each clock through 9 chains (build/pnr/spare_chains.txt)
   chain   clock  length  measured  checked  mismatches  unknown  result
       0     clk     441       441      320           0        0  pass
       1     clk     414       414      347           0        0  pass
       2     clk     420       420      341           0        0  pass
       3     clk     420       420      341           0        0  pass
       4     clk     419       419      342           0        0  pass
       5     clk     424       424      337           0        0  pass
       6     clk     420       420      341           0        0  pass
       7     clk     420       420      341           0        0  pass
       8  fb_clk     338       338      423           0        0  pass
   SCAN PASS

The whole target took 1.5 s, with the simulation on four cores. The placed
netlist (``make scan-sim-placed``) passes in the same way with 3,711 flops.

Chain list of the routed netlist
--------------------------------

Global routing adds five spare flops to chains 0, 1, 5 and 6, and writes the
chains again as ``spare_chains.txt``. Placement's ``scan_chains.txt`` no
longer describes the routed netlist. When the routed netlist was run against it
by hand, both checks failed as they should:

.. code-block:: text

   scan list: 5 scan flops of the netlist are on no chain, such as spare_122_sdfrbpq_1_0
       0     clk     440       441      320         162        0  FAIL
       1     clk     413       414      347         176        0  FAIL
       5     clk     422       424      338         156        1  FAIL
       6     clk     419       420      341         173        0  FAIL

The unknown in chain 5 is the start value of a flop, seen one step before the
true length. The target therefore reads the routed netlist with ``spare_chains.txt`` and
the placed one with ``scan_chains.txt``.

Fails on bad inputs
-------------------

``make scan-sim-bad`` writes three broken inputs into the build folder and
passes only when each run fails and names the broken chain alone.

.. list-table::
   :header-rows: 1

   * - input
     - change
     - list check
     - shift
   * - ``broken.v``
     - scan input of ``g_term[2].u_cmul.qq_low[1]`` moved to the net ahead of
       its predecessor, so chain 4 skips one flop
     - pass
     - chain 4 measured 418 against 419, 169 mismatches
   * - ``wrong_clock.v``
     - clock of ``u_fb_fifo.g_entry[6].entry[15]`` on chain 8 moved to a leaf
       of ``clk``
     - pass
     - chain 8 measured none, 241 mismatches, 16 unknown
   * - ``wrong_length.txt``
     - chain 8 listed with 339 flops instead of 338
     - fail
     - chain 8 measured 338 against 339, 230 mismatches

The three runs took 4.2 s together.

Not checked
-----------

* Shift timing. The cells run without delays, so setup and hold in shift
  mode rest on static timing at sign-off.
* Capture. Only shift is simulated. ``scan_en`` never falls.
* A two-state run from random flops in Verilator was not made. The
  four-state run covers unknown start values, and the kit's models worked
  in the simulator, so no cells from Liberty were needed.
