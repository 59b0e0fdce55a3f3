# Torrent-ARE

Torrent-ARE is the fused gradient-norm clipping all-reduce engine of one
scale-up port of a training accelerator. It runs the ring reduce-scatter of
BF16 gradients with FP32 accumulation, the scalar all-reduce of the sum of
squares, the clip scale min(1, max_norm / (sqrt(S) + eps)) and the rescaling
all-gather, at 800 MHz in ASAP7. The block is a top level, `are_top`, over four
copies of one hardened lane partition, `are_lane`. A 900 MHz speed grade of
A0 (`are_lane_900mhz`, `are_top_900mhz`) is built beside it from the same
frozen RTL, outline and pins. The specification, the interface and the
review are in `doc/`.

![Routed top level](runs/top_route.png)

The picture is the routed A0 top after its ECO, from the run of commit
248b3d6 (run record AHB slave in a fabric reset), at the frozen
outline of 414.72 x 207.36 um: the four lanes as hardened blocks along the south edge,
the top's own logic and its eight register files in the north strip, and the
nets to the south pins crossing the lanes through channels 1 and 2, where
their repeaters stand at mid-height. B0's picture is `runs/top_b0_route.png`.

## Releases

Each release is named by its commit; the repository carries no tags.

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 39f4002 | are_lane, are_top (A0) and are_top_b0 (B0) at 800 MHz, each at SIGNOFF PASS and `signoff run --release` PASS (run record Release run) |
| 1.1 | 70a6280 | release 1.0's three configurations unchanged, and the 900 MHz grade of A0, are_lane_900mhz and are_top_900mhz; all five at SIGNOFF PASS from clean runs at that commit and `signoff run --release` PASS (run record Release 1.1) |

Each release's record (`runs/signoff.csv`) and documents were committed
after its commit.


## Status

### Faults beyond signoff's windows

