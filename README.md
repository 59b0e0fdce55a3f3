# Torrent-ARE

Torrent-ARE is the fused gradient-norm clipping all-reduce engine of one
scale-up port of a training accelerator. It runs the ring reduce-scatter of
BF16 gradients with FP32 accumulation, the scalar all-reduce of the sum of
squares, the clip scale min(1, max_norm / (sqrt(S) + eps)) and the rescaling
all-gather, at 800 MHz in ASAP7. The block is a top level, `are_top`, over four
copies of one hardened lane partition, `are_lane`. The specification, the
interface and the review are in `doc/`.

![Placed top level](runs/top_place_small.png)

The picture is the top after global placement in the trial run (four lanes as
hardened blocks along the south edge, the register files in the north strip).

## Status

The design is not signed off. The lane partition, `are_lane`, is routed to GDS
and its whole signoff run gives SIGNOFF PASS. The top is at the trial netlist:
its RTL, the testbench and the protocol models are complete, and it is placed
at 1.25 ns on the lanes' placed timing views. Its clock tree, routing, GDS and
signoff run, RTL freeze with the outline, the hand-off views and the B0 ECO are
still to come. Every open item is listed in `signoff/pending`.

| Target | Required | are_lane, routed | are_top, placed | Where measured |
|---|---|---|---|---|
| core clock | 1.25 ns | 1.25 ns | 1.25 ns | constraints/ |
| setup at SS with OCV | >= 0 | +35.4 ps | -17.1 ps on the scan_en tree, +40.6 ps from registers (ideal clocks) | signoff; runs/trial_synthesis.rst |
| hold at SS and FF | >= 0 | +27.9 ps, +6.9 ps | not measured | signoff |
| clock insertion, skew | <= 595 ps, <= 100 ps through the hierarchy | 208 ps mean, 34 ps (lane alone) | not measured | signoff clocks |
| clock-pin slew at typical | <= 60 ps | 21.5 ps | not measured | signoff clocks |
| SLVT share | <= 28% | 0.5% | 0% | runs/lane_cts_route.rst |
| static IR drop | 1.0% lane, 2.0% top | 0.22% | not measured | signoff ir |
| DRC, LVS | clean | 0, clean | not routed | signoff drc, lvs |
| cells | about 126,000 in all | 29,800 placed | 24,950 placed | runs/trial_synthesis.rst |
| RESCALE_MULS | 1 to 4 | 1, nearest 126,000 by the count | | runs/trial_synthesis.rst |
| reduce-scatter rate | 16 elements a cycle | 16.0 | | bench +test=workload |
| rescale rate per multiplier | >= 3.99 | 4.0 | | bench +test=workload |
| cut-through | <= 4 cycles | 4 | | bench +test=workload |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 93% and 90% | 99.8% and 99.3%; 97% and 85% | signoff coverage, mutants |
| flat utilization at RTL freeze | 52% | | 41.1% on the trial outline | runs/top_trial_place.rst |

The lane figures come from signoff's whole run of `are_lane` at commit 49e5215,
the top's placed figures from the runs at commit 6ef2d63, and the bench
figures from commit c38be17. The top's placed timing is with ideal clocks and
estimated wire parasitics. Every timing and power figure rests on the kit's
typical-only SRAM and register-file views, so it is an estimate.

The sizing rule set RESCALE_MULS to 1, the supported value whose projected
cell count is nearest 126,000. The engine then rescales 4 elements a cycle, so
a group's own shard takes 2,048 cycles of rescale in place of the 1,024 that
the planned value of 2 gives; the locked goal is the rate per multiplier.

What is closed: the specification and interface documents, the two Murphi
models (`make model`), the RTL of both levels at full size, the reference model
and the self-checking testbench with mutants at both levels, the SDC of both
modes, the floorplan, pin, macro, power-grid and scan scripts, both levels
placed at 1.25 ns, and the lane routed and signed off.

What is open: the top's clock tree, routing, GDS and signoff run (and the
top's views of the routed lane), the project's own checks of flat timing,
insertion and skew through the hierarchy, SLVT share, clock slew, scan shift
and the four-state reset simulation, RTL freeze with the 52% outline, the
hand-off views, and the B0 ECO.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff's lock, design and bench checks at both levels, the lane through global placement with its checks, signoff's early checks at both levels, and the floorplan and scan target check |
| `make model` | the Murphi protocol models (needs the Debian package rumur); not in CI |
| `make lane-place top-place` | both levels through global placement |
| `make lane-final` | the lane through clock tree, routing and GDS |
| `make lane-report top-report` | placed timing, congestion and the layout pictures |

The project needs these tools from the machine image: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. Generated test vectors in `tests/cases/`
are written by `model/gen_vectors.py`.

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
