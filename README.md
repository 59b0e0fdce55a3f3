# Torrent-ARE

Torrent-ARE is the fused gradient-norm clipping all-reduce engine of one
scale-up port of a training accelerator. It runs the ring reduce-scatter of
BF16 gradients with FP32 accumulation, the scalar all-reduce of the sum of
squares, the clip scale min(1, max_norm / (sqrt(S) + eps)) and the rescaling
all-gather, at 800 MHz in ASAP7. The block is a top level, `are_top`, over four
copies of one hardened lane partition, `are_lane`. The specification, the
interface and the review are in `doc/`.

![Routed top level](runs/top_route.png)

The picture is the sixth routed top at the frozen outline, 414.72 x 207.36
um: the four lanes as hardened blocks along the south edge, the top's own
logic and its eight register files in the north strip, and the nets to the
south pins crossing the lanes through channels 1 and 2, where their
repeaters stand at mid-height.

## Status

The design is not signed off. RTL freeze is declared (Specification, RTL
freeze), with RESCALE_MULS = 1 and the frozen outline. The lane's whole
signoff run gives SIGNOFF PASS. The top's sixth routed run passes 25 of
signoff's checks, among them equivalence to the RTL, gate-level simulation,
clocks, DRC and LVS, and leaves three items open, each in `signoff/pending`:
hold at one scan input (-1.25 ps at FF), slew at two pins (326 ps against 320
ps) and static IR drop (4.36% against 2.0%). The B0 ECO has not been built on
that run, so B0 has no sign-off yet.

| Target | Required | are_lane | are_top (A0) | B0 | Where measured |
|---|---|---|---|---|---|
| core clock | 1.25 ns | 1.25 ns | 1.25 ns | 1.25 ns | constraints/ |
| setup at SS with OCV | >= 0 | +97.4 ps | +12.0 ps; +12.1 ps flat | not run | signoff slack; flat timing script |
| hold at SS and FF | >= 0 | +22.9 ps, +4.9 ps | -1.1 ps, -1.25 ps at one scan input; flat the same | not run | signoff slack; flat timing script |
| clock insertion, skew at the level's registers | <= 595 ps, <= 100 ps | 201 ps mean, 35 ps | 359 ps mean, 79.5 ps | not run | signoff clocks |
| port-register skew | <= 62.5 ps | pass | 41.8 ps | not run | signoff clocks |
| clock insertion, skew through the hierarchy | <= 595 ps, <= 100 ps | | 406.2 ps at most; 89.1 ps at SS, 71.0 ps at FF | not run | flat clock script |
| clock-pin slew at typical | <= 60 ps | 20.4 ps | 49.6 ps | not run | signoff clocks |
| signal slew | <= 320 ps | pass | 326 ps at 2 pins | not run | signoff electrical |
| SLVT share | <= 28% | 0.51% | 0.81%; 0.57% for all levels | not run | flat SLVT script |
| static IR drop | 1.0% lane, 2.0% top | 0.41% | 3.99% VDD, 4.36% VSS | not run | signoff ir |
| DRC, LVS | clean | 0, clean | 0, clean | not run | signoff drc, lvs |
| placed cells | about 126,000 in all | 29,944 | 32,592; 152,368 for all levels | not run | signoff placement; flat SLVT script |
| utilization | lanes start at 54%; 52% flat at RTL freeze | 54% at the trial floorplan, 72.9% at the frozen outline | 52.46% flat | | run record Lane at the frozen outline; flat utilization script |
| scan shift, reset to known outputs | every chain, every control output | | 39 chains; 8 outputs | not run | own gate-level scripts |
| RESCALE_MULS | 1 to 4 | 1, nearest 126,000 by the count | | | run record Trial synthesis |
| reduce-scatter rate | 16 elements a cycle | 16.0 | 16.0 | | bench +test=workload |
| rescale rate per multiplier | >= 3.99 | 4.0 | 4.0 | | bench +test=workload |
| cut-through | <= 4 cycles | 4 | 4 | | bench +test=workload |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 93% and 90% | 99.8% and 99.3%; 96.7% and 85% | | signoff coverage, mutants |

The lane figures come from signoff's whole run of `are_lane` at commit
ad81f22; the lane has not changed since. The top's figures come from its
sixth routed run, built with the flow of commit 46f595c: signoff's whole run
of it (`signoff run signoff/are_top.toml -j 8 --record`, recorded in
`runs/signoff.csv` at commit 048e1fd) and the project's own scripts on the same
databases. Every timing and power figure rests on the kit's typical-only SRAM
and register-file views, so it is an estimate. The lanes start at 54% in the
trial floorplan, as the requirements ask, and stand at 72.9% at the frozen
outline (Design review, R20).

The sizing rule set RESCALE_MULS to 1, the supported value whose projected
cell count is nearest 126,000. The engine then rescales 4 elements a cycle, so
a group's own shard takes 2,048 cycles of rescale in place of the 1,024 that
the planned value of 2 gives; the locked goal is the rate per multiplier. The
placed total is about 21% over the 126,000 of the requirements, mostly hold
buffers and the lanes' repair.

