=================================
M1: first mutant runs, survivors
=================================

The mutant check ran on both levels with the twelve-run top bench (the lane's
run adds the three-run lane bench). The lane passed both draws (524 s). The
top caught 25 of 30 in the draw over all modules (83.3% against 85%) and
passed the control draw (1,423 s at three cores)::

    FAIL  mutants      1 of 2 items passed, 1423 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors of the top's draw, and what a test must show:

==============================================  ==================================================
Mutant                                          Behaviour at the ports
==============================================  ==================================================
record FIFO ``room_pop[1]`` inverted            record room counted wrong after a two-entry pop
match array ``valid_a[2]`` stuck at 1           a stale coordinate past a block's end can match
counter write bit 15 stuck                      a written counter value with bit 15 clear
dispatcher ``entry_bad[0]`` stuck at 0          a malformed descriptor in the first skid entry
column merge ``grant_south`` / ``prefer_south`` one lane of a column starved by its neighbour
==============================================  ==================================================

The lane's draw left four survivors that its bar allows (an aligner
crossing coordinate, a record FIFO reset gate, a window's last coordinate and
one pointer bit). Each survivor gets a better test. The design is not changed
to remove one.

Survivors of the current draws
==============================

The current benches leave four survivors, two in each level's draw. None of
them can change a port for well-formed inputs, so no test can catch them.
The argument from the RTL was first given with run S5 (S5 and S6 record,
section 4). This section checks that the runs reach the state in which
each mutant would act. It also runs each mutant on stress cases aimed at
that state.

The four survivors are listed below with the condition under which each
could act and the reason it never arises. Each acts on one instance, given
with sign-off's number: lane mutants 7 (entry 13 of slot 1's FIFO) and 21,
and top mutants 108 (entry 4 of slot 1's FIFO in lane 7) and 110.

=================================  ======================================  ================================================
Mutant                             Acts only when                          Why that never happens
=================================  ======================================  ================================================
lane: record FIFO entry gate       an entry that was written before a      ``write_ptr``, ``read_ptr``, ``count`` and the
(``sxi_record_fifo.sv`` 108,       reset is read after it                  flags reset together, and an entry is read only
``rst_n`` stuck at 1)                                                      below ``count``, so only after a write since reset
lane: B pointer step, bit 6        ``pointer_b`` at 64 is read             64 means a full block of B retired, which always
(``sxi_fine.sv`` 545, stuck at 0)                                          ends the pair. Only a token step reads the
                                                                           pointer before ``load_pair`` clears it, and its
                                                                           base reaches no port, because the compactor
                                                                           zeroes a record slot that is not valid
top: lane 7 record FIFO,           a write that skips bank 4 finds the     the entry is 0 to 7 places past the write
``bank_write[4]`` stuck at 1       bank 4 entry still unread               pointer, so it is unread only with 25 or more of
(``sxi_record_fifo.sv`` 104)                                               32 entries held. The room flag stops a slot's
                                                                           compares above 16, and at most two steps of 8
                                                                           follow, so a write finds at most 24
top: lane 3 coarse context gate    a context left from before a reset      reset clears ``busy``, ``step`` and ``empty`` of
(``sxi_coarse.sv`` 111,            is read                                 both slots, and a take writes every context
``rst_n_q`` stuck at 1)                                                    field before a push or a read uses it
=================================  ======================================  ================================================

The pointer mutant acts only on the retire select of one step count, and
with a population count above 64 (unspecified records) it would still
end the job, since ``remain_b`` counts down unchanged. The coarse mutant
changes only the summary stores' address while ``ce`` is low.

To see that the runs reach these states, a monitor was bound to the
unmodified RTL for one build of each bench and then removed, because the
benches must not look inside the design. It counted the entries held at
each record FIFO write, each time ``pointer_b`` reached 64 and whether a
slot then compared or aligned with it, each core reset with the coarse
stage busy, and each read of a FIFO entry or slot context not written since
the last reset. The figures below are for lanes 3 and 7 of the top's
mutants and for lane 0, which carries the lane draw's mutants in the top
bench.

================  ============  =======================  ===================  ====================
Run               Lanes         Most entries before a    ``pointer_b`` at 64  Resets, coarse busy
                                write (of 32)            (then used)          (stale reads)
================  ============  =======================  ===================  ====================
portstall         0, 3, 7       24                       1 per lane (0)       none
backpressure      0, 3, 7       24                       4 per lane (0)       none
core_reset        0, 3          20, 19                   none                 5 and 3 (0)
lane_dense        lane bench    24                       none                 no reset in the bench
================  ============  =======================  ===================  ====================

Over all twelve top runs and the three lane runs, no FIFO entry or slot
context was read stale, and no write found an unread bank 4 entry. A slot's
``pointer_b`` reached 64 on 74 occasions in the top runs, and no slot
compared or aligned with it at that value. The limit of 24 entries that the
room rule gives is reached in backpressure, portstall, random seed 2, regs
and lane_dense, and never exceeded.

Each mutant was also run on stress cases written with the generator's
classes for this check and not kept. These were three lane cases with
64-coordinate B blocks against sparse and full A blocks at port readiness
100%, 35% and 8%, a top case with all four ports stalled behind lanes 0,
3 and 7 running full identical blocks, and a top case with eight core
resets in the traffic of those lanes. The mutants were run on sign-off's
own mutated benches with ``+signoff_mutant=N``. Every run passed with
each survivor on, as it does on the unmodified RTL. Mutants that the
check catches (numbers 1 to 5 of the lane's draw) fail the second lane
stress case.

The function checks were run again on both levels with the benches and
RTL of 5b26c45, which this record leaves unchanged, as
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``
(the lane at three cores, the top at two). The draws are unchanged, and so
are the survivors::

    sxi_lane  PASS  mutants      2 of 2 items passed, 572 s
        note: survivor 7 (all): rtl/sxi_record_fifo.sv:108: u_fine.g_fifo[0].u_fifo.rst_n stuck at 1 ...
        note: survivor 21 (all): rtl/sxi_fine.sv:545: bit 6 of 'retire_onehot_b[r] ? step_pointer_b[r] : '0' ...
    sxi_top   PASS  mutants      2 of 2 items passed, 1504 s
        note: survivor 108 (control): rtl/sxi_record_fifo.sv:104: u_lane7.u_fine.g_fifo[0].u_fifo.bank_write[4] ...
        note: survivor 110 (control): rtl/sxi_coarse.sv:111: u_lane3.rst_n_q stuck at 1 in '~rst_n' ...

The results of both levels are given below.

========  ==============================  ===============================  ==========================
Level     Mutants, all modules            Mutants, control logic           Coverage, lines/branches
========  ==============================  ===============================  ==========================
sxi_lane  28 of 30 (93.3%), 2 survive     20 of 20 (100%)                  100% / 100%
sxi_top   30 of 30 (100%)                 18 of 20 (90.0%), 2 survive      100% / 99.4%
========  ==============================  ===============================  ==========================

The equivalence of the four survivors rests on the argument above and on
the runs, not on a proof. A formal check of the four invariants (entries
read only after a write since reset, at most 24 entries before a write, no
read of ``pointer_b`` at 64 that reaches a port, no context read before a
take) was not run.
