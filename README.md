# DPD datapath block

`dpd` is the digital predistortion datapath of one transmit path of a
multicarrier GSM base-station chip, in IHP SG13G2 at 115 MHz. It takes one
complex sample per cycle from crest-factor reduction, multiplies it and its
two predecessors by gains read from four two-port SRAM tables indexed by
the sample's magnitude, and sends the rounded and saturated sum to the DAC
interface 17 cycles later. Firmware reloads and swaps the tables
and captures 2,048 output and 2,048 feedback samples over a 32-bit packet
interface. The block holds about 30,000 standard cells and eight SRAMs on an
L-shaped outline, with the DAC interface in the notch.

Eleven levels are signed off. B is a metal-only stepping of revision A0,
and C one of B with an index mode and a bypass entry in SWAP. The grade
`dpd_135` is B laid out anew for 135 MHz. The derivative `dpd5` is C with
five memory terms and nine SRAMs. Revision D is C at less power, and the
derivative `dpd_e` is D in a fifth less area with 1024x64 capture SRAMs.
Revision D1, a metal-only stepping of D, keeps the feedback FIFO's words
through a feedback reset, so no feedback buffer ends DONE with a cleared
last sample or counts a word that never arrived. The chip takes D1. The
metal-only steppings `dpd5_1`, `dpd_e1` and `dpd_135_1` make D1's change on
`dpd5`, `dpd_e` and the grade, and replace them. A0, B, C, D and the three
bases keep the fault as their erratum (`fb-reset-last-word`).

![Routed layout of revision D](doc/images/dpd_d_layout.png)

