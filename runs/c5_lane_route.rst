=========================================================
C5: detailed routing of the dense lane, stopped
=========================================================

The lane of C3 (9501e97, place density 0.62) went into detailed routing at
four threads with no overflow at global route. Its first pass took 95
minutes and ended with 20,080 violations, most of them on M2::

    [INFO DRT-0199]   Number of violations = 20080.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    386      0    275      0     20      0
    EOL                  0   1042      0    348      0    170      0     30      0      0
    Metal Spacing       41    534      0   1281      0    764      0    232      0     12
    Recheck              7   1921      0   1399      0    452      0     83      0      5
    Short                0   1801     93    875     28    498     33    113      2     30
    eolKeepOut           0   5424      0   1177      0    884      0    120      0      0
    [INFO DRT-0267] cpu time = 06:17:29, elapsed time = 01:35:27, peak = 14754.75 (MB)

The second pass reached 10% in 8.6 minutes, so the run was stopped: at that
pace the router would not have finished within the session.

Cause. Global route saw 27.6% of the tracks in use, so the misses are local:
pin access and end-of-line rules on M2 where cells stand close. The cells took
5,760 um2, 41.6% of the 13,845 um2 of core outside the macros, but global
placement at a target density of 0.62 packed them into one cluster. In 10 um
bins of the global-route database, 48 bins held cells at 60 to 80% and the
densest at 79.8%, while the corners between the macros stayed empty (picture
``images/lane_place_cells.png``, run R3).

Fix, in 55664d4. The lane's placement density is 0.50, so that the cells use
the free area; detailed routing runs at eight threads (``ROUTE_THREADS``,
recorded in the stage's hash) and stops after 16 passes, so that a layout
that does not converge still ends with its violations written out.
