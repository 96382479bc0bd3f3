==========================================
R1: first placed lane, and the lane outline
==========================================

The first synthesis of the lane (lane RTL af6fb11) gave 31,486 cells and
4,588 um2 of standard cells, against the planned 26,000 cells. The fine path
alone is about 25,000 cells: two record FIFOs of 32 entries (about 3,800
flip-flops), the held rows of both slots (1,024 flip-flops) and the two
window aligners. ``CMP_WIDTH`` stays at 8, because the lane's throughput goal
of 8 coordinates per operand per cycle cannot be met at 6 or 7, and the count
is 21% over the estimate, well inside the ceiling of 52,000.

At the planned outline of 115 x 104 um the synthesized cells and the six macros
(3,440 um2) fill 69% of the core before scan, the tree and repair. The outline
was set again from this netlist to a core of 2,560 sites by 465 rows
(138.24 x 125.55 um) in a die of 139.3 x 126.6 um (1.10:1), which placed at
51% utilization.

The lane placed with no overflow (M3 at 36%, the fullest layer). Setup closed
only after ``repair_timing``, which was added to the placement stage::

    before repair_timing   WNS  -76.7 ps on 33 endpoints
    after                  WNS   +0.9 ps, TNS 0
    worst                  u_fine.align_slot_reg -> u_fine.u_match.last_b[7]_reg

The worst paths ran through a ripple carry in the align cycle and the retire
count and pointer adder in the compare cycle, with no margin left for the
clock tree. The fine loop was then reworked (5d1becd, see R2).

The top (b84d8a7) placed with the abstract of this lane at +3.5 ps after
repair, with 37,023 cells. Its dispatcher checks were worst before repair
(-180.7 ps).

==========  =================  ==================
Figure      115 x 104 um       139.3 x 126.6 um
==========  =================  ==================
Utilization 69% (synthesis)    51% (placed)
WNS         not placed         +0.9 ps
==========  =================  ==================

Not run: the clock tree, routing, hold and the fast corner.
