# DPD datapath block

`dpd` is the digital predistortion datapath of one transmit path of a
multicarrier GSM base-station chip, in IHP SG13G2 at 115 MHz. It takes one
complex sample per cycle from crest-factor reduction, multiplies it and its
two predecessors by gains read from four two-port SRAM tables indexed by the
sample's magnitude, and sends the rounded and saturated sum to the DAC
interface 17 cycles later. Firmware reloads and swaps the tables and captures
2,048 output and 2,048 feedback samples over a 32-bit packet interface. The
block holds about 30,000 standard cells and eight SRAMs on an L-shaped
outline, with the DAC interface in the notch. Three revisions are handed
over, A0, its metal-only stepping B and B's metal-only stepping C, and a
speed grade `dpd_135`: B's function laid out anew for 135 MHz in A0's slot.
C adds an index mode and a bypass entry to the SWAP command. The derivative
`dpd5` is C's function with five memory terms and nine SRAMs, laid out anew
in an L outline of its own for a later chip. Revision D is C's function at
less power, laid out anew on all layers in A0's slot, so that the chip takes
it in C's place. The derivative `dpd_e` is D's design in a fifth less area,
with each capture buffer in one 1024x64 SRAM, laid out anew in an L outline
of its own for a later chip with a smaller slot. Revision D1 is a metal-only
stepping of D's routed database, which the chip takes in D's place: the
feedback FIFO keeps its words through a feedback reset, so a feedback buffer
never ends DONE with a cleared last sample, the erratum of every earlier
level.

![Routed layout of revision A0](doc/images/dpd_a0_layout.png)

Routed A0 layout (2,491 x 1,542 um bounding box, notch at the north-east),
drawn by `make picture` (flow/picture.py) from the routed DEF. Standard cells
are coloured by unit and the wires are left out, so the samples can be
followed from `tx_in` on the west edge through the envelope between the gain
tables and the multipliers to `tx_out` at the notch.

![Routed layout of the 135 MHz grade](doc/images/dpd_135_layout.png)

Routed layout of the 135 MHz grade `dpd_135`, drawn the same way (`make
g135-picture`): A0's outline, pins and SRAM places, with the feedback FIFO
moved to the `fb_*` pins on the south edge.

![Routed layout of dpd5](doc/images/dpd5_layout.png)

Routed layout of `dpd5` (3,318 x 1,319 um bounding box), drawn the same
way (`make dpd5-picture`): five gain tables in two rows on a 350 um channel,
each term's first multiplier stage at its own table, the capture block at
the arm's west end and the summer east of the upper row.

![Routed layout of revision D](doc/images/dpd_d_layout.png)

Routed layout of revision D, drawn the same way (`make dpd-d-picture`):
A0's outline, pins and SRAM places, with the capture unit's pair and word
registers in the channel between the capture memories and the delay rings
beside the envelope.

![Routed layout of dpd_e](doc/images/dpd_e_layout.png)

Routed layout of `dpd_e` (2,400 x 1,278 um bounding box), drawn the same
way (`make dpd-e-picture`): the two 1024x64 capture SRAMs side by side
along the arm's north edge, A0's table block with its 200 um channel at
the west end, and the multipliers, summer and feedback FIFO in the leg
under the notch.

## Release 1.7

Release 1.7 is commit 118edf2. It hands over A0, B, C, the 135 MHz grade,
`dpd5`, D and `dpd_e` of Release 1.6 unchanged, and adds revision D1, the
metal-only stepping of D that the chip takes in D's place (record *Revision
D1* in `runs/`). Every level's sign-off ran the repaired testbench. A clean
checkout of it beside the locks, with empty build and home folders, ran
`make signoff SIGNOFF_ARGS=--release` and then `make views` in one script
on 15 cores (record *Release 1.7* in `runs/`).