signoff's drc runs the flow's KLayout deck on a fifth of a large die's 10 um
windows. With another draw of windows (`--only drc --seed 4`) it finds that
the layouts of A0 and B0 from commit 248b3d6, which it had passed, break the
deck's M6.W.5 (44 nm along M6; the design rule manual gives 32 nm) at
(413.608, 141.993) um: a piece of the VSS strap on M6 32 nm long at the
core's east edge, which pdngen leaves where it cuts that strap over the
lanes. The deck also reports none of the design rule manual's tip-to-side
and tip-to-tip rules on M1 to M3 (M1.S.2 to M1.S.5, which hold for M2 and
M3 as well), so a layout can break them at SIGNOFF PASS. Both faults come
from the grid script and the router's rules that every layout of the tree
used until now, releases 1.0 and 1.1 included, and none of those layouts
is signed off as clean of them; their databases were not measured again
(run record Faults beyond signoff's windows).

What changed:

* `flow/are_top/pdn_stubs.tcl`, after pdngen in the top's floorplan,
  removes every strap piece of M4 to M7 shorter than 44 nm along its
  layer, with the vias on it; in this tree's floorplan it removed that
  piece and its V6 array and no other;
* `flow/scripts/tip_spacing.tcl` gives the detailed router the manual's
  tip spacing on M2 and M3 as one more end-of-line rule (an edge under
  37 nm keeps 25 nm to any metal and 31 nm to another line end), in the
  lane's and the top's detailed route and in every ECO routing round;
  without it the router puts M3 wires 21 nm from the 34 nm edges of the
  supply grid's via pads;
* `scripts/tip_gaps.py`, an own check run on A0 and B0 by `make signoff`,
  measures the four rules on M1 to M3 over the whole GDS and fails on any
  gap of M2, M3 or M1.S.3 (its bad input fails in CI).

A listed miss: M1.S.2, M1.S.4 and M1.S.5, which signoff's deck leaves out
as stock rules, are counted by the own check and not judged, since the
router's vias onto the cells' pins and the shapes of neighbouring cells
break them (each library cell alone has none). The lane of this tree has
5,424, 2,216 and 1,124 such gaps (down to 18, 19 and 18 nm), the whole A0
10,703, 6,856 and 2,914, and the whole B0 10,855, 6,856 and 2,914.

State of this tree's layouts, all on one newly provisioned machine in a
build folder that started empty at commit 8f1dfbe. The lane and the routed
top are of commit 6e5531d, A0's ECO of commit 409bc0e and B0's ECO of
commit 7e02690 and later, whose flow inputs the commits after them leave
unchanged; the own checks are of commit af55586:

| Level | State |
|---|---|
| are_lane | SIGNOFF PASS (28 passed), recorded in `runs/signoff.csv`: routed again with the tip rule with no violation (50 min 35 s), setup +98.1 ps and hold +4.61 ps, DRC 0 on signoff's windows, IR drop 0.41%, 29,944 placed cells, 20.84 mW (an estimate on the typical-only macro views); the own check finds no gap of M2, M3 or M1.S.3 over the whole GDS, and the flow's deck, run over the whole GDS from M1 up, finds markers only in rules that signoff counts as stock |
| are_top (A0) | SIGNOFF OPEN (28 passed; open: rtl, on the tool row of `signoff/pending`), its figures in `runs/signoff.csv`: routed with the tip rule with no violation and no antenna (2 h 52 min on 12 threads), its hold ECO with 10 ps of hold margin at the lanes' inputs (16 cells added, 1 resized; its routing rounds clean after round 15), setup +32.7 ps at SS (+185.2 ps TT, +251.8 ps FF), hold +8.8, +9.9 and +5.49 ps at SS, TT and FF, port skew 34.3 ps at SS, clock-pin slew 57.9 ps at TT, IR drop 0.95%, DRC 0 on signoff's windows and on the other draw of `--only drc --seed 4`, 133.04 mW (an estimate on the typical-only macro views). The project's checks pass: scan shift through 39 chains, reset to known outputs (8), flat setup +32.70 ps at SS and hold +3.21 ps at FF, core_clk insertion 421.0 ps at most and skew 78.7 ps at SS, SLVT 0.80% (0.57% for all levels), 52.50% flat utilization, no tip gap of M2, M3 or M1.S.3 over the whole GDS, and the scalar unit's registers against the RTL (1,109 of 1,109 points) |
| are_top_b0 (B0) | SIGNOFF OPEN (29 passed; open: rtl, on the tool row of `signoff/pending`), its figures in `runs/signoff.csv`: its ECO on this A0 ended clean (5 cells added, 859 moved, among them two hold buffers at scan inputs behind A0's own buffers), setup +34.1 ps at SS (+148.1 ps TT, +205.5 ps FF), hold +8.0, +9.1 and +5.93 ps at SS, TT and FF, port skew 34.6 ps at SS, clock-pin slew 57.6 ps at TT, IR drop 0.95%, DRC 0 on signoff's windows, 132.64 mW (an estimate on the typical-only macro views); DRC 0 as well on the other draw of `--only drc --seed 4`. The project's checks pass: scan shift through 39 chains, reset to known outputs (8), flat setup +34.12 ps at SS and hold +5.93 ps at FF, core_clk insertion 414.7 ps at most and skew 71.5 ps at SS, SLVT 0.80% (0.57% for all levels), 52.50% flat utilization, no tip gap of M2, M3 or M1.S.3 over the whole GDS, and the scalar unit's registers against the RTL |

signoff's rtl check fails one item on A0 and B0 of this tree: it pairs no
register with the scalar unit's state register, which synthesis recodes
one-hot, and counts the 314 registers whose next state reads it as
differing, while it proves every output equal. A netlist of the same inputs
passed it in the run of commit 248b3d6. The item is a tool row of
`signoff/pending`, and `scripts/scalar_equiv.py` stands in for it. Tried
again with signoff 1.6d on this A0 (`--only rtl`), the item failed on the
same 314 registers. The grade's and the clip revisions' synthesis recode
that register in the same way, so the same item stands as a tool row for
are_top_900mhz, are_top_clip and are_top_b0_clip, and the scalar unit's
proof runs in their own checks (on the clip netlist against the patched
RTL: 1,125 of 1,125 points). No level but the lanes is at SIGNOFF PASS. The tables below are of the layouts of
commit 248b3d6 and of releases 1.0 and 1.1, whose figures stand as
measured, with the faults above.

### AHB slave reset changes (after release 1.1)

After release 1.1 the AHB slave changed twice. During a fabric reset
ahb_hreadyout is high unless a NONSEQ or SEQ transfer of this slave is
held, and an IDLE or BUSY to this slave seen in the reset with the
address-phase record set ends the recorded data phase with the two-cycle
ERROR inside the reset (Design review, C5 and C6). An ERROR response that
a fabric reset strikes ends with its second cycle, with no wait state or
refusal after its first (Design review, C7). The bus state register keeps
its binary code in synthesis, because a one-hot recoding could power up in
a code that the reset does not leave. The changes add two flops to the top
and no pin, and neither release holds them. The testbench checks both
outputs in every cycle of every fabric reset and every ERROR response, and
fails on the RTL before each change (run record AHB slave in a fabric
reset).

Every delivered revision is laid out again from the changed RTL; none takes
the change by an ECO on a released database, so no ECO script or patch of
it exists, and every ECO stage of the tree runs in the new layout. State
from the runs of the present RTL (commit 248b3d6); A0 and B0 were signed
off in one build folder on a newly provisioned machine, and the lanes were
signed off again on a second one whose build folder started empty (run
record AHB slave in a fabric reset); the grade is laid out again on a third,
whose build folder started empty as well (run record 900 MHz top, section
The grade on a third machine, its ECO routed in single steps):

| Level | State |
|---|---|
| are_lane | SIGNOFF PASS (28 passed) on the present RTL and bench, on both machines; every recorded figure as in `runs/signoff.csv` |
| are_lane_900mhz | SIGNOFF PASS (28 passed) on the present RTL and bench, laid out again with the strap fix and the tip rule of Faults beyond signoff's windows from an empty grade build folder (run record 900 MHz top, section The grade with the strap fix and the tip rule), recorded in `runs/signoff.csv`: routed with no violation (52 min on 8 threads), setup +42.6 ps at SS, hold +7.18 ps at FF, DRC 0 on signoff's windows, IR drop 0.37%, 30,157 placed cells, 21.95 mW (an estimate on the typical-only macro views). Laid out again on the third machine from an empty build folder with the flow inputs of commit c91c091 (routed in 48 min 32 s), its signoff run gave SIGNOFF PASS with every recorded figure the same |
| are_top (A0) | SIGNOFF PASS (29 passed) in its third signoff run, recorded in `runs/signoff.csv`: setup +40.9 ps at SS (+184.5 ps TT, +241.7 ps FF), hold +12.0, +9.4 and +4.96 ps at SS, TT and FF, clock skew 81.8 ps, port skew 43.6 ps, clock-pin slew 58.1 ps at TT, IR drop 0.95%, DRC 0, 33,087 placed cells at the top, 133.09 mW (an estimate on the typical-only macro views). The project's checks pass: scan shift through 39 chains, reset to known outputs (8), flat setup +40.91 ps at SS and hold +0.77 ps at FF, core_clk insertion 418.7 ps at most and skew 82.9 ps at SS, SLVT 0.88% (0.59% for all levels), 52.51% flat utilization. The two runs before failed only signoff's levels check, on the lane's report (run record AHB slave in a fabric reset) |
| are_top_b0 (B0) | SIGNOFF PASS (30 passed) on the ECO of the present A0, recorded in `runs/signoff.csv`: setup +44.7 ps at SS (+181.9 ps TT, +238.6 ps FF), hold +12.0, +8.1 and +5.23 ps at SS, TT and FF, clock skew 80.4 ps, port skew 44.2 ps, clock-pin slew 57.4 ps at TT, IR drop 0.95%, DRC 0, 852 top cells changed from A0 (3 added, 849 moved), 132.70 mW (an estimate on the typical-only macro views). The project's checks pass: scan shift through 39 chains, reset to known outputs (8), flat setup +44.69 ps at SS and hold +5.23 ps at FF, core_clk insertion 419.3 ps at most and skew 82.4 ps at SS, SLVT 0.88% (0.59% for all levels), 52.51% flat utilization |
| are_top_900mhz | not signed off with the repairs; its last finished layout is release 1.1's (commit 70a6280), which has neither repair and was laid out with the old grid and rules. Laid out again on the third machine from an empty build folder with the flow inputs of commit c91c091 and fa71453 (run record 900 MHz top, section The grade on a third machine, its ECO routed in single steps): global route with no overflow (setup -4.64 ps, TNS -47.44 ps, hold +7.26 ps in the flow's estimate, as in the run before), and a detailed route with no violation in 3 h 19 min on 12 threads (23.8 GB at its peak; 18,875, 3,515, 2,697, 131, 6, 5, 1 and 0 violations after its passes). Its hold ECO repeated the run before exactly (20 hold misses before it, worst -4.03 ps in its view; 72 cells added, 6 resized; 160 nets to route), and its first routing session routed the whole block in the router's single steps on 14 threads: set-up 3 min, then 1,478 violations after the first pass (rip-up mode 3, 37 min 34 s), 39, 7, 5 and 5 after passes 2 to 5 (mode 0; 51 min, 15 min, 2 min 31 s, 2 min 19 s), and none after the router's stubborn-tiles pass 6 on the last 5 (12 min 44 s): every net routed with no violation in 2 h 4 min in all, the supply nets' wiring as before the ECO, and no antenna violation. The ECO's final report (setup +34.50 ps and TNS 0 in the flow's estimate) and GDS followed. signoff's whole run of are_top_900mhz on it had begun when this table was written and has no verdict (its lock, placement, size, structure, design, grid, equiv, bench, parasitics, electrical, slack, corners, crossings, lvs, coverage, power, clocks, constrained, exceptions and sdc checks had passed, the rest were running). Of the project's checks, two were run by hand beside it: no tip gap of M2, M3 or M1.S.3 over the whole GDS (M1.S.2, M1.S.4 and M1.S.5 counted, not judged: 10,964, 6,815 and 2,889), and the scalar unit's registers against the RTL (1,109 of 1,109 points). signoff's verdict and the other project checks are open |
| are_top_clip, are_top_b0_clip | not signed off; neither has a finished layout. On the machine of the run before, the functional ECO on this tree's A0 (263 cells added, 100 swept) left 16 nets after two scratch rounds, and its whole block's route under the router's own schedule stopped in its third pass with DRT-1231 on u_clipped_out/gen_entry[3].entry_q[230] SE (run record Clipped-group count, section The ECO on the A0 with the strap fix and the tip rule). Their routing sessions now route the whole block in single steps, as the grade's do, and send a DRT-1231 pin's net into the next session. On the third machine A0's lane and top were built beside the grade at nice 19 to the top's global route, and the top's detailed route was stopped in its first pass to leave the cores to the grade's (same record, section On the third machine), so neither A0's ECO nor the clip ECO ran there. The clip ECO, its hold step, B0's ECO on it, signoff's runs of both with the frozen checks and the project's checks (the tip gaps and the scalar unit's proof among them) are open |

The rows above for are_lane, A0 and B0 are of the layouts of commit
248b3d6, whose SIGNOFF PASS rested on the default draw of windows, and A0's
and B0's break M6.W.5. are_lane, A0 and B0 are laid out again with the
changes in Faults beyond signoff's windows (its state table gives their
results); the rows for the grade and the clip revisions are of layouts with
those changes, the grade's from the flow inputs of commit c91c091 and
fa71453 and the clip revisions' from those of commit e769559. What is open:
the grade's top, and the two revisions with the clipped-group count, each
through its ECO, signoff's whole run and the project's own checks. The
routing sessions of both ECOs (`flow/are_top_900mhz/eco_route_repeats.tcl`)
now route the ECO's nets on the whole block from their first round, in the
router's single steps (one pass that routes the unrouted nets, then passes
that route again the nets in a violation), and send the net of a DRT-1231
pin into the next session; each pass works through every window of the
die. On the grade's routed lane with 20 nets unrouted two passes routed every
net with no violation (flow/probes/step_route.tcl), and on the grade's top
six passes routed its hold ECO's 160 nets with no violation in 2 h 4 min
(the grade's row above).

The tables below give the figures of releases 1.0 and 1.1, which are true
of those commits and not of the present RTL.

### Releases 1.0 and 1.1

Release 1.0 is commit 39f4002. Its release run, one
`make signoff` from a fresh clone with an empty build folder in one
invocation (run record Release run), gives SIGNOFF PASS for `are_lane`,
`are_top` (A0) and `are_top_b0` (B0), and every project script passes on
A0 and on B0; `signoff run --release` then gives SIGNOFF PASS at each of
the three levels at that commit, each record compared. `signoff/pending`
holds no row, and the bench's locked pending list names only the grade. A clean
`make signoff` at commit 5c39fc5, whose flow inputs are the release's, on
a newly provisioned machine gave SIGNOFF PASS at the three levels, every
project script passing, and left `runs/signoff.csv` unchanged (run record
Grade baseline). The run's record,
`runs/signoff.csv`, and its documents were committed after that commit
(commit d039695 and later). Release 1.1 (commit 70a6280) adds the 900 MHz grade beside it and leaves
every file that the 1.0 flow reads, and the commands of `make signoff`, as
they were: a clean `make signoff` at commit 70a6280, from a fresh clone
with an empty build folder and an empty HOME, gave SIGNOFF PASS at the
three levels with every project script passing and `runs/signoff.csv`
unchanged, and `signoff run --release` then passed at the three, each
record compared (run record Release 1.1). So every 1.0 figure below holds
at release 1.1 to the last digit.

| Target | Required | are_lane | are_top (A0) | B0 | Where measured |
|---|---|---|---|---|---|
| core clock | 1.25 ns | 1.25 ns | 1.25 ns | 1.25 ns | constraints/ |
| setup at SS with OCV | >= 0 | +97.4 ps | +20.0 ps func, +914.6 ps shift; +20.0 ps flat | +24.6 ps func, +914.5 ps shift; +24.6 ps flat | signoff slack; flat timing script |
| setup at TT, FF | >= 0 | pass | +171.6 ps, +259.1 ps | +139.5 ps, +184.6 ps (ltx_valid output) | signoff slack |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | signoff slack |
| hold at SS, TT, FF | >= 0 | +22.9 ps, pass, +4.9 ps | +16.2, +9.0, +4.4 ps; +4.41 ps flat at FF | +19.3, +9.8, +4.6 ps; +4.64 ps flat at FF | signoff slack; flat timing script |
| B0 link paths at SS, FF | >= 0 | | | inputs setup +169.5, +285.0 ps, hold +28.0, +4.6 ps; outputs setup +59.5, +184.6 ps, hold +162.0, +83.1 ps | OpenSTA with B0's SDC (run record Release run) |
| clock insertion, skew at the level's registers | <= 595 ps, <= 100 ps | 201 ps mean, 35 ps | 361 ps mean, 84.6 ps | 362 ps mean, 85.6 ps | signoff clocks |
| port-register skew | <= 62.5 ps | pass | 53.8 ps | 52.8 ps | signoff clocks |
| clock insertion, skew through the hierarchy | <= 595 ps, <= 100 ps | | 391.6 ps at most; 84.9 ps at SS, 67.9 ps at FF | 394.7 ps at most; 85.6 ps at SS, 64.2 ps at FF | flat clock script |
| clock-pin slew at typical | <= 60 ps | 20.4 ps | 52.9 ps | 49.2 ps | signoff clocks |
| signal slew | <= 320 ps | pass | 296.6 ps at most | 294.5 ps at most | signoff electrical |
| SLVT share | <= 28% | 0.51% | 0.89%; 0.59% for all levels | 0.89%; 0.59% for all levels | flat SLVT script |
| static IR drop | 1.0% lane, 2.0% top | 0.41% | 0.89% VDD, 0.95% VSS | 0.89% VDD, 0.95% VSS | signoff ir |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | signoff drc, lvs |
| placed cells | about 126,000 in all | 29,944 | 32,560 at the top; 152,336 placed in all levels, 119,292 without buffers and ties | 32,576 at the top; 877 changed of 1,500 (16 added, 1 resized, 860 moved) | signoff placement, size, frozen |
| frozen logic, ports, clock tree, outline (B0) | no change | | | 0 changes each | signoff frozen |
| utilization | lanes start at 54%; 52% flat at RTL freeze | 54% at the trial floorplan, 72.9% at the frozen outline | 52.47% flat | 52.47% flat | run record Lane at the frozen outline; flat utilization script |
| scan shift, reset to known outputs | every chain, every control output | | 39 chains; 8 outputs | 39 chains; 8 outputs | own gate-level scripts |
| power at TT | | 20.9 mW | 132.8 mW | 132.4 mW | signoff power |
| RESCALE_MULS | 1 to 4 | 1, nearest 126,000 by the count | | | run record Trial synthesis |
| reduce-scatter rate | 16 elements a cycle | 16.0 | 16.0 | 16.0 | bench +test=workload |
| rescale rate per multiplier | >= 3.99 | 4.0 | 4.0 | 4.0 | bench +test=workload |
| cut-through | <= 4 cycles | 4 | 4 | 4 | bench +test=workload |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 93% and 90% | 99.8% and 99.3%; 96.7% and 85% | 99.8% and 99.3%; 96.7% and 85% | signoff coverage, mutants |

Every figure comes from the release run at commit 39f4002 (run record
Release run; `runs/signoff.csv` is its record). The lane's and A0's
figures are those of the earlier release run of commit 0d86255 to the last
digit, since their inputs did not change; B0 differs by the hold step on
its own extraction that `make top-b0` now runs after its routing. Every
timing and power figure rests on the kit's typical-only SRAM and
register-file views, so it is an estimate. The lanes start at 54% in the
trial floorplan, as the requirements ask, and stand at 72.9% at the frozen
outline (Design review, R20).

The sizing rule set RESCALE_MULS to 1, the supported value whose projected
cell count is nearest 126,000. The engine then rescales 4 elements a cycle, so
a group's own shard takes 2,048 cycles of rescale in place of the 1,024 that
the planned value of 2 gives; the locked goal is the rate per multiplier.
The placed total of all levels, 32,560 at the top and 29,944 in each lane,
is 152,336, about 21% over the 126,000 of the requirements, mostly hold
buffers and the lanes' repair; without buffers and ties, signoff counts
119,292.

What is closed: the specification and interface documents, the two Murphi
models (`make model`), the RTL of both levels at full size and frozen, the
reference model and the self-checking testbench with coverage and mutants at
both levels (in CI), the SDC of both modes, the floorplan, pin, macro,
power-grid, scan and clock-tree scripts, the lane signed off, the A0 top
signed off with every project script passing (the nets across the lanes
repeated in channel rows; static IR drop of 0.95% against 2.0%; clock
leaves split at the register files, so the clock-pin slew is 52.9 ps; a
buffer over each lane's clock pin, so the lanes' registers are clocked
within 5 ps of each other and the flat skew is 84.9 ps; hold at the lanes'
inputs repaired with margin for what the lane's timing view leaves out),
ECOs on the routed top that reroute only the nets they touch and keep every
other net's wiring as it was (checked net by net), B0 built by make from
A0's routed database and signed off within every frozen check and 877
changed cells (its link paths repaired in the strip's west half, and 11
hold buffers on the receive paths by the east edge from a hold step on B0's
own extraction), the hand-off views of A0 and B0 built and read back from
the release run's databases (Integration notes, Hand-off views), release
1.0, and an equivalence proof of each surviving top mutant against the
design, with the limits that the specification's Verification section
states.

What is open for 1.0: no sign-off item. Limits of what is signed off, each written down where it is
measured:

* every timing and power figure rests on the kit's typical-only SRAM and
  register-file views, derated by 10% at every corner, so it is an
  estimate;
* the proof of the issue unit's surviving mutant compares cmd_op and
  cmd_to_tx only in cycles with cmd_valid; that the lanes ignore both
  fields in other cycles is not proved, since the lane-side proof leaves
  out_data undecided and ends in a time-out, and `make mutant-proofs`
  leaves it out (Specification, Verification);
* the placed total of all levels is about 21% over the 126,000 cells of
  the requirements, mostly hold buffers and the lanes' repair;
* the hand-off shift views, read with the kit's sequential library as
  shipped, leave 6,144 endpoints unconstrained (Integration notes, Known
  limits of the views).

### 900 MHz grade

The grade is A0 at a 1.111 ns core clock with every port budget at its 1.0
share (Specification, 900 MHz speed grade), built with `make GRADE=_900mhz`
in its own build folder from its own configurations and generated SDC; the
1.0 flow's files and commands are unchanged. Its figures below come from
the release run of 1.1, the clean `make signoff-900mhz` at commit 70a6280
(fresh clone, empty build folder, empty HOME; run record Release 1.1),
which gave SIGNOFF PASS at both grade levels with every project script
passing; `signoff run --release` then passed at both. The release
databases of 1.0 timed at 1.111 ns, and the failing classes that set the
plan, are in run record Grade baseline. Every timing and power figure
rests on the kit's typical-only SRAM and register-file views, so it is an
estimate. `runs/top_900mhz_a0_route.png` is the grade's routed top after
its ECO in that run (`make GRADE=_900mhz a0-picture`).

| Target | Required | are_lane_900mhz | are_top_900mhz |
|---|---|---|---|
| core clock | 1.111 ns | 1.111 ns | 1.111 ns |
| setup at SS with OCV | >= 0 | +41.2 ps | +4.8 ps func, +817.3 ps shift; +4.76 ps flat |
| setup at TT, FF | >= 0 | +232.3 ps, +265.8 ps | +125.5 ps, +190.4 ps |
| TNS, every mode and corner | 0 | 0 | 0 |
| hold at SS, TT, FF | >= 0 | +22.4, +16.0, +7.4 ps | +24.3, +12.8, +4.9 ps; +4.91 ps flat at FF |
| clock insertion, skew at the level's registers | <= 595 ps, <= 100 ps | 203 ps mean, 50.9 ps | 416 ps mean, 85.7 ps |
| port-register skew | <= 55.6 ps | 32.9 ps | 43.7 ps |
| clock insertion, skew through the hierarchy | <= 595 ps, <= 100 ps | | 459.5 ps at most; 85.7 ps at SS, 72.9 ps at FF |
| clock-pin slew at typical | <= 60 ps | 20.8 ps | 35.8 ps |
| SLVT share | <= 28% | 0.95% | 0.88%; 0.93% for all levels |
| static IR drop | 1.0% lane, 2.0% top | 0.37% | 1.00% |
| DRC, LVS | clean | 0, clean | 0, clean |
| placed cells | ceilings 54,000 and 36,000 | 30,157 | 33,294 at the top; 20,360 top cells without buffers and ties |
| utilization | frozen outline | 73.1% | 52.64% flat (1.0: 52.47%) |
| scan shift, reset to known outputs | every chain, every control output | | 39 chains; 8 outputs, at 1.111 ns |
| power at TT | | 21.9 mW | 140.5 mW |

What is closed for the grade: release 1.1 itself, with its configurations,
generated SDC and flow variant (in CI: its SDC against the generator,
lock, design and bench at both grade levels, its lane placed and held to
its constraints, floorplan and scan targets, and its early checks); both
grade levels at SIGNOFF PASS in one clean run and at `signoff run
--release` PASS; the core clock's skew through the hierarchy (85.7 ps at
SS, Design review G7); the clock-pin slew at the top (35.8 ps at TT,
Design review G9); and setup at the clipped output's clock-gate enables,
repaired by the grade's ECO with 40 ps of margin (+4.8 ps at SS, Design
review G10). The grade's hand-off views
were built by `make handoff-G900` from the release run's databases and
read back, their clock-tree paths within 1 ps of OpenSTA on those views
(run record Release 1.1).