Revision D in A0's outline, pins and SRAM places, drawn by `make
dpd-d-picture` with cells coloured by unit. D1's layout is D's below
Metal1 ([stepping picture](doc/images/dpd_d1_stepping.png)). The *DPD
block plan*, section Layout pictures, holds the other levels'.

## Targets and results

| target | specification | A0 | B | C | dpd_135 | dpd5 | D | dpd_e | D1 | record |
|---|---|---|---|---|---|---|---|---|---|---|
| setup, func with OCV and shift, slow (ns) | clean | +1.145, +6.609 | +0.693, +6.609 | +0.693, +6.607 | +0.223 at 7.407 ns, +5.128 | +1.084, +6.515 | +0.862, +6.226 | +0.356, +6.283 | +0.862, +6.226 | sign-off |
| hold, worst (ns) | clean | +0.135 | +0.135 | +0.135 | +0.074 | +0.075 | +0.084 | +0.085 | +0.115 | sign-off |
| constraints | uncertainty 0.26 ns / 50 ps, inputs 4.3, 3.9, 3.5 ns (samples, configuration, feedback), outputs 3.1, 3.9 ns (samples, responses) | met | met | met | met, in A0's ns | met | met | met | met | sign-off |
| throughput (MS/s), latency, table reload (cycles) | 115 (grade 135), 17 fixed, at most 1,100 (dpd5 1,356) | 115.009, 17, 1,028 | 115.009, 17, 1,028 | 115.009, 17, 1,028 | 135.007, 17, 1,028 | 115.01, 17, 1,284 for 1,280 entries | 115.01, 17, 1,028 | 115.01, 17, 1,028 | 115.009, 17, 1,028 | sign-off |
| die bounding box (um2) | at most 3,850,000 (A0's slot), dpd5 4,400,000, dpd_e 3,073,000 | 3,841,288 | 3,841,288 | 3,841,288 | 3,841,288, A0's outline | 4,376,855, own outline | 3,841,288, A0's outline | 3,066,336, own outline | 3,841,288, D's outline | sign-off |
| starting utilization | 52%, grade and dpd_e below the placed limit | 51.9% | A0's | A0's | 52.0% | 51.9% | 53.1% | 63.1%, placed 65.3% (limit 75%) | D's | checks |
| static IR drop per rail | 3% | 0.111% | 0.111% | 0.111% | 0.137% | 0.206% | 0.100% | 0.133% | 0.100% | sign-off |
| spare cells | about 2% of cell area, farthest cell within 100 um | 2.25%, 93.2 um | 33 taken, the rest to A0's rules | 17 more taken, the rest to A0's rules | 2.32%, 94.5 um | 2.22%, 94.4 um | 2.24%, 94.9 um | 1.94%, 94.9 um | 29 taken, the rest to D's rules | checks |
| cells, synthesized and placed | about 31,000 (ceiling 62,000, dpd5 68,000) | 29,983, 36,705 | 29,946, 36,705 | 29,980, 36,705 | 30,122, 36,572 | 36,373, 43,675 | 31,741, 39,050 | 31,127, 37,161 | 31,843, 39,050 | sign-off |
| routing layers, DRC, LVS, antennas | signals Metal1 to Metal5, power to TopMetal1, clean | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | sign-off |
| clock insertion, slow (ns) | 20% of the period (plan), dpd5 1.739 | 1.735 (limit 1.8) | as A0 | as A0 | 1.529 (limit 1.48), missed | 1.365 | 1.650 (limit 1.8) | 1.323 (limit 1.8) | D's tree, `make dpd-d1-clocks` passes | checks |
| clock spread, slow (ns), `clk`, `fb_clk` | 0.20 (plan) | 0.167 | as A0 | as A0 | 0.105, 0.183 | 0.170, 0.063 | 0.143, 0.062 | 0.151, 0.082 | D's tree | checks |
| SRAM clock offset | grade 0.40 ns planned | | | | 0.358 to 0.388 ns ahead | none | none | none | none | checks |
| power, workload run (mW) | D and dpd_e at most 62.9, D's family with the SRAM state count | 78.6 | 78.6 | 78.6 | 91.4 | 92.9 | 60.81 | 62.11 | 60.81 | sign-off |
| power with glitches (mW, excess) | D and dpd_e at most 62.9 | 92.79 (14.19) | 92.84 (14.21) | 92.82 (14.19) | 107.28 (15.88) | 112.79 (19.93) | 75.77 (14.96), missed | 78.73 (16.62), missed | 75.77 (14.96), missed | timed |
| timed runs, slow and fast corners | bench passes, no check outside the rules, no control output unknown | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 without the FIFO read rule, `fb_clk` reset sweep 160 of 160 steps per corner | timed |
| timed scan shift, directed synchronizer runs | every chain at 25 MHz, each event within 0.3 ns of its clock | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | timed |
| reset to output, slow (ns) | at most 8.5 | 8.19 | 8.19 | 8.19 | 5.28 | 6.53 | 6.82 | 7.59 | 6.83 | timed |
| coverage, lines and branches | 90% | 100%, 98.2% | 100%, 98.3% | 100%, 98.3% | 100%, 98.3% | 100%, 98.3% | 100%, 98.5% | 100%, 98.5% | 100%, 98.5% | sign-off |
| mutants, all and control | 85% of 30, 70% of 20 | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 100%, 100% | 100%, 90% | 100%, 100% | sign-off |
| metal-only stepping | no change below Metal1 | | 0 cells changed, 62 nets rerouted, XOR empty | 0 cells changed, 33 nets rerouted, XOR against A0 empty | | | | | 29 spares taken, 75 nets rerouted, XOR against D empty | checks |
| feedback buffer at a feedback reset | D1's rule (*DPD interface specification*) | erratum | erratum | erratum | erratum, see dpd_135_1 | erratum, see dpd5_1 | erratum | erratum, see dpd_e1 | 42 of 42 buffers, RTL and netlist | checks |

The steppings keep their bases' targets and limits (`make <level>-layout`,
`-signoff`, `-checks`):

| target | dpd5_1 | dpd_e1 | dpd_135_1 | record |
|---|---|---|---|---|
| setup, func and shift, slow (ns) | +1.084, +6.501 | +0.356, +6.283 | +0.223 at 7.407 ns, +5.104 | sign-off |
| hold, worst (ns) | +0.104 | +0.111 | +0.099 | sign-off |
| throughput (MS/s), latency, table reload (cycles) | 115.009, 17, 1,284 | 115.009, 17, 1,028 | 135.007, 17, 1,028 | sign-off |
| die bounding box (um2), IR drop | dpd5's, 0.206% | dpd_e's, 0.133% | A0's, 0.137% | sign-off |
| power, workload run (mW) | 92.87 | 62.12 (goal 62.9) | 91.41 | sign-off |
| cells, synthesized and placed | 36,320, 43,675 | 31,255, 37,161 | 30,115, 36,572 | sign-off |
| routing layers, DRC, LVS, antennas | met, 0, clean, 0 | met, 0, clean, 0 | met, 0, clean, 0 | sign-off |
| coverage, mutants (all, control) | 100%, 98.3%; 96.7%, 100% | 100%, 98.5%; 100%, 90% | 100%, 98.2%; 96.7%, 100% | sign-off |
| metal-only stepping | 30 spares taken, 76 nets rerouted, XOR against dpd5 empty | 25, 62, XOR against dpd_e empty | 28, 74, XOR against dpd_135 empty | checks |
| reset race, derated lead slow and fast (ns) | 0.431, 0.202 | 0.510, 0.236 | 0.544, 0.251 | checks |
| clock insertion | dpd5's tree, passes | dpd_e's tree, passes | the grade's tree, 1.530 ns against 1.48, missed | checks |
| feedback buffer at a feedback reset | 42 of 42 buffers, RTL and netlist | 42 of 42 on the RTL; netlist run fails on unknowns that dpd_e's netlist shares | 42 of 42 on the RTL; netlist run fails on unknowns that the grade's netlist shares | checks |
| bench suite | 99 of 99 | 99 of 99 | 54 of 54 | checks |
| power with glitches (mW, excess) | 112.79 (19.93) | 78.74 (16.63), missed | 107.29 (15.88) | timed |
| timed runs, scan shift and directed runs, feedback reset sweep | 10 of 10, 2 of 2, 16 of 16, both corners | 10 of 10, 2 of 2, 16 of 16, both corners | 10 of 10, 2 of 2, 16 of 16, both corners | timed |
| reset to output, slow (ns) | 6.53 | 7.58 | 5.28 | timed |

A **sign-off** figure is the level's record in `runs/signoff.csv`, written
with `SIGNOFF_ARGS=--record` (A0's and B's at commit 484fe58, the others in
the `*-record` runs of *Runs*, the steppings' at commit 0372df9) and
reproduced by Release 1.8 at 537130f.
**checks** figures come from the level's run record, **timed** ones from
*Timed gate-level simulation and glitch power* (D1's from *Release 1.7.1*,
the steppings' from their record).
*Releases*, section Checks of the targets, gives each row's make target.

## Current release

Release 1.8 is commit 537130f. It hands over the eight levels of Release
1.7.1 and the steppings `dpd5_1`, `dpd_e1` and `dpd_135_1`. On a clean
checkout beside the locks, with empty build and home folders, `make signoff
SIGNOFF_ARGS=--release` ran as one command in 2 h 0 min 40 s, with at most
37,261 MiB in use (77.1% of the machine's memory). All eleven levels gave
**SIGNOFF PASS** with their records' figures. The run ended only on the
listed misses `g135-clocks`, `dpd_135_1-clocks`, `four-state-netlists` and
the glitch goal of D, dpd_e, D1 and dpd_e1. `make views` then reproduced
all 198 view digests in *Releases* (record *Release 1.8*). Commit 990d9b3,
after the release, keeps D1's checks to D's and D1's netlists, so that D1's
step no longer reports the steppings' miss.

## Open items

Nothing is open at the sign-off command's bars. *Open items and known
weaknesses* gives each item's reason. The pending list (`tb/pending`) holds
these rows:

* `g135-clocks`, the grade's clock insertion 49 ps over its limit
* `d-glitch-power`, D's power with glitches over the goal
* `e-glitch-power`, the same for dpd_e
* `d1-glitch-power`, the same for D1, equal to D's
* `sram-hold-table-address`, table read address left out of pin hold
* `fb-reset-last-word`, the erratum of A0, B, C, D and the steppings' bases
* `ready-wait`, the bench's early return after a pulsed reset
* `dpd_135_1-clocks`, the grade's insertion miss, kept by its stepping (50 ps)
* `four-state-netlists`, unknowns in the zero-delay netlist run of `fb_reset_edge` on dpd_e1 and dpd_135_1, which their bases' netlists share
* `e1-glitch-power`, dpd_e1's power with glitches over the goal, as dpd_e's

These weaknesses stand:

* A FIFO mutant survives sign-off's draw on A0, B, C, the grade and dpd5 (*Sign-off of revision A0*)
* No density check or fill, 535 sampled compare points, capacitance-only corners, A0's insertion 65 ps inside its limit (*Release 1.0*)
* Timing models without crossing exceptions, optimistic reset arcs (*DPD integration notes*)
* C's sign-off takes three of its six new runs, `mode_clamp` and `reset_held` none (*Release 1.2*)
* C's read-back mux takes spares up to 190 um away (*Design review*, C3)
* dpd5's wide table channel, no SRAM clock offset, exact SWAP check outside sign-off, 798 sampled compare points (*Derivative dpd5*)
* D's power with the SRAM state count, lockstep of ports only, unit proofs outside make, `cfg_valid` at a clock gate (*Revision D*)
* D1's enables timed from `fb_rst_n` ahead of the synchronizer, lockstep gaps (*Revision D1*)
* No lockstep against C on the steppings, a NAND2 as one enable inverter of dpd5_1, gaps of the re-armed cases in `fb_reset_edge` (*FIFO steppings of dpd5, dpd_e and the grade*)
* dpd_e's 0.79 mW power margin, untried tap-hold lever, two surviving control mutants, 0.12 ns skew bound, far saturation spares, outlines judged at global route (*Derivative dpd_e*)
* No upper bound of the glitch excess, no metastability in the timed runs, the judge's feedback clock-gate rule used only by D's reset sweep, which no release runs, and by one entry gate row of dpd_e1 (*Timed gate-level simulation and glitch power*)

## Test command

    make ci

runs what CI runs (`.ci/run` calls it) and ends with a line `N passed, N
failed`. *Releases*, section Test and release runs, gives its steps and
those of `make signoff` and `make views`.

## What the project needs

* The machine's `signoff` command, the project's sign-off. Only **SIGNOFF
  PASS** is signed off.
* The synthesis, layout, simulation and equivalence tools and the open
  tools, listed in *Tools*.
* The IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, `rtl/dpd.f` in compile order |
| `eco/`, `derivative/`, `revision_*/` | RTL patches of the later levels |
| `model/`, `tb/` | reference model, testbenches, pending list |
| `constraints/`, `flow/`, `scripts/`, `tests/` | SDC, layout flow, make rules, project checks |
| `signoff/` | sign-off configurations, locked limits |
| `doc/`, `runs/` | documents, run and release records |
| `tools/` | all that names the team's tools |