* `make signoff` ran as one command in 2 hours 5 minutes 23 seconds, with
  at most 37.2 GB of memory in use. It ended with an error on the listed
  misses (the grade's insertion and the glitch goal of D, dpd_e and D1) and
  on one check that is not listed, a bad case of the timed judge that found
  no row under the repaired bench. Commit 1de2e0b fixes that case, and the
  fixed target passed on the release's own runs; the release was not run
  again as a whole.
* All eight levels gave **SIGNOFF PASS** at the release bars with the lock
  check, each equal to its record. Every other project check passed,
  among them D1's XOR, equivalence, race, spare, scan, lockstep and
  `fb_reset_edge` runs.
* The timed step: 80 of 80 timed bench runs, D1's reset sweep at both
  corners, timed scan and directed runs, and the SRAM pin-hold runs passed;
  the glitch figures of the seven earlier levels equal Release 1.6's.
* `make views` took 35 minutes 25 seconds; all 126 digests of Release 1.6
  were reproduced, and D1's 18 equal the views table.

## Release 1.6

Release 1.6 is commit 33a06e7. It hands over A0, B, C, the 135 MHz grade,
`dpd5`, D and `dpd_e` of Release 1.5 unchanged, and adds the timed
gate-level runs of every level, the glitch power of every level and the
SRAM pin-hold assertions (record *Timed gate-level simulation and glitch
power* in `runs/`). A clean checkout of it beside the locks, with empty
build and home folders, ran `make signoff SIGNOFF_ARGS=--release` and
`make views` on 15 cores (record *Release 1.6* in `runs/`).

* `make signoff` did not run as one command. After 35 minutes 42 seconds
  it stopped in its second step on a false A0 identity failure, a race of
  B's and C's lanes on one digest file (fixed by commit 82870cc; commit
  0482c8d runs every later step after a failure). C's, the grade's and
  dpd_e's runs and the timed step were then run by hand in the same folder.
* All seven levels gave **SIGNOFF PASS** at the release bars with the lock
  check, and all 112 recorded figures equal their records. Every project
  check passed, but the grade's listed insertion miss and the glitch check
  of D and dpd_e, the listed misses under Open items.
* The timed step took 63 minutes 5 seconds and at most 6.8 GB: all 70
  timed bench runs, 14 timed scan-shift runs and 112 directed synchronizer
  runs passed, the glitch figures equal the record's, and the SRAM pin-hold
  assertions passed on D and dpd_e and caught mutant 104.
* `make views` took 54 minutes 41 seconds beside those steps; all 126
  digests equal Release 1.5's.

## Release 1.5

Release 1.5 is commit 92a32aa. It hands over A0, B, C, the 135 MHz grade,
`dpd5` and D of Release 1.4.1 unchanged, and adds the derivative `dpd_e`
(the dpd_e column of the targets and views tables). A clean checkout of it
beside the locks, with an empty build folder, ran `make signoff
SIGNOFF_ARGS=--release` in 70 minutes 17 seconds on 15 cores and then
`make views` in 37 minutes 33 seconds (record *Release 1.5* in `runs/`).
Every figure of the dpd_e column comes from that run, and each equals the
figure of its sign-off record e-record.

* All seven levels gave **SIGNOFF PASS** at the release bars, with the
  lock check, and all 112 recorded figures equal their records. Make ended
  only on the grade's listed insertion miss; every project check passed.
* dpd_e: D's design with each capture buffer in one 1024x64 SRAM, in an L
  outline of 3,066,336 um2 (goal at most 3,073,000 um2, A0's 3,841,288
  um2 less 20%) at 62.11 mW on the workload run (goal 62.9 mW), setup
  +0.356 / +6.283 ns and hold +0.085 ns. Its routed netlist is proved
  equal to its RTL; the locked bench with C's define (94 of 94 runs), the
  lockstep against C's RTL (48 of 48, three planted differences caught),
  floorplan, spares, clock trees, feed points and scan shift passed
  (record *Derivative dpd_e* in `runs/`).
* The views of A0, B, C, the grade, `dpd5` and D equal Release 1.4.1's,
  all 108 digests, and dpd_e's 18 views passed their checks.
* Before it, a run with six whole sign-off runs side by side took over
  43 GB and the kernel stopped D's for want of memory; commit 9f8b95f runs
  dpd_e after them, beside the grade.

## Release 1.4.1

Release 1.4.1 is commit 57cdf57. It hands over the six levels of Release
1.4 unchanged and fixes how `make signoff` builds them. Release 1.4's
`make signoff` could stop on a race: its levels' makes ran side by side and
each built A0's synthesis and layout where they were missing, into the same
files, and B's, C's, dpd5's and D's makes checked A0's identity in the same
two work files at once. The run recorded as Release 1.4 passed by the order
in which its jobs happened to run. Commit 57cdf57 builds every database
that more than one level reads in one make first, and each level checks A0
in a folder of its own. A clean checkout of it beside the locks with an
empty build folder ran `make signoff SIGNOFF_ARGS=--release` in 100 minutes
36 seconds on shared cores: each of A0's stages ran once, all six levels
gave **SIGNOFF PASS** with every figure of Release 1.4, and make ended only
on the grade's listed insertion miss. `make views` then reproduced all 108
view digests of Release 1.4 (record *Release 1.4.1* in `runs/`).

## Release 1.4

Release 1.4 is commit fb22e54. A clean checkout of it with an empty build
folder ran `make signoff SIGNOFF_ARGS=--release` (65 minutes 43 seconds on
15 cores) and `make views` (37 minutes), and every figure of the D column
comes from that run (record *Release 1.4* in `runs/`). It hands over A0, B,
C, the grade and `dpd5` of Release 1.3 unchanged, and adds revision D.

* D: C's function at 60.81 mW on the workload run, against a goal of
  62.9 mW and C's 78.6 mW (80.15 mW by the SRAM state count). It is built
  from the frozen RTL with B's and C's patches and its own patch in
  `revision_d/`, and laid out anew on all layers in A0's outline with A0's
  pins and feed points. `signoff run signoff/dpd_d.toml --release` gave
  **SIGNOFF PASS** (30 checks, `frozen` against A0's routed DEF and the
  record included). Its routed netlist is proved equal to its RTL; the
  bench with C's define (94 of 94 runs), the lockstep against C's RTL at
  every port in every cycle (42 of 42) with both planted differences
  caught, floorplan, spares, clock trees, feed points and scan shift
  passed. Record *Revision D* in `runs/`.
* A0, B, C, `dpd_135` and `dpd5` passed at the release bars again. A0's
  and B's routed databases equal their release digests, and the views of
  all five equal Release 1.3's, file for file.

## Release 1.3

Release 1.3 is commit 1de5d65. A clean checkout of it with an empty build
folder ran `make signoff SIGNOFF_ARGS=--release` and `make views` (86
minutes on 15 cores), and every figure of the `dpd5` column comes from that
run (record *Release 1.3* in `runs/`). It hands over A0, B, C and the grade
of Release 1.2 unchanged, and adds the derivative `dpd5`.

* `dpd5`: C's function at five memory terms (top module and cell `dpd5`,
  the ports of `dpd`), built from the frozen RTL with B's and C's patches
  and its own patch in `derivative/`, and laid out anew on all layers in an
  L of 3,317.76 x 1,319.22 um at 51.9% start utilization of its own cells
  and nine SRAMs. `signoff run signoff/dpd5.toml --release` gave **SIGNOFF
  PASS** (30 checks, the record included). Its routed netlist is proved
  equal to its RTL, and its RTL at four terms to C's. Floorplan, spares,
  clock trees, feed points, scan shift, the bench at five terms, the
  bypass run that must fail on C's RTL at five terms and the `rsp_valid`
  reset mutant check passed. Record *Derivative dpd5* in `runs/`.
