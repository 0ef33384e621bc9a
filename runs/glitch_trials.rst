Glitch trials of revision D
===========================

Revision D signed off at 60.81 mW against a goal of 62.9 mW, but its
routed netlist, run with its typical delays, spends 14.96 mW more than the
same run at zero delay, so D stands at 75.77 mW. This record gives three
attempts at that excess, each laid out in A0's slot by D's flow and
measured the same way as the released D. None reaches the goal.

Method
------

A trial has no sign-off run, so its delays come from the layout's own
nominal extraction (``final.spef``; the slow and fast files are the same
extraction with the capacitance scaled by 1.12 and 0.88). The typical
delay file and clock arrivals are written from it with the constraints of
the function mode, the workload runs once at zero delay and once with the
delays, from registers and SRAM arrays at 0, and one static power session
prices both runs with the ports and SRAM views of D's sign-off. The level
power of an attempt is estimated as D's sign-off figure plus the change of
its zero-delay price against the baseline plus its own excess.

Every figure below comes from ``make glitch-trial-base``,
``glitch-trial-a1``, ``glitch-trial-a2``, ``glitch-trial-a3`` and
``glitch-trial-table`` (make include at commit 2f1df89; patch and settings
files as committed with this record), layouts from
``glitch-trial-layout-<attempt>``.

Baseline
--------

Measured this way, the released D gives 54.59 mW at zero delay, 69.68 mW
timed and 15.09 mW of excess, 0.13 mW more than on sign-off's parasitics.
The same session prices sign-off's own activity on D's layout 0.654 %
above sign-off (limit 2 %), with every pin annotated. The excess sits
where the glitch method put it: multipliers 12.63 mW, of it 8.15 mW in
the logic into the 736 stage 10 registers, envelope 1.29, summer 0.55,
delay 0.46 mW.

The synthesis report shows why. Each half product ends in a ripple carry
of fifteen ``a21oi``/``o21ai`` links after about 3.4 ns of partial
product rows, and its latest path uses the whole period::

    0.3069     7.9830 v   _38191_/A1 -> Y (sg13g2_a21oi_1)
    0.3514     8.3344 ^   _38205_/A2 -> Y (sg13g2_o21ai_1)
    0.3069     8.6413 v   _38212_/A1 -> Y (sg13g2_a21oi_1)
    8.8584   arrival at g_term[3].u_cmul.iq_high[22]/D

The nets of most glitch toggles are these links and the ``xnor2`` sums
behind them, at 3.2 toggles a cycle against 0.45 at zero delay.

A1: gain register on the ungated clock
--------------------------------------

The gain register loaded on its own gated clock, whose insertion delay
made it launch after the sample registers that feed the same products. The
attempt (``revision_d/trials/a1.patch``) takes the register off the gate
and keeps the load condition as an enable, so its 112 flip-flops hang on
ordinary leaves of the tree beside the sample registers. The tree's
settings give one slew and skew aim for the whole tree and no target for
a group of registers, so the enable is the lever that aligns them by
construction. Clock arrivals at the typical corner (``make
glitch-trial-launch``):

======== =================== ===================
Layout   gain registers (ns) sample registers (ns)
======== =================== ===================
D        1.077 to 1.103      1.047 to 1.085
A1       1.050 to 1.118      1.065 to 1.089
======== =================== ===================

The excess fell by 2.75 mW to 12.34 mW, and the zero-delay price by
1.65 mW. The gain registers now take every clock edge (tables +0.61 mW
at zero delay). The skew removed was small, though: toggles into stage 10
fell from 76.9 M to 55.4 M at zero delay and from 157.3 M to 111.6 M
timed, a ratio of 2.01 against 2.05. Most of the cut came from the
product form that synthesis drew for the changed text: radix-4 digits,
14,481 cells into stage 10 against 19,092.

A2: shorter paths at stage 10
-----------------------------

Synthesis builds a product small where there is time and wide where there
is none. The attempt bounds the logic into the stage 10 registers at
4.5 ns, the stage 11 low add at 3.5 ns and the stage 12 high add at 2.5 ns
(``flow/settings_d_trial2.tcl``, added to the function mode's constraints
for synthesis alone), asking for wide partial product trees and prefix
carry networks without a new register stage. Synthesis met the bounds by
its estimate, with 2,690 more cells.

The excess rose by 3.52 mW to 18.61 mW. Stage 10 grew to 20,863 cells
and its excess to 11.00 mW, with 2.29 timed toggles for each one at zero
delay; stages 11 and 12 rose from 4.48 to 5.17 mW. The wide trees are
shallower, but each node adds sums and carries from many paths of unequal
depth, and there are more nodes.

