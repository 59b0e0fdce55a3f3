Lane at the frozen outline
==========================

RTL freeze set the top outline to 414.72 x 207.36 um, 2:1 at 52% of the area
of all cells and macros of every level (Specification, Sizes and margins).
Four lanes and three channels of 5.04 um fill the top core's width, and the
65 um north strip leaves the lanes 135.00 um of height, so the lane outline
went from 112.05 x 161.19 um to 99.36 x 135.00 um. Nothing else in the lane's
RTL, constraints or flow changed, and the run went from synthesis to GDS with
``make lane-final`` in 30 minutes on 8 threads.

Placement and routing
---------------------

The SRAM pin channels narrowed from 21.5 to 15.1 um. The standard cells fill
about half of the area outside the SRAMs, against 31% at the trial outline.
Timing at SS, from the flow's reports:

============== ============ ============ ============ ======================
Stage          Setup WNS    Hold WNS     Cell area    Other
============== ============ ============ ============ ======================
placement      +103.0 ps    +7.3 ps      3,461 um2    ideal clocks
global route   +0.5 ps      +14.6 ps     3,792 um2    no overflow
routed         +20.5 ps     +5.4 ps      3,792 um2    0 router violations
============== ============ ============ ============ ======================

Global route used 33% of M2, 42% of M3 and under 9% of M4 to M6. Detailed
routing ended clean after five passes (6,980, 800, 536, 8 and 0 violations).

Signoff
-------

``signoff run signoff/are_lane.toml`` gave SIGNOFF PASS, and the run with
``--record`` wrote its figures to runs/signoff.csv (commit 120956c). The
first whole run failed only its record check, because the die and core
areas had moved from those recorded at the trial outline.

================================ ==================== ====================
Figure                           Trial outline        Frozen outline
================================ ==================== ====================
die                              112.05 x 161.19 um   99.36 x 135.00 um
utilization                      53.9%                72.9%
placed cells                     29,800               29,944
setup WNS at SS                  +35.4 ps             +97.4 ps
hold WNS at SS, FF               +27.9, +6.9 ps       +22.9, +4.9 ps
clock latency, skew              208, 34 ps           201, 35 ps
clock-pin slew                   21.5 ps              20.4 ps
static IR drop                   0.22%                0.41%
power                            20.8 mW              20.9 mW
DRC, LVS                         0, clean             0, clean
================================ ==================== ====================

The frozen-outline column is from the second whole run, after signoff's
functional mode began to hold scan_en low (constraints/func_scan_held.sdc).
The first run, with scan_en free, read +21.2 ps of setup, on the scan_en tree
to the scan flops; every other figure was the same. The trial column's setup
is also with scan_en free.

Every timing and power figure rests on the kit's typical-only SRAM view, so
it is an estimate. The hold slack at FF is thinner than at the trial outline,
and the flat timing across the hierarchy can read a few picoseconds worse than
the lane alone.
