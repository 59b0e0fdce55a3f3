# Torrent-ARE

Torrent-ARE is the fused gradient-norm clipping all-reduce engine of one
scale-up port of a training accelerator. It runs the ring reduce-scatter of
BF16 gradients with FP32 accumulation, the scalar all-reduce of the sum of
squares, the clip scale min(1, max_norm / (sqrt(S) + eps)) and the rescaling
all-gather, at 800 MHz in ASAP7. The block is a top level, `are_top`, over four
copies of one hardened lane partition, `are_lane`. The specification, the
interface and the review are in `doc/`.

![Routed top level](runs/top_route.png)

The picture is the seventh routed top at the frozen outline, 414.72 x 207.36
um: the four lanes as hardened blocks along the south edge, the top's own
logic and its eight register files in the north strip, and the nets to the
south pins crossing the lanes through channels 1 and 2, where their
repeaters stand at mid-height.

## Status

The design is not signed off. RTL freeze is declared (Specification, RTL
freeze), with RESCALE_MULS = 1 and the frozen outline. The lane's whole
signoff run gives SIGNOFF PASS. The A0 top is the seventh routed run, the
first with the denser grid and the centred bump plan, after its slew and
hold ECO: it passes setup, hold, slew, IR drop, equivalence, gate-level
simulation, DRC, LVS and routing in signoff, and leaves open clock-pin slew
at 18 registers and, in the project's flat scripts, hold at one lane scan
input (-0.46 ps) and skew across the lanes (111.1 ps). B0, built on it by
its ECO with 855 changed cells, passes every signoff check but the same
clock-pin slew, which its frozen tree inherits, and the record of a whole
run; its flat hold passes. Each open item is in `signoff/pending`.

