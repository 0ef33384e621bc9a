Hold repair on the extracted corners
====================================

Revision A0 signed off at commit 85391b7 with +0.058 ns of hold at the fast
corner, against the flow's repair margin of 0.1 ns.

Cause
-----

The flow repaired hold for the last time on global routes. There the wires
are estimated from the platform's layer values at nominal RC, for the slow
and the fast corner alike, and the routed stage then read one nominal
extraction for both corners. Sign-off extracts with the same rules but times
the fast corner with the capacitance scaled to 0.88 and the slow corner to
1.12 (its parasitics note: "IHP_rcx_patterns.rules is nominal only: max and
min RC are its capacitance times 1.12 and 0.88"). Less capacitance makes the
short data paths faster, so the margin that the flow aimed at was not the one
that signed off.

Fix
---

* The routed stages extract once at nominal RC and derive the slow and fast
  parasitics as sign-off does, by the capacitance unit of the SPEF, and read
  each at its own corner (``extract_corners`` in the flow's common
  procedures). Every figure that the flow reports after routing is then taken
  on the parasitics that sign-off times.
* A new stage, ``hold``, repairs hold on the routed database against those
  parasitics to the same 0.1 ns margin, keeps setup to its 0.05 ns margin,
  legalizes only the new cells, routes the changed nets again, extracts once
  more and fails on any router marker, antenna or limit. Fill follows in the
  final stage.

Results
-------

At seed 1, the flow of commit 31cebb1:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - hold, slow (ns)
     - hold, fast (ns)
     - setup, slow (ns)
   * - global route, after repair
     - estimated, nominal RC
     - +0.291
     - +0.103
     - +1.151
   * - detailed route
     - extracted, max and min RC
     - +0.160
     - +0.037
     - +1.055
   * - hold stage
     - extracted, max and min RC
     - +0.394
     - +0.133
     - +1.077

The hold stage found 62 endpoints under the margin, inserted 197 delay cells
and resized 87 cells, and routed 488 nets again.

Sign-off's timing checks on that layout (``signoff run signoff/dpd.toml
--only timing,clocks``) read:

.. list-table::
   :header-rows: 1

   * - layout
     - worst hold, fast (ns)
     - worst setup, slow (ns)
   * - 85391b7, sign-off with ``--record``
     - +0.058
     - +1.028
   * - 31cebb1, timing and clocks only
     - +0.122
     - +1.151

Sign-off's hold was then 11 ps under the flow's, where it had been 17 ps
under the flow's routed figure and 42 ps under the repair's target.

Via resistance
--------------

The remaining gap came from the vias. The platform's wire settings, read
with the constraints at every stage, write their via values into the
database (a few milliohms a cut), and the flow's extraction read them from
there, while sign-off extracts with the kit's values from the technology LEF
(22 ohm a contact, 20 ohm a cut from Via1 to Via4, 4 and 2.2 ohm on the top
vias). The clock arrivals of the views were 51 to 55 ps earlier on ``clk``
than sign-off's for the same reason. The flow now sets the kit's values
before each extraction.

.. list-table::
   :header-rows: 1

   * - flow
     - hold at detailed route, fast (ns)
     - delay cells of the hold stage
     - hold after the hold stage, fast, flow (ns)
     - sign-off timing and clocks, hold fast / setup slow (ns)
   * - 31cebb1
     - +0.037
     - 197
     - +0.133
     - +0.122 / +1.151
   * - kit via resistance
     - +0.023
     - 281
     - +0.135
     - +0.135 / +1.145

The flow's fast hold and sign-off's now agree to the picosecond.

Not checked
-----------

* The figures of the whole sign-off of this layout are in *Sign-off of
  revision A0*.
