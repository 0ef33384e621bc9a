Sign-off of revision A0
=======================

The first whole run of the sign-off command on the routed A0 layout failed
on crossings in shift mode and on two buffers that drove nine pins, and
*Clock trees, routing and the first sign-off* gives those causes and fixes. The second run, on the
layout of commit 5166cdd with the RTL of commit 49bc1b9
(``signoff run signoff/dpd.toml -j 8 --record``), gave SIGNOFF PASS in 25
minutes on eight cores, 23 of them in DRC.

``make signoff`` on a clean checkout of commit 5c7045b rebuilt the same
layout from the RTL and passed again, with every figure within 2% of the
recorded ones. The testbench then changed (commit 85391b7: checks of B's
flag, and realistic gains that had lost their real part under Verilator), so
the workload's power moved from 73.0 to 79.2 mW. A clean checkout of 85391b7
was therefore rebuilt and signed off once more with ``--record``, followed by
the project's own checks, and those are the figures below:

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   11 passed, 0 failed                       (floorplan)
   6 passed, 0 failed                        (spares)
   6 passed, 0 failed at the slow corner     (clock trees)
   CHECK_FEEDS PASS: VDD has the 231 feed points of the grid
   SCAN PASS
   22 passed, 0 failed                       (simulator suite)

Excerpt of the report, one item of each check:

.. code-block:: text

   pass  lock         files: 0 of 1 locked files are missing or changed
   pass  bench        run/test=workload,seed=1: BENCH PASS
   pass  mutants      all: 96.667 % (at least 85), 29 of 30 caught
   pass  gatesim      synth/test=workload,seed=1: passes from seed1, seed2, seed3, ones
   pass  crossings    clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
   pass  antenna      nets: 0 nets break an antenna rule
   pass  power        annotated: 100 % (at least 95), of 121602 pins
   pass  drc          deck: ran 862 KLayout rules
   pass  slack        setup/func/slow_1p08V_125C: 1.0279 ns, g_term[3].u_table.u_macro/A_DOUT[3] to g_term[3].u_table.gain[3]
   pass  slack        hold/func/fast_1p32V_m40C: 0.058065 ns, u_packet.table_data[20] to g_term[1].u_table.u_macro/B_DIN[20]
   pass  electrical   slew/func/slow_1p08V_125C: 0 pins over; worst u_capture.g_ram[1].u_ram.u_macro/A_DIN[4] 0.3255 ns
   pass  goals        bench_msps: 115.01 (at least 115)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, func, slow corner
     - +1.028 ns
   * - worst hold, func, fast corner
     - +0.058 ns
   * - worst setup, shift, slow corner
     - +6.880 ns
   * - clock skew, port skew, clock slew
     - 0.136 ns, 0.079 ns, 59 ps
   * - static IR drop
     - 0.083%
   * - power, workload run
     - 79.2 mW
   * - router markers, DRC markers, LVS
     - 0, 0, clean
   * - die, core, utilization
     - 3.84 mm2 bounding box, 3.27 mm2 core, 53.5%
   * - cells synthesized, placed
     - 29,983, 36,386

What the run left out or estimated, from its notes:

* The SRAMs are the kit's black boxes in DRC and LVS. Density rules were not
  run and no metal fill is drawn.
* The RTL check rests on 20,000 random cycles for 533 of its 13,152 compare
  points in the multipliers. The equivalence check with the synthesized
  netlist is a full proof.
* Equivalence and the RTL check compare functional mode only. Shift is
  covered by the scan shift simulation (*Scan shift through the routed
  netlist*).
* The resets' crossing in shift mode is accepted on its reason (the tester
  holds both resets inactive while shifting), not verified.
* Power comes from a zero-delay run, so glitch power is left out. IR drop is
  static.
* One mutant survives: the clock of one FIFO entry's gate inverted. The
  entry then takes its data on the falling edge of ``fb_clk``, when the
  feedback input register holds the same sample, so no port shows it in a
  zero-delay simulation. It stays listed here as a weakness of the bench.
* Hold at the fast corner keeps only 58 ps. The flow repairs to a margin of
  0.1 ns and about 40 ps of it is lost to extraction.

Layout of Release 1.0
---------------------

The tap register region, the hold stage on the extracted corners and the
kit's via resistance in extraction changed A0's layout after the runs above
(*Placer seeds on the frozen netlist*, *Hold repair on the extracted
corners*). ``signoff run signoff/dpd.toml --record`` on that layout wrote
the figures of ``runs/signoff.csv``, and a clean checkout of commit 484fe58
then passed at the release bars (*Release 1.0*):

.. code-block:: text

   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - 85391b7
     - 484fe58
   * - worst setup, slow corner
     - +1.028 ns
     - +1.145 ns
   * - worst hold, fast corner
     - +0.058 ns
     - +0.135 ns
   * - placed cells
     - 36,386
     - 36,705
   * - static IR drop
     - 0.083%
     - 0.111%
   * - power, workload run
     - 79.2 mW
     - 78.6 mW
   * - clock skew, slow corner (sign-off)
     - 
     - 0.166 ns
   * - wire length
     - 2.064 m
     - 1.960 m