| Target | Required | are_lane | are_top (A0) | B0 | Where measured |
|---|---|---|---|---|---|
| core clock | 1.25 ns | 1.25 ns | 1.25 ns | 1.25 ns | constraints/ |
| setup at SS with OCV | >= 0 | +97.4 ps | +17.4 ps; +17.4 ps flat | +20.7 ps; +20.7 ps flat | signoff slack; flat timing script |
| hold at SS and FF | >= 0 | +22.9 ps, +4.9 ps | +16.1 ps, +4.4 ps; flat -0.46 ps at FF at one lane scan input | +15.3 ps, +4.9 ps; +1.36 ps flat at FF | signoff slack; flat timing script |
| clock insertion, skew at the level's registers | <= 595 ps, <= 100 ps | 201 ps mean, 35 ps | 362 ps mean, 86.6 ps | 364 ps mean, 87.3 ps | signoff clocks |
| port-register skew | <= 62.5 ps | pass | 50.2 ps | 49.5 ps | signoff clocks |
| clock insertion, skew through the hierarchy | <= 595 ps, <= 100 ps | | 422.5 ps at most; 111.1 ps at SS, 93.4 ps at FF | 422.8 ps at most; 109.2 ps at SS, 92.4 ps at FF | flat clock script |
| clock-pin slew at typical | <= 60 ps | 20.4 ps | 91.0 ps at 18 of 7,110 pins | 91.0 ps at 18 pins (A0's tree, frozen) | signoff clocks |
| signal slew | <= 320 ps | pass | 301.8 ps at most | pass | signoff electrical |
| SLVT share | <= 28% | 0.51% | 0.85%; 0.58% for all levels | 0.58% for all levels | flat SLVT script |
| static IR drop | 1.0% lane, 2.0% top | 0.41% | 0.89% VDD, 0.95% VSS | 0.95% | signoff ir |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | signoff drc, lvs |
| placed cells | about 126,000 in all | 29,944 | 32,640; 152,416 for all levels | 855 changed of 1,500 | signoff placement; flat SLVT script |
| utilization | lanes start at 54%; 52% flat at RTL freeze | 54% at the trial floorplan, 72.9% at the frozen outline | 52.47% flat | | run record Lane at the frozen outline; flat utilization script |
| scan shift, reset to known outputs | every chain, every control output | | 39 chains; 8 outputs | 39 chains; 8 outputs | own gate-level scripts |
| RESCALE_MULS | 1 to 4 | 1, nearest 126,000 by the count | | | run record Trial synthesis |
| reduce-scatter rate | 16 elements a cycle | 16.0 | 16.0 | | bench +test=workload |
| rescale rate per multiplier | >= 3.99 | 4.0 | 4.0 | | bench +test=workload |
| cut-through | <= 4 cycles | 4 | 4 | | bench +test=workload |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 93% and 90% | 99.8% and 99.3%; 96.7% and 85% | | signoff coverage, mutants |

The lane figures come from signoff's whole run of `are_lane`, run again at
commit 2a005c1 with the same result as at ad81f22; the lane has not changed
since. The A0 figures come from the seventh routed run, built with the flow
of commit 1a88132, after its ECO (`make top-eco` with the routing of commit
3b5114b, in a copy of the build folder): signoff's whole run of it
(`signoff run signoff/are_top.toml -D results=FOLDER`) and the project's own
scripts on the same databases. The B0 figures come from the B0 ECO on that
A0 (make's commands for `top-b0`, run by hand at commit 3b5114b) and
signoff's run of `signoff/are_top_b0.toml` on it (run record Top seventh
run). Every timing and power figure rests on the kit's typical-only SRAM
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
power-grid, scan and clock-tree scripts, the lane signed off, and on the A0
top: the nets across the lanes repeated in channel rows, the static IR drop
(0.95% against 2.0%, with M8 and M9 meshes at 8 um a net, denser straps over
the register files and a bump plan centred on the die), setup, hold and
slew at every corner in signoff, equivalence, gate-level simulation, DRC,
LVS and routing (run records Top closure and Top seventh run); the hand-off
views of A0 and B0, built and read back; ECOs on the
routed top that reroute only the nets they touch, keep every other net's
wiring as it was (checked net by net) and clear the router checker's
markers against held wires; and an equivalence proof of each surviving top
mutant against the design, with the limits that the specification's
Verification section states (the lane side of the issue unit's proof ended
undecided and is left out).

What is open, with figures and causes in `signoff/pending`:

* clock-pin slew at 18 registers (91.0 ps at TT) on one leaf whose sinks lie
  on both sides of the west register files;
* skew through the hierarchy (111.1 ps at SS), as lanes 0 and 1 are clocked
  up to 32 ps later than lanes 2 and 3 through the routed lane clock branch;
  the branch change in `flow/are_top/cts.tcl` brought the lanes' clock pins
  within 6.8 ps at global route, but has not been through a routed run;
* flat hold at one lane scan input (-0.46 ps at FF), which signoff with the
  lane's timing view passes;
* B0: the clock-pin slew and flat skew that it inherits from A0's frozen
  tree, and a whole signoff run recorded with `--record`. Its own checks
  pass: frozen logic, ports, clock tree and outline (0 changes each), 3
  cells added and 852 moved of 1,500, link setup within the 812 ps budgets
  (+20.7 ps worst setup at SS, +4.9 ps hold at FF), DRC, LVS, routing and
  equivalence;
* `make signoff` from a clean checkout, which builds A0 through its ECO and
  B0 and signs off all three configurations, has not run, and release 1.0.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with its checks, signoff's early checks at both levels, and the floorplan and scan target check |
| `make signoff` | every level rebuilt to GDS, A0 through its hold ECO and B0 on it, signoff's whole run of are_lane, are_top and are_top_b0, and the project's own checks on A0 and B0 (hours; not in CI) |
| `make mutant-proofs` | equivalence proofs of the top's surviving mutants against the design (Specification, Verification); not in CI |
| `make model` | the Murphi protocol models (needs the Debian package rumur); not in CI |
| `make lane-final top-final` | both levels through clock tree, routing and GDS |
| `make top-eco` | the slew and hold ECO on the routed top, written as the flow variant `a0`, which `signoff/are_top.toml` judges |
| `make b0-constraints top-b0` | B0's constraints (A0's with `eco/b0_link_budgets.patch`) and the B0 ECO on A0, as the flow variant `b0` |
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