What is open for the grade: no sign-off item; `signoff/pending` holds no
row. Limits of what is signed off, besides those of 1.0 above:

* the grade's ECO repairs setup with 40 ps of margin because its view came
  out 25 to 43 ps above the routed extraction on the worst path of this
  top; another placement could err by more (Design review, G10);
* the grade's ECO routing is bounded at 30 rounds; this top needed 3, an
  earlier one 19, and another placement could need more (Design review,
  G8); in the present tree the grade's ECO routes the whole block in the
  router's single steps instead (AHB slave reset changes, above);
* the top's worst setup path at SS keeps 4.8 ps, the least margin of any
  signed-off level.

### Clipped-group count (release 1.2, in progress)

STATUS bits 15 to 8 count the clipped groups of a run in two new revisions,
are_top_clip (A0 with the count) and are_top_b0_clip (B0 with it),
built as functional ECOs of the routed A0 top and, for B0, release 1.0's B0
ECO on that result (Specification, Clipped-group count). The count's RTL
and bench changes are `eco/clipped_count.patch` and
`eco/clipped_count_tb.patch`, applied by `make clip-sources` to copies in
build/clip, on top of the AHB slave reset change. The figures below come
from development runs in A0's build folder of release 1.1's clean `make
signoff` at 70a6280, with the files of commit cb91121 (run record
Clipped-group count), before the AHB change; no release run has been made,
and release 1.2 has no commit yet.