A3: A1 and A2 together
----------------------

A2's trees are balanced in depth, so its extra glitches could have come
from the gain operand launching late, which A1 removes. The attempt joins
A1's patch and A2's bounds, and bounds the envelope's squares at 4.0 ns
and its six-term sum at 4.5 ns (``flow/settings_d_trial3.tcl``), the next
group by excess.

The excess came to 15.54 mW, 0.45 mW above the baseline. Stage 10 gave
8.67 mW at 2.34 timed toggles for each one at zero delay, and the
envelope 1.26 mW against 1.29. With the launch aligned the wide forms
glitch as much as before, so their glitches come from their own depth,
not from the operands.

Results
-------

Power in mW; level is the estimate against the goal of 62.9 mW. Slack in
ns from the flow's own reports after fill: setup and hold at the slow and
fast corners on the extracted routes. Cells and area are the final
layout's, without fill; utilization is the floorplan's figure.

============================ ======== ======== ======== ========
Figure                       D        A1       A2       A3
============================ ======== ======== ======== ========
Zero-delay price             54.59    52.94    55.94    54.34
Timed price                  69.68    65.28    74.55    69.88
Excess                       15.09    12.34    18.61    15.54
Excess change                --       -2.75    +3.52    +0.45
Zero-delay change            --       -1.65    +1.35    -0.24
Level                        75.90    71.50    80.77    76.11
Over the goal by             13.00    8.60     17.87    13.21
Excess, multipliers          12.63    9.89     16.16    13.13
Excess, stage 10 logic       8.15     5.80     11.00    8.67
Excess, envelope             1.29     1.30     1.23     1.26
Excess, summer               0.55     0.44     0.50     0.54
Excess, delay                0.46     0.52     0.49     0.48
Setup slow / fast            0.753 /  0.434 /  0.981 /  0.711 /
                             3.544    3.598    3.472    3.492
Hold slow / fast             0.344 /  0.341 /  0.338 /  0.367 /
                             0.106    0.113    0.103    0.132
Setup at placement (slow)    -1.516   0.273    0.792    0.384
Cells, synthesis             31,749   27,363   34,439   30,606
Cells, layout                39,050   34,942   41,175   37,808
Standard cells (um2)         591,157  551,670  604,935  574,493
Utilization                  53.1 %   51.8 %   53.9 %   52.8 %
============================ ======== ======== ======== ========

The bench passed in both runs of every attempt (``BENCH PASS`` with C's
define, no timing check violation in the timed runs, SRAM arrays equal at
the end). Each routed layout left the 33 router markers where a port
meets the notch, as D's does.

Verdict
-------

No attempt reaches 62.9 mW. The best is A1 at an estimated 71.50 mW,
8.60 mW over the goal. The excess lives in the depth of the product logic
itself: each toggle at zero delay becomes about two when timed, whatever
the launch times, and a form with more cells glitches more. Of the levers
tried only a smaller product helped, and the 12.9 mW that D lacks is about
86 % of its whole excess, more than any form of the same arithmetic is
likely to remove.

What failed or went unchecked
-----------------------------

- A1's cut cannot be split between the aligned launch and the new draw of
  the product form. The toggle ratio hardly moved, so most of it is the
  draw, which no setting of synthesis chooses and which another change of
  the text may lose.
- An attempt has no tie of its own: its summary repeats the baseline's
  tie, D's sign-off activity priced on D's layout.
- The simulator drops pulses shorter than a cell's delay, so every excess
  here is a lower bound.
- The runs use the plain shell of transport delays at the ports, not the
  timed runs' shell that the glitch method now takes by default.
- Synthesis ran the project's script, which sets four threads, on the
  three trial cores; the layouts ran at three threads, not D's eight, so
  an attempt's layout is not the one a rebuild of D would give.
- Synthesis with a power weight and the workload's activity was not
  tried: the project's synthesis script has no weight, and a weight also
  gates clocks, which would put the gain and delay registers back on gated
  clocks. Holding the operands on idle and bypassed samples was not tried.
- Equivalence, lockstep, mutants, coverage and sign-off were not run on any
  attempt, and the bench ran only its workload run.
- A first call of the A2 layout gave the trial's synthesis constraints on
  the outer make command line. The outer make then rebuilt A0's synthesis
  in ``build/synth`` and A0's layout stages from floorplan to clock tree in
  ``build/pnr`` with them before the run was stopped. Both were rebuilt
  with A0's own constraints on the trial cores: the global route's DEF,
  netlist, guide and database came out byte-identical to the released
  ones, the later stages' hashes kept their dates, and A0's final DEF,
  netlist and GDS match A0's identity file. The make include now passes
  such constraints to the inner run alone.
