DPD integration notes
=====================

The chip holds two instances of ``dpd``, one in each transmit path, each
between crest-factor reduction and the DAC interface. This note lists what
chip integration must provide and what it receives.

Placement at the chip level
---------------------------

* The block's outline is an L. The DAC interface block sits in the notch at
  the north-east corner, beside its pads, and abuts the block there.
* ``tx_out_i`` leaves on the notch's south edge, ``tx_out_q`` and
  ``tx_out_valid`` on its west edge. The outputs are timed against a 10 fF
  load and 3.1 ns of the period outside the block, which assumes that the
  DAC interface registers them right at the abutment.
* ``tx_in_*`` enters on the west edge and may come from across the die: the
  block leaves 4.3 ns of the period to the source and its wire.
* Configuration, responses, feedback, clocks, resets and test pins are on
  the south edge.
* Signals use Metal1 to Metal5 inside the block. Chip wires may cross the
  block on TopMetal2 only.

Power
-----

The block's supply pins are TopMetal1 straps of ``VDD`` and ``VSS``. The chip
must cross them with TopMetal2 straps at a pitch of 200 um or less and drop a
via stack at every crossing: the block's IR-drop figure is computed with its
feed points at those crossings. The block's 3% static drop per rail is its
own share. The chip's TopMetal2 grid and bumps add their own drop on top, so
the chip's budget for the supply must hold both.

Clocks and resets
-----------------

* ``clk`` and ``fb_clk`` run at 115 MHz. They are asynchronous to each other;
  ``fb_clk`` comes from the observation receiver of the same path.
* Port budgets count from the mean clock arrival at the block's registers.
  The block's clock insertion delay is reported with each release, so the
  chip's clock tree can be balanced to it.
* ``rst_n`` and ``fb_rst_n`` may be asserted at any time. Each must be held
  low for at least 8 cycles of the slower of the two clocks, with both clocks
  running. They may be driven from one chip reset or apart.

Test
----

Scan runs at 25 MHz with ``test_mode`` high and ``scan_en`` switching. There
are nine chains: ``scan_in[7:0]``/``scan_out[7:0]`` on ``clk`` and
``scan_in[8]``/``scan_out[8]`` on ``fb_clk``. In functional use
``test_mode`` and ``scan_en`` must be tied low.

Views
-----

``make views`` builds the hand-off views of A0 in ``build/views``: the GDS,
the routed netlist, the LEF abstract, Liberty timing models at the slow,
typical and fast corners, the SPEF and the SDC of each mode. Each timing
model is written in a session of its own with only its corner loaded, from a
copy of the functional SDC without ``set_driving_cell``.

* The LEF's size is the bounding box, because LEF has no L-shaped size. The
  notch is free of obstructions on every layer and is also marked on the
  OVERLAP layer.
* Only a typical SPEF is written. The extraction rules that the flow uses
  hold one model, so the slow and fast models are timed with typical
  parasitics, and their port arcs are estimates.
* The models leave out the clock-crossing exceptions, which the model writer
  cannot carry, and have no arcs for ``scan_en`` and ``test_mode``.
* The mode SDCs take the port budgets from the mean clock arrival through
  the sign-off command's SDC helper, so chip integration must either have
  that helper or replace those lines with the measured arrivals.
