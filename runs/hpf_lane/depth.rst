====================================
hpf_lane cell count by queue depth
====================================

The lane was synthesized at each allowed queue depth from a copy of the RTL
package with ``HPF_QDEPTH`` changed, never by a parameter override
(``make depth-lane``). Synthesis, threshold flavours and cell choices are the
lane's (see ``settings.rst``). The counts of the lane RTL of commits
``fafc471`` and ``272a405`` are given in the table below. Cells include the 18
macros, the clock gates and the lockup latches. Standard-cell area is the chip
area less the macros' Liberty area, before the scan swap.

=====  =================  =================  ======  ============================
Depth  Cells, fafc471     Cells, 272a405     Flops   Standard-cell area, 272a405
=====  =================  =================  ======  ============================
4      52,784             52,909             9,206   6,990.9 um2
5      64,503             65,213             9,894   8,450.6 um2
6      70,009             69,789             10,550  9,066.5 um2
=====  =================  =================  ======  ============================

Depth 4 is the nearest to the planned 26,000 cells and is the depth in the
package. Even so the lane has twice the planned count. It lies close to the
52,000 cells that the specification's limits give as the lane's size. A step
of depth costs 12,304 cells from depth 4 to 5 and 4,576 from 5 to 6 at
``272a405``.
