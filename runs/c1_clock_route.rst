=====================================================
C1: first clock trees and the first routing attempt
=====================================================

The clock tree, global and detailed routing stages were first run on the lane
RTL of 9f39c2c and the top RTL of b84d8a7, in a build of their own, before the
fine-loop and top-port changes of R2 and R3. The figures show where the
closure work goes next. They are to be repeated on the current RTL.

Lane. The tree is built from the lane pin with BUFx12 (LVT) and clock wires
estimated on M5. At SS the registers see 240 to 340 ps of insertion (mean
about 285 ps), so the lane's own skew is about 100 ps. Before repair the tree
stage read -120.4 ps setup and -57.1 ps hold (TNS -20,348 ps). Hold repair
inserted 4,819 buffers, most of them on scan links from QN to SI, where the
5% clock derate, the 8 ps uncertainty and the 5 ps margin outweigh the flop's
clock to output. A first attempt with a 10 ps margin stopped at the resizer's
buffer cap::

    [WARNING RSZ-0060] Max buffer count reached.
    cts after repair   setup WNS +8.3 ps   hold WNS +0.8 ps   55% utilization
    grt, one round     setup WNS -13.0 ps  hold WNS -23.7 ps  overflow 0
    grt, two rounds    setup WNS +0.4 ps   hold WNS +5.0 ps   (not routed)

Detailed routing of the one-round database did not converge within the
session: after about 85 minutes at four threads the first pass stood at 90%
with 11,030 violations. Ordering the chains by clock leaf after the tree
would remove most of the scan hold buffers, which also crowd the router.

Top. The trunk rises from the pin at the centre of the south edge as an H
with one tap per lane column and delay buffers that balance the spine
registers against the lanes. At SS the spine registers see 550.5 to 600.1 ps
(skew 49.7 ps) and the lane clock pins 282 to 303 ps, which with the lane's
own 287 ps puts lane registers at about 555 to 590 ps, inside the 600 ps limit
by a thin margin. After repair the tree stage read -46.4 ps setup (TNS -291
ps) and -0.7 ps hold, with 757 delay and 9,644 hold buffers. The setup misses
are clock-gate enables in the switch and dispatcher, whose gates are clocked
about 150 ps before their registers.

================================  ==============  ==============
Figure                            Lane            Top
================================  ==============  ==============
Setup WNS after tree and repair   +8.3 ps         -46.4 ps
Hold WNS after tree and repair    +0.8 ps         -0.7 ps
Hold buffers                      4,819           9,644
Insertion at SS                   240 to 340 ps   550 to 600 ps
Detailed route                    not converged   not reached
================================  ==============  ==============

Not run: final database, GDS, parasitics, the lane's views from the routed
lane, and the whole sign-off run of either level.
