# DPD datapath block

`dpd` is the digital predistortion datapath of one transmit path of a
multicarrier GSM base-station chip, in IHP SG13G2 at 115 MHz. It takes one
complex sample per cycle from crest-factor reduction, multiplies it and its
two predecessors by gains read from four two-port SRAM tables indexed by the
sample's magnitude, and sends the rounded and saturated sum to the DAC
interface 17 cycles later. Firmware reloads and swaps the tables and captures
2,048 output and 2,048 feedback samples over a 32-bit packet interface. The
block holds about 30,000 standard cells and eight SRAMs on an L-shaped
outline, with the DAC interface in the notch.

![Routed layout of revision A0](doc/images/dpd_a0_layout.png)

Routed A0 layout (2,491 x 1,542 um bounding box, notch at the north-east),
drawn by `make picture` (flow/picture.py) from the routed DEF. Standard cells
are coloured by unit and the wires are left out, so the samples can be
followed from `tx_in` on the west edge through the envelope between the gain
tables and the multipliers to `tx_out` at the notch.

## Status

Both revisions are signed off at the same limits, on clean checkouts of
commit 85391b7:

* A0: the layout was rebuilt from the RTL to GDS and `signoff run
  signoff/dpd.toml` gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt,
  levels, faults and record had nothing to judge, the run recording its
  figures). The project's own checks that followed (floorplan, spares, clock
  trees, feed points, scan shift of every chain, simulator suite) passed.
* B, the metal-only stepping: the stepping script ran on A0's routed
  database and `signoff run signoff/dpd_b.toml` gave **SIGNOFF PASS** (30
  checks passed, `frozen` included: no cell added, removed, moved or
  resized, 63 nets rerouted). The routed B netlist is proved equal to the
  patched RTL, the XOR of B against A0 on every layer below Metal1 is empty,
  and all nine chains shift. `eco/README.rst` describes the change.

RTL freeze: the RTL is frozen at commit 49bc1b9. Later RTL changes need a
reason from a report, a review or a failing test. B's RTL change is the
patch in `eco/`.

## Targets

Figures of A0 from its sign-off run on commit 85391b7 (report excerpt in
`runs/signoff_a0.rst`) unless the row names another check. B's figures are
in `runs/eco_b.rst`; they differ only in setup (+0.740 ns) and power.

| target | specification | measured | checked by |
|---|---|---|---|
| setup, slow corner with OCV | clean | +1.028 ns (func), +6.880 ns (shift) | signoff slack |
| hold, slow and fast corners | clean | +0.267 ns slow, +0.058 ns fast | signoff slack |
| setup / hold uncertainty | 0.26 ns / 50 ps | as specified in both modes | signoff sdc |
| input delays | samples 4.3, configuration 3.9, feedback 3.5 ns | as specified | signoff sdc |
| output delays | samples 3.1, responses 3.9 ns | as specified | signoff sdc |
| throughput | 115 MS/s | 115.009 MS/s | bench workload run |
| latency | at most 17 cycles, fixed | 17 cycles | bench workload run |
| table reload | at most 1,100 cycles | 1,028 cycles | bench workload run |
| starting utilization | 52% | 51.9% of the L-shaped core | `make check-floorplan-final` |
| static IR drop per rail | 3% | 0.083%, fed at 200 um TopMetal2 crossings | signoff ir |
| spare cells | about 2% of cell area, within 100 um | 2.32%, farthest cell 94.5 um | `make check-spares-final` |
| cells | about 31,000 (62,000 ceiling) | 29,983 synthesized, 36,386 placed (tree, repairs, port buffers and spares) | signoff size, placement |
| routing layers | signals Metal1 to Metal5, power to TopMetal1 | as specified | signoff routing |
| DRC, LVS | clean | 0 markers, clean | signoff drc, lvs |
| clock skew | | clk 0.143 ns, fb_clk 0.062 ns (slow) | `make check-clocks` |
| coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | signoff mutants |

## Test command

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design,
bench, mutants and coverage checks, the simulator suite, synthesis and the
`mag[0]` netlist check, the flow through placement, equivalence of the placed
netlist with the RTL, the early sign-off run on the placed DEF, the
floorplan, spare-cell and scan-shift checks, and B's early sign-off run on
its stepped database. It ends with a line `N passed, N failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs A0's
whole sign-off and the project's own layout checks, scan shift and simulator
suite, then steps A0's routed database to B and runs B's whole sign-off,
equivalence with the patched RTL, the XOR below Metal1 and B's scan shift.
`make views` builds the hand-off views.

## What the project needs

* The machine's `signoff` command, the only sign-off.
* The team's synthesis, place-and-route, simulation and equivalence tools,
  and the open tools listed in `tools/README.rst`, which also says which tool
  runs each step.
* The IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/dpd.f` in compile order |
| `model/`, `tb/` | reference model and self-checking testbench, scan-shift bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout flow by stage, settings, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the team's tools |
