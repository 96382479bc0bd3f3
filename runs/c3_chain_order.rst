=================================================================
C3: lane chains ordered by clock leaf, SLVT clock buffers
=================================================================

Run C2 left 4,553 hold buffers after the lane's tree and 617 more after
global route, most on scan links from QN to SI whose capture flop is
clocked later than its launch flop. Two changes went into 9501e97:

- ``flow/scan/restitch.tcl`` regroups each chain once the tree stands. A
  chain keeps its flops and both ends; flops on one leaf net follow each
  other, groups keep the order of their mean place in the first chain, and
  in windows of eight groups they run from the latest clock arrival at FF to
  the earliest. A link between groups then launches after its capture flop
  is clocked. The chain list of the tree stage and later is
  ``scan_chains_cts.txt``, which the scan shift simulation reads.
- The lane's clock buffers are ``BUFx12_ASAP7_75t_SL``, to leave room in the
  600 ps insertion budget for the top's trunk.

Two trials on the placed lane of C2, in a scratch build with the SLVT
buffers, measured the tree stage before repair. Regrouping by leaf net alone
took hold TNS from -23.0 ns (C2) to -10.1 ns; the FIFO entry gates still
gave links between leaf nets 44 ps apart at FF (launch at 129.9 ps, capture
at 174.3 ps). With the windows, 781 endpoints failed hold, of which only 70
were SI pins (TNS -0.6 ns) and 711 D pins (TNS -10.6 ns), so the windows
settled the scan links and the rest is functional hold.

The lane was then rebuilt from synthesis on 9501e97, four threads::

    restitch: chain 0, 3774 flops on 509 leaf nets
    restitch: chain 1, 3774 flops on 512 leaf nets
    [INFO RSZ-0046] Found 855 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 837 hold buffers.
    cts: core_clk   ss   7548   224.6   243.9   263.0   38.5
    cts: core_clk   ff   7548   136.7   148.7   161.0   24.4
    grt_before_repair: setup WNS -31.7 TNS -71.1, hold WNS -1.9 TNS -2.2
    [INFO RSZ-0032] Inserted 174 hold buffers.
    grt: core_clk   ss   7548   231.7   253.9   278.0   46.3
    grt: setup WNS 5.0 TNS 0.0, hold WNS 0.0 TNS 0.0
    Total  1878614  519111  27.63%  0 / 0 / 0

==============================  ==============  ==============
Figure                          C2 (58aff7e)    C3 (9501e97)
==============================  ==============  ==============
Hold buffers, tree stage        4,553           837
Hold buffers, global route      617             174
Insertion at SS, global route   248 to 318 ps   232 to 278 ps
Skew at SS, global route        70 ps           46 ps
Setup WNS at global route       +2.7 ps         +5.0 ps
Overflow                        0               0
==============================  ==============  ==============

The D pins that still need hold buffers are mostly input ports captured by
flops clocked after the mean arrival that the port budgets count from.
