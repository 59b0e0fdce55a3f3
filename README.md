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

The design is not signed off. It is at the trial netlist: full-size RTL, the
testbench, the protocol models, the constraints, and both levels taken through
global placement at 1.25 ns. Clock trees, routing, GDS and a whole signoff run
have not been done, so no figure below is a sign-off figure. Every open item is
listed in `signoff/pending` and `tb/pending`.

| Target | Required | Measured | Where measured |
|---|---|---|---|
| core clock | 1.25 ns | 1.25 ns in every run | constraints/are_top.sdc |
| setup at SS, placed, lane | >= 0 | +95.5 ps | runs/trial_synthesis.rst, section Choice |
| setup at SS, placed, top | >= 0 | -17.1 ps (scan_en tree), +40.6 ps from registers | runs/trial_synthesis.rst, section Choice |
| hold at SS and FF | >= 0 | not measured (no clock tree) | |
| cells, all levels | about 126,000 | 130,406 placed; about 152,000 projected with the clock tree and hold buffers | runs/trial_synthesis.rst |
| RESCALE_MULS | 1 to 4 | 1, nearest 126,000 by the count | runs/trial_synthesis.rst |
| reduce-scatter rate | 16 elements a cycle | 16.0 | bench +test=workload |
| rescale rate per multiplier | >= 3.99 | 4.0 (4.0 elements a cycle at 1 multiplier) | bench +test=workload |
| cut-through | <= 4 cycles | 4 | bench +test=workload |
| insertion delay, skew | <= 595 ps, <= 100 ps | not measured (no clock tree) | |
| SLVT share | <= 28% | 0% after placement (LVT only) | runs/runs.rst |
| static IR drop | <= 3% per rail | not measured | |
| flat utilization at RTL freeze | 52% | 41.1% on the trial outline | runs/top_trial_place.rst |

The placement figures come from the runs at commit 6ef2d63, the bench figures
from commit c0812da (signoff's bench check at both levels). Placed timing is with ideal clocks and
estimated wire parasitics, and rests on the kit's typical-only SRAM and
register-file views, so it is an estimate.

The sizing rule set RESCALE_MULS to 1, the supported value whose projected
cell count is nearest 126,000. The engine then rescales 4 elements a cycle, so
a group's own shard takes 2,048 cycles of rescale in place of the 1,024 that
the planned value of 2 gives; the locked goal is the rate per multiplier.

What is closed: the specification and interface documents, the two Murphi
models (`make model`), the RTL of both levels at full size, the reference model
and the self-checking testbench, the SDC of both modes, the floorplan, pin,
macro, power-grid and scan scripts, and both levels placed at 1.25 ns.

What is open: the bench runs listed in `tb/pending`, mutants and coverage in
CI, clock trees, routing and GDS, the whole signoff run at each level, RTL
freeze with the 52% outline, the hand-off views, and the B0 ECO.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff's lock, design and bench checks at both levels, the lane through global placement with its checks, signoff's early checks at both levels, and the floorplan and scan target check |
| `make model` | the Murphi protocol models (needs the Debian package rumur); not in CI |
| `make lane-place top-place` | both levels through global placement |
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
