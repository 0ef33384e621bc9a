Placement regions
=================

The plan puts the multipliers and the summer in the leg below the notch, and
the first placement did not: it spread the multipliers around the table block
and let the read data of the upper tables cross the upper row of SRAMs.
Regions were tried to hold units in place. Every region here is inclusive:
its group must lie inside it. The placer also keeps every cell of no group out
of it, which the first trial showed and which decided the others.

.. list-table::
   :header-rows: 1

   * - region and members
     - worst setup (ns)
     - total (ns)
     - overflow (tracks)
   * - none (table gap 20 um)
     - -0.452
     - -2.81
     - 491
   * - leg: registers of the multipliers and the summer
     - -0.919
     - -38.35
     - 19,655
   * - leg: the same registers and the gates in front of them
     - -2.368
     - -106.09
     - 1,383
   * - capture channel: capture unit and the gates on both sides of its SRAMs
     - -1.979
     - -147.24
     - 28,184
   * - table channel and leg: the whole sample path with its gates
     - -1.023
     - -31.45
     - 33,903

The first four rows ran on the netlist of 29,240 cells, the last on the one of
29,194 cells; all with the index register region in place.

* With registers alone in the leg, their gates were kept outside its edge and
  piled up there: 3,800 tracks of horizontal overflow in each 200 um of the
  leg's west edge.
* With the gates inside too, the first multiplier stage reads the gain
  registers across 300 to 900 um. That stage starts with the partial products
  right behind the read registers, so the wire lands on a full path
  (``g_term[1].u_table.gain[24]`` to ``g_term[1].u_cmul.qq_high[21]``,
  -2.368 ns).
* In the capture channel the response queue's input gates came in with the
  read multiplexer, and the cells of no group were pushed out of the channel.
* Across the whole sample path the repair buffers of the reset and scan enable
  trees, which belong to no group, could not reach the registers inside
  (``u_core_reset.stages[1]`` to ``g_term[2].u_cmul.iq[20]/RESET_B``, -0.910 ns).

One region is kept, for the magnitude register and the index delay line: 25
flip-flops in 40 x 60 um in the table channel. Without it, over four draws of
the placer on the final flow, the worst slack was -0.195 to -1.248 ns with
up to 2,323 tracks of overflow, against -1.170 to +0.015 ns and at most 953
tracks with it (see the record on the placement order).

The multipliers stay where placement puts them, around the table block and in
the west of the leg. The congestion that this caused at the table column gap
is answered by the wider gap instead.
