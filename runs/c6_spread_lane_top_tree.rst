==================================================================
C6: lane placed at density 0.50, top tree and global route
==================================================================

Lane (55664d4 and 72390f8). Placed at a target density of 0.50, the lane's
cells spread over the free core: in 10 um bins the densest held 54.0% (79.8%
at 0.62), most bins 40 to 50%. Timing after each stage, four threads::

    place: setup WNS 15.8 TNS 0.0, hold WNS -1.2 TNS -1.2
    [INFO RSZ-0032] Inserted 1355 hold buffers.
    cts: core_clk   ss   7548   230.3   251.4   274.3   44.0
    cts: setup WNS 3.9 TNS 0.0, hold WNS -0.0 TNS -0.1
    grt_before_repair: setup WNS -22.3 TNS -169.1, hold WNS 0.0 TNS 0.0
    [INFO RSZ-0032] Inserted 77 hold buffers.
    grt: core_clk   ss   7548   240.5   262.2   287.8   47.3
    grt: core_clk   ff   7548   147.2   161.3   178.0   30.8
    grt: setup WNS 1.0 TNS 0.0, hold WNS 0.0 TNS 0.0
    Total  1878851  547214  29.12%  0 / 0 / 0

Its detailed routing at eight threads took 39.6 minutes for the first pass
(95 minutes at four threads when dense) and left 15,868 violations against
20,080, still mostly end-of-line keep-out on M2::

    [INFO DRT-0199]   Number of violations = 15868.
    eolKeepOut           0   4944      0    754      0    594      0     51      0     18
    Short                0   1561     59    595     19    357     20     89      5     21
    [INFO DRT-0267] cpu time = 05:06:46, elapsed time = 00:39:37, peak = 15332.96 (MB)

The second pass ran at the same pace, so a full convergence did not fit in
the session. Routing was restarted with two passes at twelve threads
(7b96e2c), to give a first routed lane whose violations are listed.

Top (5d599f5 RTL, lane views from the lane's global route). Placed with
setup at -0.1 ps (ideal clocks), the tree with cloned gates gave::

    restitch: 11560 flops moved, 19 link buffers removed
    cts_tree: core_clk   ss   11502   509.2   524.9   539.9   30.7
    cts_tree: setup WNS -724.4 TNS -69008.8, hold WNS -69.0 TNS -24280.0
    [INFO RSZ-0040] Inserted 125 buffers.
    [INFO RSZ-0032] Inserted 134 hold buffers.
    cts: core_clk   ss   11502   505.4   522.1   536.6   31.1
    cts: core_clk   ff   11502   319.2   336.1   346.2   27.0
    cts: setup WNS -9.8 TNS -16.7, hold WNS 3.1 TNS 0.0

The setup misses before repair were the enable nets of the clones, which
repair buffered. Global routing then stopped after 50 rounds with 78
overflows, 53 of them on M4, around the switch's port buffers, where the
gated clock nets of the cloned gates must use M4 and above and the router
had already dropped the double spacing of several of their root nets::

    M4   1038046   388221   37.40%   2 / 0 / 53
    Total   5734224   1546580   26.97%   6 / 0 / 78
    [ERROR GRT-0116] Global routing finished with congestion.

``flow/sxi_top/grt.tcl`` (83d8870) lets the top's global route end after
ten rounds with its overflow, for detailed routing to take. Lowering the
clock layers in that region, or building the gated trees without the double
spacing rule, are the next changes if detailed routing cannot resolve it.

The pictures ``images/top_place.png`` and ``images/top_place_cells.png`` show
this placement of the top: eight lanes in two rows, the spine between them
and the three channels.
