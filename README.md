# Torrent-ARE

Torrent-ARE is the fused gradient-norm clipping all-reduce engine of one
scale-up port of a training accelerator. It runs the ring reduce-scatter of
BF16 gradients with FP32 accumulation, the scalar all-reduce of the sum of
squares, the clip scale min(1, max_norm / (sqrt(S) + eps)) and the rescaling
all-gather, at 800 MHz in ASAP7. The block is a top level, `are_top`, over four
copies of one hardened lane partition, `are_lane`. The specification, the
interface and the review are in `doc/`.

![Routed top level](runs/top_route.png)

The picture is the second routed top at the frozen outline, 414.72 x 207.36
um: the four lanes as hardened blocks along the south edge, the top's own
logic and its eight register files in the north strip, and the nets to the
south pins crossing the lanes in two bundles.

## Status

The design is not signed off. RTL freeze is declared (Specification, RTL
freeze), with RESCALE_MULS = 1 and the frozen outline. Both levels are routed
to GDS. The lane's whole signoff run gives SIGNOFF PASS. The top's second
routed run passes signoff's lock, design, bench, coverage, mutants, gate-level
simulation, equivalence, placement, routing, DRC, LVS, parasitics, corners
and the levels check, and fails on slack, clock slew, electrical slew,
structure, grid and IR drop, which the nets that cross the lanes and the
tree's long leaves cause (run record Top first signoff). A third run of the
committed flow reached GDS at the end of the session. signoff's timing groups
on it show setup met (+29.2 ps at SS), clock-pin slew met (55.6 ps), structure
and grid passing, and hold (-9.5 ps at FF), clock and port-register skew (130
and 82 ps) and the crossing nets' slew (722 ps) still open. Its whole signoff
run and the project's checks on it have not run yet.

| Target | Required | are_lane | are_top | Where measured |
|---|---|---|---|---|
| core clock | 1.25 ns | 1.25 ns | 1.25 ns | constraints/ |
| setup at SS with OCV | >= 0 | +97.4 ps | -47.5 ps (sc_out_ready, across the lanes); +32.6 ps flat | signoff slack; flat timing script |
| hold at SS and FF | >= 0 | +22.9 ps, +4.9 ps | -2.7 ps, -6.1 ps; flat -35.3 ps, -42.0 ps (sc_in_data, across the lanes) | signoff slack; flat timing script |
| clock insertion, skew at the level's registers | <= 595 ps, <= 100 ps | 201 ps mean, 35 ps | 374 ps mean, 99 ps | signoff clocks |
| clock insertion, skew through the hierarchy | <= 595 ps, <= 100 ps | | 432 ps at most, 109.1 ps at SS, 84.6 ps at FF | flat clock script |
| clock-pin slew at typical | <= 60 ps | 20.4 ps | 148.6 ps at 30 pins | signoff clocks |
| SLVT share | <= 28% | 0.51% | 0.63%; 0.54% for all levels | flat SLVT script |
| static IR drop | 1.0% lane, 2.0% top | 0.41% | not counted (crossing buffers without supply) | signoff ir |
| DRC, LVS | clean | 0, clean | 0, clean | signoff drc, lvs |
| placed cells | about 126,000 in all | 29,944 | 34,239; 154,015 for all levels | signoff; flat SLVT script |
| flat utilization at RTL freeze | 52% | | 52.5% | flat utilization script |
| scan shift, reset to known outputs | every chain, every control output | | 39 chains; 8 outputs | own gate-level scripts |
| RESCALE_MULS | 1 to 4 | 1, nearest 126,000 by the count | | run record Trial synthesis |
| reduce-scatter rate | 16 elements a cycle | 16.0 | | bench +test=workload |
| rescale rate per multiplier | >= 3.99 | 4.0 | | bench +test=workload |
| cut-through | <= 4 cycles | 4 | | bench +test=workload |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 93% and 90% | 99.8% and 99.3%; 97% and 85% | signoff coverage, mutants |

The lane figures come from signoff's whole run of `are_lane` at commit
ad81f22. The top's figures come from its second routed run, built at commit
ad81f22: signoff's whole run of it, and the project's own scripts on it (the
flat timing and clock scripts read 40 SPEF warnings there, on the split input
ports, and fail on them as well). Every timing and power figure rests on the kit's
typical-only SRAM and register-file views, so it is an estimate.

The sizing rule set RESCALE_MULS to 1, the supported value whose projected
cell count is nearest 126,000. The engine then rescales 4 elements a cycle, so
a group's own shard takes 2,048 cycles of rescale in place of the 1,024 that
the planned value of 2 gives; the locked goal is the rate per multiplier. The
placed total is about 22% over the 126,000 of the requirements, mostly hold
buffers and the lanes' repair.

What is closed: the specification and interface documents, the two Murphi
models (`make model`), the RTL of both levels at full size and frozen, the
reference model and the self-checking testbench with coverage and mutants at
both levels (in CI), the SDC of both modes, the floorplan, pin, macro,
power-grid, scan and clock-tree scripts, both levels routed to GDS at the
frozen outline, the lane signed off, and the project's own checks in
`make signoff`.

What is open: the top's sign-off. Its next run takes the committed fixes for
the nets that cross the lanes (M1 to M4 obstructed in the channels, the input
ports kept on their nets, the crossing buffers on the supplies) and for the
long clock leaves (repair_clock_nets), and a hold repair by ECO on the routed
top follows if signoff still finds hold misses (flow/are_top/eco_hold.tcl is
written, but its first trial rerouted the whole top and was stopped). Then
the hand-off views and the B0 ECO. The placed total is over the 126,000 of
the requirements. Four top mutants survive; the specification's Verification
section gives the reason for each. Every open item of the sign-off is listed
with its figure in `signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with its checks, signoff's early checks at both levels, and the floorplan and scan target check |
| `make signoff` | every level rebuilt to GDS, signoff's whole run of each, and the project's own checks (hours; not in CI) |
| `make model` | the Murphi protocol models (needs the Debian package rumur); not in CI |
| `make lane-final top-final` | both levels through clock tree, routing and GDS |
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
