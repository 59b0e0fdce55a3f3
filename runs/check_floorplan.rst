Floorplan and scan check
========================

scripts/check_floorplan.tcl holds a placed level and its flow settings to the
floorplan and scan targets: routing layers and supply-pin layer against the
locked limits, macro halos, utilization, macro rows and orientations, lane
channels, the transmit fence, pin sides, the free west half of the top's north
edge, and every scan chain (one clock domain, 1,500 flops at most, not ending
on a synchronizer's first stage, every scan flop on a chain with SE on
scan_en).

Seen to fail
------------

A copy of the placed lane with u_ram0 turned from MY to R0 (written by a
scratch script under build/flow/faults) was checked with
``CHECK_ODB=build/flow/faults/are_lane_bad.odb``::

    MISS  macro_halos: 1689 cells inside the 2.0 x 2.0 um halos of 4 macros
    MISS  sram_orientation: u_memory/u_ram0/u_macro u_memory/u_ram1/u_macro u_memory/u_ram2/u_macro u_memory/u_ram3/u_macro are R0 R0 MY R0
    MISS  sram_channels: pin channels 4.772 21.518 um, pairs 0.0 um apart
    [ERROR FLW-0961] are_lane misses 3 floorplan and scan targets

With a database that does not exist it stops before any check::

    [ERROR FLW-0960] no placed database to check: /work/main/build/flow/faults/none.odb

A copy of the third top run's placed database with one scalar input register
moved into the band under the lanes (build/cfcheck/bad_band.odb) fails the
check that the band holds no register or clock gate::

    MISS  band_registers: 1 registers and clock gates under the lanes {u_scalar/sc_in_data_q\[0\]$_DFF_P_}

All three runs exit with an error. On the placed lane every check passes; on the
placed top every check passes but utilization (41.1% against 52%, see
runs/top_trial_place.rst).
