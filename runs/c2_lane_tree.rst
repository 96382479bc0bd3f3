==================================================
C2: lane clock tree and global route, current RTL
==================================================

The lane was taken through its clock tree and global route on the RTL of
58aff7e (the fine loop of R2 and the lane budgets of R3), four threads. The
tree stage read, before and after repair::

    cts_tree: setup WNS -110.8 TNS -433.4, hold WNS -60.5 TNS -22997.2
    [INFO RSZ-0046] Found 3775 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4553 hold buffers.
    grt_before_repair: setup WNS -43.3 TNS -449.1, hold WNS -10.5 TNS -394.0
    grt: setup WNS 2.7 TNS 0.0, hold WNS 0.0 TNS 0.0

Insertion delay from the lane pin at SS is 248 to 318 ps (mean 291 ps, skew
70 ps) and at FF 140 to 182 ps. Global routing ended with no overflow (M3 at
38.8%, total 25.7%). With the top's trunk at 282 to 303 ps to the lane pins
(run C1), the lane registers land near 600 ps from the block pin, so the
insertion limit leaves no margin: a faster lane tree (SLVT clock buffers or
one level fewer) is the next clock change.

Most of the 5,170 hold buffers sit on scan links from QN to SI, as in C1.
Ordering each chain by clock leaf after the tree, so that neighbours share a
leaf buffer, would remove most of them and relieve the router.

=========================  ==============  ==============
Figure                     C1 (9f39c2c)    C2 (58aff7e)
=========================  ==============  ==============
Setup WNS at global route  +0.4 ps         +2.7 ps
Hold WNS at global route   +5.0 ps         0.0 ps
Hold buffers               4,819 + 826     4,553 + 617
Insertion at SS            240 to 340 ps   248 to 318 ps
Overflow                   0               0
=========================  ==============  ==============

Detailed routing of this database was started and had not finished when the
session's landing was due. Not run: routing, final database, GDS and the
whole sign-off run.
