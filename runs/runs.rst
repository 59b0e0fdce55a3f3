Runs
====

Every run is at SS (0.63 V, 100 C) with the flow's SDC, 5% OCV, 10% on the
typical-only macro views, 37 ps of setup uncertainty and ideal clocks. Slack is
in ps, area is placed standard-cell area in um2, overflow is that of a global
route of the placed database, and no run has reached detailed routing, so
there is no DRC count yet.

========= ============ ================ ======== ======= ======= ========== ===== ======= ==============================
Level     Outline (um) Stage reached    WNS      TNS     Hold    Overflow   DRC   Area    Record
========= ============ ================ ======== ======= ======= ========== ===== ======= ==============================
are_lane  (netlist)    synthesis        .        .       .       .          .     3,588   trial_synthesis.rst
are_top   (netlist)    synthesis        .        .       .       .          .     3,242   trial_synthesis.rst
are_lane  106.4x170.1  placement        +111.8   0       +7.4    0          .     3,896   lane_trial_place.rst
are_top   445.0x222.5  placement        -27.4    -320.5  +9.1    27,346     .     4,008   top_trial_place.rst
are_lane  112.1x161.2  placement        +98.7    0       +7.6    0          .     3,895   lane_trial_place.rst
are_top   466.6x233.3  placement        +41.2    0       +10.0   0          .     4,024   top_trial_place.rst
are_lane  112.1x161.2  placement        +95.5    0       +7.4    0          .     3,413   trial_synthesis.rst
are_top   466.6x233.3  placement        -17.1    -395.3  +7.8    0          .     4,311   trial_synthesis.rst
========= ============ ================ ======== ======= ======= ========== ===== ======= ==============================

The last two rows are at RESCALE_MULS = 1, the others at 2. The top's
worst path there is the scan_en tree into the scalar unit's adder (nine
buffers deep), 17 ps short; its worst register path has +40.6 ps.

The overflow of the first top run is from a 5-pass global route; the second
top run's figure is from the flow's 30 passes, after which the first run was
not routed again.
