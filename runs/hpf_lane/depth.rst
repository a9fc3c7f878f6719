====================================
hpf_lane cell count by queue depth
====================================

The lane was synthesized at each allowed queue depth from a copy of the RTL
package with ``HPF_QDEPTH`` changed, never by a parameter override
(``make depth-lane``). Synthesis, threshold flavours and cell choices are the
lane's (see ``settings.rst``). The counts are given in the table below.
Cells include the 18 macros, the clock gates and the lockup latches.
Standard-cell area is the chip area less the macros' Liberty area, before the
scan swap.

=====  ==========  ======  ======================
Depth  Cells       Flops   Standard-cell area
=====  ==========  ======  ======================
4      52,784      9,206   6,976.3 um2
5      64,503      9,894   8,345.0 um2
6      70,009      10,550  9,094.7 um2
=====  ==========  ======  ======================

The counts are of the lane RTL of commit ``fafc471``. Depth 4 is the nearest
to the planned 26,000 cells and is the depth in the package. Even so the lane
has twice the planned count. It lies close to the 52,000 cells that the
specification's limits give as the lane's size. The commit ``272a405`` that
followed gave 52,909 cells at depth 4. A step of depth costs 11,719 cells
from depth 4 to 5 and 5,506 from 5 to 6.
