Placer seeds on the frozen netlist
==================================

The seed of the placer was pinned at 2 on the netlist of 29,194 cells, where
the packet queue settled beside the capture block at one seed only
(*Placement order and the packet queue*). The RTL has since registered the
capture read data, and the netlist of the RTL freeze (29,991 cells) was
placed and globally routed again at seeds 1 to 4, each in a folder of its own
(``PLACE_SEED=N make final PNR_DIR=build/seeds/N``).

Cause
-----

At the flow of commit 1447c7e the worst placed setup ran from -0.275 ns
(seed 1) to +1.114 ns (seed 3). Seed 1 fails on one path, from stage 11 of
the sample chain to term 2's multiplier:

.. code-block:: text

   -0.275 u_delay.chain_i[11][4] -> g_term[2].u_cmul.iq_high[21]
          chain_i[11][4] at (1549, 178) um, the multiplier's gates at (565..655, 412..903) um
   0.167 pF  1.092 ns slew  rebuffer5747/Y (sg13g2_inv_1)

The sample chain runs from the west input to the bypass output at the notch,
and the placer strings each bit evenly along that way. A tap stage then
lands wherever the string puts it: the 32 flops of stage 11 spread over
812 um in x at seed 1. Nothing in the floorplan tied a tap to the multiplier
that reads it.

Fix
---

An inclusive region of 120 x 120 um holds the tap registers (stages 9, 10
and 11 of both chains and the cross-term copy, 128 flops) at the east mouth
of the table channel, where the multipliers take their gains. The chain
before and after the taps stays free.

Results
-------

Placement is timed at the slow corner before the tree, with the free scan
enable. Global route is after the tree and its repair, on estimated wires.
Overflow is in tracks over the adjusted capacity, none over the real one.

.. list-table::
   :header-rows: 1

   * - flow
     - seed
     - placed setup (ns)
     - placed overflow
     - global route setup (ns)
     - global route hold, slow / fast (ns)
     - global route overflow
   * - 1447c7e
     - 1
     - -0.275 (total -0.633)
     - 1
     - +1.145
     - +0.255 / +0.103
     - 5
   * - 1447c7e
     - 2
     - +1.060
     - 0
     - +1.065
     - +0.289 / +0.102
     - 1
   * - 1447c7e
     - 3
     - +1.114
     - 0
     - +1.094
     - +0.210 / +0.100
     - 1
   * - 1447c7e
     - 4
     - +0.767
     - 2
     - +1.095
     - +0.147 / +0.101
     - 5
   * - tap region
     - 1
     - +1.044
     - 5
     - +1.151
     - +0.291 / +0.103
     - 5
   * - tap region
     - 2
     - +0.579
     - 3
     - +1.074
     - +0.246 / +0.101
     - 2
   * - tap region
     - 3
     - +0.178
     - 2
     - +1.149
     - +0.226 / +0.102
     - 0
   * - tap region
     - 4
     - +0.841
     - 2
     - +1.055
     - +0.229 / +0.100
     - 2

With the region every seed meets the placement goal of -0.43 ns with room,
and the spread at global route is 0.10 ns. The worst placed paths of seeds 2
to 4 now start at ``scan_en``, whose tree the flow leaves free until the clock
tree stage, and the worst datapath paths at seeds 1, 2 and 4 run from the table read
registers into the multipliers (+0.759 to +1.044 ns). At seed 3 the report's
20 paths of the clock group all start at ``scan_en``. Total setup is zero at every
seed from placement on. All four seeds were also routed, and each routed
with only the 33 router markers where the ``tx_out`` ports meet the notch,
which the flow counts apart (*Clock trees, routing and the first sign-off*):

.. list-table::
   :header-rows: 1

   * - seed
     - routed setup, slow (ns)
     - routed hold, fast, after the hold stage (ns)
     - delay cells added by the hold stage
   * - 1
     - +1.077
     - +0.133
     - 197
   * - 2
     - +1.014
     - +0.122
     - 245
   * - 3
     - +1.112
     - +0.136
     - 225
   * - 4
     - +1.079
     - +0.136
     - 267

Seed 1 is pinned, so that runs repeat. It was not chosen for its figures,
which lie within the spread of the other three.

Not checked
-----------

* Only seeds 1 to 4 were run. The sign-off command ran on seed 1 only.
* The placed hold with ideal clocks went from -0.067..+0.066 ns to
  -0.313..-0.115 ns with the region. It is not a figure of the layout: the
  tree and its repair set hold, and the routed figures above are positive.
