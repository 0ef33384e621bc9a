First placement of the synthesized netlist
==========================================

The first run placed the netlist of 29,240 cells and 3,401 flip-flops on the
floorplan as the plan draws it: the L outline sized for 52% utilization, the
gain tables and capture SRAMs in their 2x2 blocks with 20 um column gaps, and
no placement region. The outline came out at 2,480 x 1,535 um with the notch
from (1,654, 922), 51.9% utilized.

.. code-block:: text

   setup: worst -0.457 ns, total -1.438 ns, goal -0.43 ns, missed
   congestion: 163 gcell edges over the adjusted capacity, overflow 320 tracks

Worst paths
-----------

Only four endpoints failed, all in the packet unit's response queue, from the
read data of a capture SRAM:

.. code-block:: text

   u_capture.g_ram[3].u_ram.u_macro/A_DOUT[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)  6.633  6.633 v
   ...
   u_packet.queue[0][1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)                                8.535 v
   library setup time                                                        -0.358  8.077
   slack (VIOLATED)                                                                  -0.457

The SRAM's access time at the slow corner with the 5% derate leaves 1.44 ns
for the word and half-word select, the queue's input gates and the wire. The
eight pins that one read bit selects from lie 1,230 um apart along the
capture channel, so no place of the queue is near all of them. The queue is
also loaded, without a register, from ``rsp_ready`` at the south edge. This is
a structure of the RTL; the fix proposed is a register on the capture read
data at the SRAMs.

Congestion and placement
------------------------

The overflow lay in three places: the column gap of the gain tables (253
tracks), the strip between the west die edge and the north-west table (155)
and the column gap of the capture block. The multipliers of the upper tables
settled north of the table block, so their read data crossed the upper row of
SRAMs through the 20 um gap. The magnitude register sat 80 um from table 0's
address pins and 640 um from those of tables 1 and 3, because placement saw
only the one table that it addresses directly. Some read registers lay
hundreds of microns from their DOUT pins.

What followed
-------------

* The table column gap went to 60 um and the capture gap to 40 um. In the
  next run the overflow at the table gap and the west strip was gone, and the
  worst slack was -0.432 ns.
* A region of 40 x 60 um, midway between the four address pin groups, now
  holds the magnitude register and the index delay line.
* The read registers are set in front of their DOUT pins in the floorplan and
  held there through placement.
* Regions for the multipliers and the capture unit were tried and dropped
  (see the record on placement regions).

Not checked
-----------

Hold, routing and DRC were not run. The netlist of this run was replaced by
one of 29,194 cells and 3,409 flip-flops before the later runs.