* A0, B, C and `dpd_135` passed at the release bars again. A0's and B's
  routed databases equal their release digests, and the views of all four
  equal Release 1.2's, file for file.

## Release 1.2

Release 1.2 is commit 5c74b9d. A clean checkout of it with an empty build
folder ran `make signoff SIGNOFF_ARGS=--release` and `make views` (38
minutes on 15 cores), and every figure below comes from that run (record
*Release 1.2* in `runs/`).
It hands over A0, B and the grade of Release 1.1 unchanged, and adds C.

* C: stepped from the released B (B identity check) by a script on B's
  routed database; `signoff run signoff/dpd_c.toml --release` gave
  **SIGNOFF PASS** (31 checks, `frozen` against A0's routed DEF and the
  record included). Its routed netlist is proved equal to A0's RTL with B's
  and C's patches, its XOR against A0 below Metal1 is empty, every scan
  chain shifts, and the spare check reports the 17 cells it took and what
  each group keeps. The bench with C's define fails on B's RTL.
* A0, B and `dpd_135` passed at the release bars again, and their routed
  databases and views are byte for byte those of Release 1.1.
* The bench gives two clock edges before its first reset, so that every
  run passes from random initial values as well (record *Revision C on
  B's routed database*).

## Release 1.1

Release 1.1 is commit 72a8475. A clean checkout of it with an empty build
folder ran `make signoff SIGNOFF_ARGS=--release` and `make views` (33
minutes on 15 cores; record *Release 1.1* in `runs/`). Release 1.0 (commit 484fe58) handed over A0 and
B; Release 1.1 hands over the same A0 and B, unchanged, and adds the grade.

* A0: rebuilt from the RTL to GDS and equal to the released A0 (A0 identity
  check); `signoff run signoff/dpd.toml --release` gave **SIGNOFF PASS**
  (30 checks). Floorplan, spares, clock trees, feed points, scan shift, the
  simulator suite and the known-mutant check passed.
* B: stepped from the released A0; `signoff run signoff/dpd_b.toml
  --release` gave **SIGNOFF PASS** (31 checks, `frozen` included), with
  equivalence to the patched RTL, an empty XOR below Metal1, scan shift and
  the spare check.
* `dpd_135`, the 135 MHz grade: B's RTL synthesized at 7.407 ns and laid
  out in A0's outline with A0's pins and feed points; `signoff run
  signoff/dpd_135.toml --release` gave **SIGNOFF PASS** (31 checks, the
  record and `frozen` against A0's routed DEF included). Its routed netlist
  is proved equal to B's patched RTL; floorplan, spares, feed points, scan shift and
  the simulator suite at 7.407 ns passed. The clock check fails one item,
  the insertion limit (see Open items).

RTL freeze: the RTL is frozen at commit 49bc1b9. B's and C's RTL changes
are the patches in `eco/`, described in *Revision B* and *Revision C*.

![Revision D1's stepping beside D](doc/images/dpd_d1_stepping.png)

Revision D1 beside D in the FIFO region, drawn by `make dpd-d1-picture`
(flow/picture_eco.py) from both routed DEFs: the 29 spares that D1 connects
(orange) and the wires of the nets that it reroutes, with D's wires of the
same nets on the left.

## Targets

| target | specification | A0 | B | C | dpd_135 | dpd5 | D | dpd_e | D1 | checked by |
|---|---|---|---|---|---|---|---|---| --- |---|
| setup, func, slow corner with OCV | clean | +1.145 ns | +0.693 ns | +0.693 ns | +0.223 ns at 7.407 ns | +1.084 ns | +0.862 ns | +0.356 ns | +0.862 ns | signoff slack |
| setup, shift, slow corner | clean | +6.609 ns | +6.609 ns | +6.607 ns | +5.128 ns | +6.515 ns | +6.226 ns | +6.283 ns | +6.226 ns | signoff slack |
| hold, worst | clean | +0.135 ns | +0.135 ns | +0.135 ns | +0.074 ns | +0.075 ns | +0.084 ns | +0.085 ns | +0.115 ns | signoff slack |
| setup / hold uncertainty | 0.26 ns / 50 ps | as specified | as specified | as specified | as specified | as specified | as specified | as specified | as specified | signoff sdc |
| input delays | samples 4.3, configuration 3.9, feedback 3.5 ns | as specified | as specified | as specified | as specified (ns as A0's) | as specified | as specified | as specified | as specified | signoff sdc |
| output delays | samples 3.1, responses 3.9 ns | as specified | as specified | as specified | as specified | as specified | as specified | as specified | as specified | signoff sdc |
| throughput | 115 MS/s; grade 135 MS/s | 115.009 MS/s | 115.009 MS/s | 115.009 MS/s | 135.007 MS/s | 115.01 MS/s | 115.01 MS/s | 115.01 MS/s | 115.009 MS/s | bench workload run |
| latency | at most 17 cycles, fixed | 17 | 17 | 17 | 17 | 17 | 17 | 17 | 17 | bench workload run |
| table reload | at most 1,100 cycles; dpd5 1,356 | 1,028 | 1,028 | 1,028 | 1,028 | 1,284 for 1,280 entries | 1,028 | 1,028 | 1,028 | bench workload run |
| die bounding box | at most 3,850,000 um2, A0's slot; dpd5 at most 4,400,000 um2; dpd_e at most 3,073,000 um2 | 3,841,288 um2 | 3,841,288 um2 | 3,841,288 um2 | 3,841,288 um2, A0's outline and pins | 4,376,855 um2 (limit 4,400,000), own outline | 3,841,288 um2, A0's outline and pins | 3,066,336 um2 (limit 3,073,000), own outline | 3,841,288 um2, D's outline and pins | signoff goals, frozen |
| starting utilization | 52%; grade and dpd_e below the placed limit | 51.9% of the L-shaped core | A0's layout | A0's layout | 52.0% of A0's core | 51.9% of its own L-shaped core | 53.1% of A0's core | 63.1% of its own L-shaped core, placed 65.3% (limit 75%) | D's layout | `make check-floorplan-final`, `make g135-floorplan-check`, `make dpd5-floorplan-check`, `make dpd-d-floorplan-check`, `make dpd-e-floorplan-check` |
| static IR drop per rail | 3% | 0.111%, fed at 200 um TopMetal2 crossings | 0.111% | 0.111% | 0.137%, at A0's feed points | 0.206%, fed at 200 um TopMetal2 crossings | 0.100%, at A0's feed points | 0.133%, fed at 200 um TopMetal2 crossings | 0.100%, at D's feed points | signoff ir |
| spare cells | about 2% of cell area, within 100 um | 2.25%, farthest cell 93.2 um | 33 taken, the rest held to A0's rules | 17 more taken, the rest held to A0's rules | 2.32%, farthest cell 94.5 um | 2.22%, farthest cell 94.4 um | 2.24%, farthest cell 94.9 um | 1.94%, farthest cell 94.9 um | 29 taken, the rest held to D's rules | spare checks |
| cells | about 31,000 (62,000 ceiling); dpd5 68,000 ceiling | 29,983 synthesized, 36,705 placed | 29,946 synthesized from B's RTL, 36,705 placed | 29,980 synthesized from C's RTL, 36,705 placed | 30,122 synthesized, 36,572 placed | 36,373 synthesized (68,000 ceiling), 43,675 placed | 31,741 synthesized, 39,050 placed | 31,133 synthesized, 37,161 placed | 31,843 synthesized from D1's RTL, 39,050 placed | signoff size, placement |
| routing layers | signals Metal1 to Metal5, power to TopMetal1 | as specified | as specified | as specified | as specified | as specified | as specified | as specified | as specified | signoff routing |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | signoff drc, lvs, antenna |
| clock insertion, slow corner | 20% of the period (plan); dpd5 1.739 ns | 1.735 ns, limit 1.8 | as A0 | as A0 | 1.529 ns, limit 1.48: missed | 1.365 ns, limit 1.739 | 1.650 ns, limit 1.8 | 1.323 ns, limit 1.8 | D's tree, limit 1.8 (`make dpd-d1-clocks` passes) | `make check-clocks`, `make g135-clocks`, `make dpd5-clocks`, `make dpd-d-clocks`, `make dpd-e-clocks` |
| clock spread, slow corner | 0.20 ns (plan) | 0.167 ns | as A0 | as A0 | 0.105 ns `clk`, 0.183 ns `fb_clk` | 0.170 ns `clk`, 0.063 ns `fb_clk` | 0.143 ns `clk`, 0.062 ns `fb_clk` | 0.151 ns `clk`, 0.082 ns `fb_clk` | D's tree | clock checks |
| SRAM clock offset | grade: 0.40 ns planned |  |  |  | 0.358 to 0.388 ns ahead | none planned | none planned | none planned | none planned | `make g135-clocks` |
| power, workload run | D and dpd_e: at most 62.9 mW | 78.6 mW | 78.6 mW | 78.6 mW | 91.4 mW | 92.9 mW | 60.81 mW with the SRAM state count (goal 62.9) | 62.11 mW with the SRAM state count (goal 62.9) | 60.81 mW with the SRAM state count (goal 62.9) | signoff power |
| power with glitches, workload run | D and dpd_e: at most 62.9 mW | 92.79 mW (excess 14.19) | 92.84 mW (14.21) | 92.82 mW (14.19) | 107.28 mW (15.88) | 112.79 mW (19.93) | 75.77 mW (14.96): missed | 78.73 mW (16.62): missed | 75.77 mW (14.96): missed | `make glitch-check` |
| timed runs, slow and fast corners | bench passes, no check outside the rules, no control output unknown | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 at 7.407 ns | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10, judged without the FIFO read rule; reset sweep across one `fb_clk` period 160 of 160 steps at each corner | `make timed-sim`, `make timed-sweep-dpd_d1` |
| timed scan shift, directed synchronizer runs | every chain at 25 MHz; each event within 0.3 ns of its clock | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | 2 of 2, 16 of 16 | not run: D's chains and synchronizers | `make timed-scan`, `make timed-directed` |
| reset to output, static timing at slow | at most 8.5 ns | 8.19 ns | 8.19 ns | 8.19 ns | 5.28 ns | 6.53 ns | 6.82 ns | 7.59 ns | 6.83 ns | `make timed-sdf` |
| coverage | 90% lines and branches | 100%, 98.2% | 100%, 98.3% | 100%, 98.3% | 100%, 98.3% | 100%, 98.3% | 100%, 98.5% | 100%, 98.5% | 100%, 98.5% | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% | 100%, 100% | 100%, 90% | 100%, 100% | signoff mutants |
| metal-only stepping | no change below Metal1 |  | 0 cells changed, 62 nets rerouted, XOR empty | 0 cells changed, 33 nets rerouted, XOR against A0 empty |  |   |  | | 29 spares taken, 75 nets rerouted, XOR against D empty | signoff frozen, `make eco-b-xor`, `make eco-c-xor`, `make dpd-d1-xor` |
| feedback buffer at a feedback reset | D1's rule (specification, section Revision D1) | erratum | erratum | erratum | erratum | erratum | erratum | erratum | 36 of 36 buffers, RTL and netlist | `make fb-reset-errata`, `make fb-reset-netlists` |

## Hand-off views

`make views` builds each revision's views from its own routed database in
`build/views/a0`, `build/views/b`, `build/views/c`, `build/views/dpd_135`,
`build/views/dpd5`, `build/views/dpd_d`, `build/views/dpd_e` and `build/views/dpd_d1`, with a `SHA256SUMS` file in each. *DPD integration
notes* say how to use them. First 16 hex digits of each file's SHA-256 in
Release 1.2, unchanged in Releases 1.3 to 1.5 (the full digests of every
level are in the record *Release 1.5*); A0's and B's equal Release 1.0's, and the grade's Release 1.1's.

| file | A0 | B | C | dpd_135 |
|---|---|---|---|---|
| `dpd.gds` | `25829787d3af8073` | `a37338d99527d9b3` | `38be1ef62f7b2210` | `1b1ddd9a1e5d2de9` |
| `dpd.v` | `678f23eea1191d27` | `2fcd506b7bb240ca` | `73846d60c7daba34` | `ee5932d1119b5efe` |
| `dpd.lef` | `0e778ff373ea6830` | `0e778ff373ea6830` | `0e778ff373ea6830` | `8a954bf786459a0b` |
| `dpd_slow_1p08V_125C.spef` | `46066642ebb81ebd` | `6996eb177d1b4e1d` | `3a8323c922c7b3e1` | `ab9c8c809465e5ea` |
| `dpd_typ_1p20V_25C.spef` | `3ca4147b674e4e6c` | `2df970e4631716b9` | `81cdfe77b46e008a` | `7a0cf66f44d22e18` |
| `dpd_fast_1p32V_m40C.spef` | `a623d2e71a38c326` | `0993e548bbe70d52` | `1a6f8900cb3a747a` | `e40f6eca9ab4d582` |
| `dpd_func_slow_1p08V_125C.sdc` | `4f7c408295d6522d` | `65d085611120fec4` | `f70e4d20a3a72629` | `30d12a842114524b` |
| `dpd_func_slow_1p08V_125C.lib` | `91e0df7d68b4f68d` | `26d0beb3fd1a515e` | `5552cb5b76090c9b` | `a56934ff5c721c90` |
| `dpd_func_typ_1p20V_25C.sdc` | `a4f141902890d3e2` | `00f13c481e41ef78` | `199568a91bd0a057` | `a3b69299933fc962` |
| `dpd_func_typ_1p20V_25C.lib` | `f43b933fb5fcbe2b` | `e3dd15c085dc03e8` | `5218cb91197d34b7` | `7ad614b01e957e51` |
| `dpd_func_fast_1p32V_m40C.sdc` | `2159e37c8f95f8a1` | `d57992b0016f50b7` | `b70eb8ff2366afd2` | `618f645cac27d31c` |
| `dpd_func_fast_1p32V_m40C.lib` | `78301ff36214c6d2` | `d82f931f03152c52` | `509e9795a7edf623` | `95b87582a7b82d33` |
| `dpd_shift_slow_1p08V_125C.sdc` | `8e2f77643b3f066c` | `06eb92cd304281b4` | `7ba24aa4bb74ca6f` | `f68a4d2beba1946b` |
| `dpd_shift_slow_1p08V_125C.lib` | `c05aebb7498e8e4a` | `0f6a5757a2c65abc` | `5ff985d43ab9e3ad` | `61e55665d3af258e` |
| `dpd_shift_typ_1p20V_25C.sdc` | `b641a4e76d05370f` | `0267dee59cf43b74` | `45a74194913860a6` | `3846b1cc4b5f58c6` |
| `dpd_shift_typ_1p20V_25C.lib` | `d8e99da40a494923` | `b1b2aea0bcf5833e` | `1be4ffccb6b62c96` | `5ad5bea850489a1a` |
| `dpd_shift_fast_1p32V_m40C.sdc` | `efaa4543386b71d3` | `0b59cb016c652539` | `c8cba597d08523a4` | `bb4104e7c61c7d35` |
| `dpd_shift_fast_1p32V_m40C.lib` | `9256bd4facfc7d05` | `84b125838fe5201b` | `21e1738666ab9863` | `66c3ee3e53057a78` |

D's views are in `build/views/dpd_d`, dpd_e's in `build/views/dpd_e` and
D1's in `build/views/dpd_d1`, all named as A0's. First 16 hex digits of each
file's SHA-256, D's in Release 1.4, unchanged in Releases 1.4.1 to 1.6,
dpd_e's in Release 1.5, unchanged in Release 1.6, and D1's from `make
views-dpd_d1` on the stepping of commit fe486ae:

| file | D | dpd_e | D1 |
|---|---|---|---|
| `dpd.gds` | `8e00cbfb53c65362` | `8c9d6d67150d6c50` | `9b566a775a10b589` |
| `dpd.v` | `623ef6b4099fc0bd` | `6198633a49bce393` | `dc5ad44f4cdccd93` |
| `dpd.lef` | `dbb9ebe58ec4fc7f` | `fb17c42cb8f62622` | `fff0f32b4c7adf6a` |
| `dpd_slow_1p08V_125C.spef` | `700c8809c70d64f5` | `b5807f33c13f7164` | `a58002d0665479c8` |
| `dpd_typ_1p20V_25C.spef` | `2a8f76048a23b51a` | `c3220bab60b7c91f` | `4236d2d1afc24e2e` |
| `dpd_fast_1p32V_m40C.spef` | `9b68567e1fa9d69e` | `00bd9fb228e381f9` | `6f39e892e03a7550` |
| `dpd_func_slow_1p08V_125C.sdc` | `e10629ab10478d69` | `a1df115751ecff18` | `f470bf23f744b9bb` |
| `dpd_func_slow_1p08V_125C.lib` | `0a4a9d3a290a0052` | `924f1cfc3d389d29` | `44b4372c5422b410` |
| `dpd_func_typ_1p20V_25C.sdc` | `4bb610c4cb148bf4` | `8aa42834e185ea9f` | `9126e2251e379d1c` |
| `dpd_func_typ_1p20V_25C.lib` | `b0615fd2e39aadd1` | `0fd9bf129b3590f1` | `2d5b94363c029ab8` |
| `dpd_func_fast_1p32V_m40C.sdc` | `e68167245b165e49` | `fdc8cbdcb28e86fc` | `f69f7fd4d39a148f` |
| `dpd_func_fast_1p32V_m40C.lib` | `a20ec5727947b11b` | `6150518a844c4abc` | `26fe4b45a5ec92d1` |
| `dpd_shift_slow_1p08V_125C.sdc` | `5e4d5d30103a88c4` | `9a6916e92ba02810` | `12afc3ac029b4221` |
| `dpd_shift_slow_1p08V_125C.lib` | `b5d30fe6167aa1f5` | `703ecd016f43e806` | `860ca1170fe4945f` |
| `dpd_shift_typ_1p20V_25C.sdc` | `86fd7e2b21e7aecb` | `8f74e963f38d7ed7` | `73c9aedb86b171f6` |
| `dpd_shift_typ_1p20V_25C.lib` | `4841f509b5c46b03` | `922f51729bf3a9e1` | `e423cacd30aedd58` |
| `dpd_shift_fast_1p32V_m40C.sdc` | `8d76a5443b4d126d` | `cac4230385efcd0b` | `efca64312c638057` |
| `dpd_shift_fast_1p32V_m40C.lib` | `a1e1a61ca696289c` | `19cebb810d7f2bee` | `d96a0aadb79a0a5c` |

`dpd5`'s views are in `build/views/dpd5`, named after its cell. First 16
hex digits of each file's SHA-256 in Release 1.3, unchanged in Releases
1.4 to 1.5:

| file | dpd5 |
|---|---|
| `dpd5.gds` | `5f32d6e2617a1ec7` |
| `dpd5.v` | `b4fcf5978b9ca304` |
| `dpd5.lef` | `c150cc040e374f1c` |
| `dpd5_slow_1p08V_125C.spef` | `7f7c064a6c6c310c` |
| `dpd5_typ_1p20V_25C.spef` | `4397f26cdbbad2fc` |
| `dpd5_fast_1p32V_m40C.spef` | `9ae0bf79360767fc` |
| `dpd5_func_slow_1p08V_125C.sdc` | `7f08e40a1b3da8b7` |
| `dpd5_func_slow_1p08V_125C.lib` | `90033bf2ba8a6024` |
| `dpd5_func_typ_1p20V_25C.sdc` | `698497fe47691907` |
| `dpd5_func_typ_1p20V_25C.lib` | `a44faf24806f433c` |
| `dpd5_func_fast_1p32V_m40C.sdc` | `f68a269d2e5ff8e8` |
| `dpd5_func_fast_1p32V_m40C.lib` | `aa7e6ee9e4f8ea0e` |
| `dpd5_shift_slow_1p08V_125C.sdc` | `ec54afeb45e06446` |
| `dpd5_shift_slow_1p08V_125C.lib` | `fa93134cb562883d` |
| `dpd5_shift_typ_1p20V_25C.sdc` | `bd1cc629d5605b66` |
| `dpd5_shift_typ_1p20V_25C.lib` | `413b440858fc1726` |
| `dpd5_shift_fast_1p32V_m40C.sdc` | `bce3ca0934b440e5` |
| `dpd5_shift_fast_1p32V_m40C.lib` | `0c3fa8aca6b6be8f` |

## Open items

Nothing is open at the sign-off command's bars. These weaknesses stand,
each with its reason in the release record:

* One mutant survives the sign-off's draw (29 of 30): the clock of one
  feedback FIFO entry's gate inverted, which no port shows in zero-delay
  simulation. The sign-off's bench may not look inside the design, so only
  the project's own simulators kill it (`make sim-mutant`).
* Density rules were not run and the block carries no fill; density is
  checked at the chip after fill.
* The RTL check rests on random cycles for 535 multiplier compare points.
  The netlist equivalence proofs are full.
* The slow and fast parasitics scale capacitance only, as sign-off does,
  and the SRAMs' -55 C view stands in at the fast corner.
* The timing models carry no crossing exceptions, and their reset arcs are
  optimistic if the chip bounds the resets without clock latency.
* The latest `clk` register of A0 arrives 65 ps inside the plan's 1.8 ns
  insertion limit at the slow corner.
* The 135 MHz grade misses its insertion limit of 1.48 ns (20% of 7.407
  ns) by 49 ps: its latest `clk` register arrives at 1.529 ns at the slow
  corner (`make g135-clocks` fails `clk_insertion`). The root is A0's `clk`
  pin at the south-east, 3.6 mm by the rows from the farthest registers,
  and the planned SRAM offset is built by delaying the registers' side.
  The derates' share of the insertion is inside every sign-off slack
  (design review G10). The miss stands in `tb/pending` as a row of the
  project's own clock check (`g135-clocks`).
* The grade's and C's sign-off draws show the same surviving mutant as
  A0's.
* The sign-off's bench takes twelve runs at most, so C's sign-off runs
  three of its six new runs (`mode_leave`, `mode_enter`, `mode_burst`);
  all six run in `make eco-c-sim` in both simulators.
* The runs `mode_clamp` and `reset_held` close two earlier gaps, on C and
  on dpd5: a run that clamps and reads index 255 across a mode change, and
  one that asserts `rst_n` while a response is held, which catches the
  mutant of `rsp_valid` without its asynchronous reset in zero-initialized
  Verilator runs (`make dpd5-sim-mutant`). They run in `make eco-c-sim`,
  after the twelve runs of C's sign-off list, which are unchanged.
* dpd5: its table channel is 350 um and its index reach limit 800 um,
  against the plan's 200 and 780 um. Each term's first multiplier stage is
  58,000 um2, so two facing stages do not fit a 200 um channel, and the
  wider channel lengthens the address wires (design review D2 and D3).
* dpd5: the grade's SRAM clock offset is left out. Built as skew it put
  the latest register at 1.873 ns, over the 1.739 ns limit; without it the
  table reads still have over 1 ns of setup slack.
* dpd5: the exact check of the first computed output after a SWAP
  (`y[T-4]`) needs a probe inside the design, so it runs in the project's
  own simulations; sign-off's bench holds a bound from the ports only.
  dpd5's twelve sign-off runs leave out part of C's mode runs, which run in
  `make dpd5-sim`, and no random-start run is made at five terms.
* dpd5: the RTL check rests on random cycles for 798 of its 14,697 compare
  points; the netlist proofs are full.
* C takes its read-back and hold mux from six small groups up to 190 um
  from their pins, not from the saturation group, which lies 970 um from
  the response queue (design review C3).
* D: sign-off prices each SRAM's clock pin from the enables' own
  probabilities. D's power of 60.81 mW includes, through the configuration's
  `macro_mw`, the project's count of the joint enable states on the same
  run, 6.48 mW above sign-off's own 54.33 mW (`make macro-states-d`). C's
  configuration is left as released, so its 78.6 mW is sign-off's price;
  the count gives C 80.15 mW.
* D, dpd_e and D1 miss their power goal of 62.9 mW once glitches are
  counted: D's and D1's 75.77 and dpd_e's 78.73 mW on the workload run, sign-off's 60.81 and 62.11 mW
  plus a glitch excess of 14.96 and 16.62 mW, 12.5 and 14.0 mW of it in
  the multipliers' ripple-carry products (`make glitch-check`, record
  *Timed gate-level simulation and glitch power*). Three routed trials of
  D reached at best an estimated 71.50 mW (record *Glitch trials of
  revision D*). Both misses stand in `tb/pending` (`d-glitch-power`,
  `e-glitch-power`), D and dpd_e are unchanged, and sign-off's power figure
  of every level remains the one without glitches. The excess is a figure
  under the simulator's inertial delays; the upper bound with zero pulse
  limits is not measured, because the simulator does not honour them.
* Every level before D1 (A0, B, C, the grade, dpd5, D and dpd_e) carries
  the erratum `fb-reset-last-word`: a feedback buffer whose last samples
  meet a feedback reset can end DONE with its last sample read as zero, or
  ABORTED one or two samples short, because the FIFO's words are cleared
  while the core domain still reads them. The run `fb_reset_edge` shows it
  on each of these levels (18 of its 36 buffers off the rule, `make
  fb-reset-errata`), and the integration notes give the firmware's
  work-around. D1 fixes it.
* D1: the entry gates' enables take `fb_rst_n` at its port, ahead of the
  reset synchronizer, because from the synchronizer's select the first
  stepping lost the race to the write side's registers by 0.88 ns. Sign-off
  takes that path as a crossing on its reason (scheme `other`) and prints
  it as not verified. The race check applies no derate (lead 0.575 ns slow,
  0.256 ns fast), and the timed sweep across one `fb_clk` period at both
  corners is the simulation that covers it.
* D1: its sign-off list takes `fb_reset_edge` in place of `reset_sweep`,
  which runs in `make dpd-d1-sim` and in the timed runs. The lockstep
  against C does not reach a synchronizer that resolves one edge late, and
  it sends a read of a buffer that only D1 finished out of range to both
  designs; the timed sweep reads those samples. D1 has no timed scan or
  directed synchronizer runs of its own.
* The bench's `wait_core_ready` returns at once after a pulsed reset, so
  the checks after such a reset start four `clk` edges after the release
  whether or not `cfg_ready` has risen (`ready-wait` in `tb/pending`). It
  was left, since a fix moves the cycle counts of existing runs.
* D: `cfg_valid` now opens the clock gate of the configuration input
  register, ahead of any register, as `rsp_ready` already did (+2.68 ns of
  setup within its budget). The last capture word is written one edge
  after the buffer shows done, and a read reaches the memory two edges
  after that edge at the earliest.
* D: the lockstep against C's RTL compares ports only, with `scan_en` and
  `test_mode` low, no coincident clock edges and unknown equal to unknown
  in the four-state simulator. In test mode the data inputs that D holds
  at zero load zeros.
* D: each changed unit was proved against C's by hand where the registers
  allow (delay line, feedback FIFO, the packet unit's queue); the packet
  unit's configuration and skid registers were left undecided, and the
  capture unit and table wrapper differ by design. These proofs are not
  make targets. The routed netlist is proved equal to D's RTL in full.
* dpd_e: its power of 62.11 mW includes, through `macro_mw`, the SRAM
  state count's excess of 7.17 mW over sign-off's own 54.94 mW
  (`make macro-states-e`); its margin to the goal of 62.9 mW is 0.79 mW
  without glitches.
* dpd_e: the one further lever that D measured, the multipliers' tap
  registers held for bypassed samples (0.23 mW on D), was not tried on
  dpd_e; the goal is met without it (run record *Derivative dpd_e*).
* dpd_e: two control mutants survive sign-off's draw (18 of 20, limit
  70%). Mutant 96, a held word not dropped by a write to the output
  buffer, is caught by the lockstep against C's RTL (`make
  dpd-e-lockstep-planted`, `held_output`). Mutant 104, an inverted enable
  of the feedback buffer's address register gate, moves only the idle
  address pins of its SRAM, which no port shows; the SRAM pin-hold
  assertion on the lockstep runs kills it in 18 of 24 runs (`make
  sram-hold-mutant104`). That assertion leaves the tables' read address
  out, which follows the sample index in every cycle
  (`sram-hold-table-address` in `tb/pending`).
* dpd_e: the tree's own skew bound is 0.12 ns, against A0's 0.15 ns,
  because the gated subtrees of two tables put the extracted spread at
  0.213 ns with A0's bound (run record *Derivative dpd_e*).
* dpd_e: the saturation spare group lies beside the summer's saturation
  registers (12 um), 1,109 um from the response queue that takes the status
  words, as in C, where the two lie 970 um apart.
* dpd_e: outlines below 332 rows were judged at global route only. 290
  rows (2.69 mm2) routed globally; 270 rows did not, and broke the pin
  spacing on the notch's west edge.
* Release 1.7's `make signoff` ran as one command, but it ended on one
  check that is not a listed miss: a bad case of the timed judge found no
  row to build from under the repaired bench. Commit 1de2e0b fixes the
  case, and the fixed target passed on that release's runs; the release
  was not run again as a whole (record *Release 1.7*).
* The timed runs report every timing check and judge the reports, because
  the simulator can't excuse a check by instance; metastability is not
  modelled, and a violated register takes the old or the new value. Six
  rules excuse checks at the synchronizers and while a reset clears
  (timed runs' notes beside the testbench). At the slow corner several
  synchronizer first stages have their setup window more than 0.3 ns
  before the clock, so their directed events there were seen to keep the
  old value only.

## Test command

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design,
bench, mutants and coverage checks, the simulator suite, the known-mutant
check, synthesis and the `mag[0]` netlist check, the flow through
placement, equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF, the floorplan, spare-cell and scan-shift
checks, B's early sign-off run on its stepping of the rebuilt A0, which must match
A0's release identity, C's early sign-off run on its stepping of the
rebuilt B, which must match B's release identity, the 135 MHz grade's
synthesis, placement and early sign-off run, and dpd5's synthesis,
placement, placed floorplan check and early sign-off run, and the same
four steps for D and for dpd_e, then D1's early sign-off run on D's
placement and the run `fb_reset_edge`, which must fail on D's RTL and pass
on D1's. dpd_e's four steps and D1's run read no file of another level and
run as a second lane beside the rest. It ends with a line `N
passed, N failed` (27 steps, 27 passed, 12 minutes 19 seconds on a clean
clone at commit 54bfb59 with an empty home folder and no other run on the
machine; 13 minutes 28 seconds at e9e9646 beside the views run of Release
1.5). At 0482c8d, with the SRAM pin-hold runs of dpd_e added to its lane,
the same 27 passed in 16 minutes 43 seconds and the two new steps failed,
because the lockstep reads C's tree, which that lane does not build; they
were taken out of CI again and run only in `make signoff`. At 8140b71, with
D1's three steps added, a clean clone ran 29 of 30 steps in 12 minutes 34
seconds beside D1's sign-off run; D1's early run failed for want of a feed
point file that only D1's layout holds, and after 6b24ba3 it passed alone on
the same clone.

`make signoff` first builds, in one make, what more than one level reads:
A0's synthesis, layout and GDS, B's tree and layout, and C's tree. It
then runs, side by side, A0's whole sign-off with the project's own layout
checks, scan shift, simulator suite and known-mutant check, B's
stepping, whole sign-off, equivalence with the patched RTL, XOR below
Metal1, scan shift and spare check, and the same for C on B, with the
bench of C run on B's RTL, where it must fail, and dpd5's whole sign-off
with its layout checks, scan shift, equivalence, four-term proof against
C, bench at five terms, bypass run on C's RTL and mutant check (`make
signoff-dpd5`), and D's whole sign-off with its layout checks, scan shift,
equivalence, simulator suite, lockstep against C's RTL and its planted
differences (`make signoff-d`); then, on A0's cores, the 135 MHz grade's
whole sign-off and its own checks (`make signoff-135`), beside dpd_e's
whole sign-off with the same checks as D's and its lockstep (`make
signoff-e`), and D1's stepping of D's layout, its whole sign-off, XOR below
Metal1 against D, equivalence, layout checks, reset race, spare check with
its bad case, scan shift, simulator suite, the run `fb_reset_edge` on every
level and on D's and D1's netlists, and its lockstep against C (`make
signoff-d1`). Last, on the whole machine, come the timed runs of every
level (`make signoff-timed`): the delays and clock arrivals of each routed
database, the seventy timed runs of the bench, the timed scan shift and
the directed synchronizer runs, the feedback reset sweep of D1, the glitch
runs with the goal check of D, dpd_e and D1, the SRAM pin-hold runs, and the
bad-input run of each of these checks (record *Timed gate-level simulation and glitch power*). It ends
with an error while the grade's clock check fails its insertion limit and
the glitch check fails D's, dpd_e's and D1's goal, the listed misses under Open
items; every other step passes.
`SIGNOFF_ARGS=--record` writes the
figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` compares with
them.
`make views` builds the hand-off views of A0, B, C, the grade, dpd5, D,
dpd_e and D1 and checks them. `make bench-rerun` runs every level's
sign-off list on its RTL and routed netlist in both simulators. `make eco-c-sim` runs the bench with C's define and all of C's runs
in both simulators.
`make sim-mutant` runs the bench against a known mutant of the feedback
FIFO and fails if the bench misses it.

## What the project needs

* The machine's `signoff` command, the only sign-off.
* The team's synthesis, place-and-route, simulation and equivalence tools,
  and the open tools listed in `tools/`, whose notes also say which tool
  runs each step.
* The IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/dpd.f` in compile order |
| `eco/` | RTL patches of the steppings B and C, and their notes |
| `model/`, `tb/` | reference model and self-checking testbench, scan-shift bench, the lockstep of D and of dpd_e against C, the SRAM state probe, the event-wait test of the bench, the pending list |
| `constraints/` | SDC for the modes `func` and `shift`; `constraints/dpd_135/` those of the grade |
| `flow/` | layout flow by stage, settings, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of A0, B, C, the grade, `dpd5`, D and `dpd_e`, and the locked limits |
| `derivative/` | the RTL patch of the derivative `dpd5` |
| `revision_d/` | the RTL patch of revision D |
| `revision_e/` | the RTL patch of the derivative `dpd_e` |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the team's tools |
