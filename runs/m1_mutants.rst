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