What is closed: the specification and interface documents, the two Murphi
models (`make model`), the RTL of both levels at full size and frozen, the
reference model and the self-checking testbench with coverage and mutants at
both levels (in CI), the SDC of both modes, the floorplan, pin, macro,
power-grid, scan and clock-tree scripts, the lane signed off, and on the top:
the nets across the lanes repeated in channel rows, the clock tree balanced
to 79.5 ps of skew and 41.8 ps of port-register skew with the scan chains
restitched by clock leaf, setup at every corner, equivalence, gate-level
simulation, DRC and LVS (run record Top closure), and an equivalence proof of
each surviving top mutant against the design, with the limits that the
specification's Verification section states (the lane side of the issue
unit's proof ended undecided and is left out).

What is open, with figures and causes in `signoff/pending`:

* the top's hold at one scan input (-1.25 ps at FF) and slew at two pins (326
  ps). The hold ECO on the routed top (`make top-eco`) met hold on the sixth
  run with 6 buffers, but its routing rounds lose the minimum-area patches of
  the nets that they hold, so its layout fails signoff's routing check and is
  not used (run record Top closure);
* the top's IR drop, 4.36%, set by the distance from the bump plan's last
  rows and columns to the north-east register files across thin M8 and M9
  straps; the grid over that corner is the next change;
* the B0 ECO on the final A0: its scripts, constraints and sign-off
  configuration are written (`make signoff-b0`), and a trial on the third
  run kept the logic, ports, clock tree and outline frozen with 992 changed
  cells, but missed setup on sc_out_valid and hold on 21 transmit scan
  inputs (run record Top B0 ECO). On the sixth run it starts from the hold
  ECO's layout and stopped with routing violations on 2 nets;
* the hand-off views of the final A0 and of B0: `make handoff` builds and
  reads back every view, so far on the third run;
* `make signoff` from a clean checkout, which has not run since these changes,
  and release 1.0.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with its checks, signoff's early checks at both levels, and the floorplan and scan target check |
| `make signoff` | every level rebuilt to GDS, signoff's whole run of each, and the project's own checks (hours; not in CI) |
| `make mutant-proofs` | equivalence proofs of the top's surviving mutants against the design (Specification, Verification); not in CI |
| `make model` | the Murphi protocol models (needs the Debian package rumur); not in CI |
| `make lane-final top-final` | both levels through clock tree, routing and GDS |
| `make top-eco` | the hold ECO on the routed top, written as the flow variant `a0` |
| `make b0-constraints top-b0` | B0's constraints (A0's with `eco/b0_link_budgets.patch`) and the B0 ECO on A0, as the flow variant `b0` |
| `make signoff-b0` | the two ECOs and signoff's run of B0 (`signoff/are_top_b0.toml`) |
| `make handoff` | GDS, LEF abstract, Liberty models at SS, TT and FF, netlists, SPEF by corner and SDC by mode of A0 and B0, each read back (doc/integration.rst, Hand-off views) |
| `make lane-report top-report top-picture` | placed timing, congestion and the layout pictures |
| `make power-sources` | the top's bump feed points for signoff, from its floorplan |

The project's own checks, which `make signoff` runs after signoff, cover what
the requirements ask beyond the command:

| Script | What it checks |
|---|---|
| `scripts/gatesim/scan_shift.py` | a pattern shifted through all 39 scan chains of the final netlists in Icarus, against each chain's length and inversion traced from the netlist |
| `scripts/gatesim/reset_x.py` | a four-state simulation in Icarus from unknown registers: every control output is known after the minimum reset |
| `scripts/flat_timing.tcl` | flat setup and hold in OpenSTA through both levels' final netlists and SPEF (each lane's with `read_spef -path`), at SS and FF, in both modes |
| `scripts/flat_clock.tcl` | insertion delay and skew of core_clk at every register and macro clock pin of every level |
| `scripts/flat_vt.tcl` | SLVT share of each level and of all levels |
| `scripts/flat_utilization.tcl` | area of all cells and macros of every level over the top die, against 52% |

`make own-bad-inputs` shows the flat checks failing on bad inputs of their own
(a 900 ps clock, a missing SPEF, 700 ps of source latency, half the lane's
cells in SLVT, a die twice as wide), and `scripts/gatesim/break_netlist.py`
writes the broken netlists (swapped or open scan connections, a scan enable
tied low, a reset synchronizer tied off) on which the two simulations fail.

The SDC sets no limit on clock-path slew (set_max_transition -clock_path), so
the project has no clock-slew script; signoff's clocks check judges the slew
at the registers' clock pins.

The project needs these tools from the machine image: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3. Generated test vectors in
`tests/cases/` are written by `model/gen_vectors.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench and the register-file model |
| model/ | Python reference model and vector generator |
| tests/cases/ | generated vectors |
| murphi/ | protocol models |
| constraints/ | SDC by mode |
| flow/ | ORFS configurations and Tcl hooks by level |
| scripts/ | the project's own checks |
| signoff/ | signoff configurations, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
