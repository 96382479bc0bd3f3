===============================================
B1: jobs queued behind each other in one slot
===============================================

The first run of the top testbench on the integrated RTL (b84d8a7) failed two
of twelve runs::

    BENCH FAIL cycle 60001: watchdog after 60001 cycles                  (portstall)
    BENCH FAIL cycle 1457: job 24 (lane 0 tag 83) took 108 cycles, bound 90  (rowskew)

The coarse stage gave a new job to the slot whose turn it was as soon as that
slot's coarse part was free. In portstall, lane 0's job for the stalled port 0
finished its coarse part in about 8 cycles, and the job for port 1 went into
the same slot behind records that could not drain. In rowskew, two jobs of a
lane ran one after the other in one slot while the other slot was idle.

A slot now takes a job only while it has fewer jobs in progress than the
other slot, or as many while it is not held by the record-room rule (9f39c2c).
A job is in progress from the cycle it is taken until its last beat is loaded
into the lane output register.

=========  =========  =========
Run        b84d8a7    9f39c2c
=========  =========  =========
portstall  FAIL       PASS
rowskew    FAIL       PASS
workload   10 / 8.064 10 / 8.064
=========  =========  =========

The workload figures are first_match_cycles and coords_per_cycle.