What is closed: the locked limits of both revisions; the specification and
interface of the field; the RTL patch; the reference model's count and three
generated cases; the patched bench, which passes signoff's design, bench and
coverage checks (99.8% of lines, 99.3% of branches) and its mutants check on
are_top_clip, fails every run on the released RTL, and drives the field to
130 in one run; the SymbiYosys proof that the count saturates at 255 and
that a start or a core reset clears it (`make clip-proof`, which also fails
on a count that wraps); the ECO's scripts (`make top-clip`, `make
top-b0-clip`), signoff configurations, own checks (`make signoff-clip`),
hand-off revisions CLIP and B0CLIP, and CI's `test-clip`; a lock that lets
one top's detailed route run at a time in a build folder (a top's route
peaks at 24.8 GB in release 1.1's run). In the fifth ECO trial the
functional ECO added 243 cells (24 flops, 218 gates, 1 hold buffer),
removed 110, resized and moved none, and its routing ended with no marker
of the router's checker after 23 rounds.

What is open: are_top_clip's ECO on the present A0 through its routing
rounds, hold step, final report and GDS (its state is in the table of the
AHB slave reset changes above); then B0's ECO on it; signoff's whole runs of both
revisions and the project's own checks on them; their hand-off views; the
rows of `runs/signoff.csv`; the release run (`make signoff signoff-clip`
and `make signoff-900mhz` side by side in one clone) and `signoff run
--release` at all five levels. Known weakness: the bench cannot reach
saturation (256 clipped groups take more than 900,000 cycles), which rests
on the proof of the scalar unit alone (Design review, CC1).

## Use

| Command | What it does |
|---|---|
| `make -j2 test` | what CI runs (`.ci/run`): for 1.0 (`test-800mhz`), signoff's lock, design, bench, coverage and mutant checks at both levels, the lane through global placement with its checks, signoff's early checks at both levels, the floorplan and scan target check, the tip-gap check's bad inputs, and the scalar unit's check on the top's netlist with its bad inputs; for the grade (`test-900mhz`), its SDC against scripts/grade_sdc.py, signoff's lock, design and bench checks at both grade levels (coverage and mutants, on the same RTL and bench, are left to 1.0's run and to `make signoff-900mhz`), its lane placed with the same checks, and its early checks; for the count (`test-clip`), signoff's lock, design and bench checks of are_top_clip on the patched files and `make clip-proof` (1 min 21 s in development); 8 min 33 s on a clean clone with an empty HOME at commit 9650128, before `test-clip` was added |
| `make signoff` | every level rebuilt to GDS, A0 through its hold ECO and B0 on it, signoff's whole run of are_lane, are_top and are_top_b0, each recorded in `runs/signoff.csv`, and the project's own checks on A0 and B0, three parts side by side (3 h 48 min from an empty build folder in the release run; not in CI) |
| `make mutant-proofs` | equivalence proofs of the top's surviving mutants against the design (Specification, Verification); not in CI |
| `make model` | the Murphi protocol models (needs the Debian package rumur); not in CI |
| `make lane-final top-final` | both levels through clock tree, routing and GDS |
| `make top-eco` | the setup, slew and hold ECO on the routed top, written as the flow variant `a0`, which `signoff/are_top.toml` judges |
| `make b0-constraints top-b0` | B0's constraints (A0's with `eco/b0_link_budgets.patch`) and the B0 ECO on A0, as the flow variant `b0` |
| `make handoff` | GDS, LEF abstract, Liberty models at SS, TT and FF, netlists, SPEF by corner and SDC by mode of A0, B0 and the 900 MHz grade's A0, each read back (doc/integration.rst, Hand-off views); the grade's views need its top built first |
| `make signoff-clip` | are_top_clip and are_top_b0_clip rebuilt from A0's routed top in A0's build folder (`make top-clip top-b0-clip`), signoff's whole run of each with `--record`, and the project's own checks on both; `make clip-proof` runs the SymbiYosys proof of the count; not in CI |
| `make signoff-900mhz` | the 900 MHz grade rebuilt in build/flow_900mhz to GDS, lane and top through its hold ECO, signoff's whole runs of are_lane_900mhz and are_top_900mhz with `--record`, and the project's own checks on the grade (4 h 7 min from an empty build folder in the release run of 1.1, beside 1.0's `make signoff`, 65 minutes of it held so that the two tops' detailed routes did not overlap); not in CI |
| `make lane-report top-report top-picture` | placed timing, congestion and the layout pictures; `make a0-picture` pictures the A0 top after its ECO (with `GRADE=_900mhz`, the grade's) |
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
| `scripts/tip_gaps.py` | gaps at short edges on M1 to M3 over the whole GDS (the design rule manual's tip-to-side and tip-to-tip rules, which the flow's deck does not report); M1.S.2, M1.S.4 and M1.S.5 counted and not judged |
| `scripts/scalar_equiv.py` | the synthesized scalar unit against its RTL in Yosys (equiv_induct): 968 register pairs by name, the five one-hot state flops against the state codes of Yosys's own FSM map, and the 133 output bits; it stands in for signoff's rtl registers item, a tool row of `signoff/pending` (Status). u_issue.scale_ready_q, outside the unit, is not covered |

`make own-bad-inputs` shows the flat checks failing on bad inputs of their own
(a 900 ps clock, a missing SPEF, 700 ps of source latency, half the lane's
cells in SLVT, a die twice as wide) and the tip-gap check on a GDS with one
gap under each judged rule and on a missing GDS (`make
tip-gaps-bad-inputs`, also in CI), the scalar unit's check on netlists with a
divider gate changed, two state flops' inputs swapped, an output gate
changed, and on a missing netlist (`make scalar-equiv-bad-inputs`, also in
CI, with `make scalar-equiv` on the top's netlist), and `scripts/gatesim/break_netlist.py`
writes the broken netlists (swapped or open scan connections, a scan enable
tied low, a reset synchronizer tied off) on which the two simulations fail.

The SDC sets no limit on clock-path slew (set_max_transition -clock_path), so
the project has no clock-slew script; signoff's clocks check judges the slew
at the registers' clock pins.

The project needs these tools from the machine image: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys with z3, flock and Python 3. Generated test vectors in
`tests/cases/` are written by `model/gen_vectors.py`, and the tip-gap check's
bad input by `tests/cases/tip_gaps_bad.py`; the scalar unit's check writes its
bad netlists at run time (`tests/cases/scalar_equiv_bad.py`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench and the register-file model |
| model/ | Python reference model and vector generator |
| tests/cases/ | generated vectors |
| murphi/ | protocol models |
| constraints/ | SDC by mode |
| flow/ | ORFS configurations and Tcl hooks by level; flow/probes/ holds diagnostic sessions outside the build and CI, each with the command that runs it (run at commit f6b3fef and after) |
| scripts/ | the project's own checks |
| signoff/ | signoff configurations, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
