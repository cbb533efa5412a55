Own checks on the routed layouts
================================

``make checks`` ran the project's own checks on the routed layouts of both
levels, and ``make test-checks`` planted one fault for each and saw it fail.

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             8 of 8 chains of the partition and 36 of 36 from the top's
                       pins shift as listed, with the expected inversions
four-state simulation  no control output unknown in 400 cycles after reset (it
                       first failed on a file list without the replay buffer's
                       sub-modules)
flat timing            func: setup +8.71 ps (slow), hold +5.92 ps (fast);
                       shift: setup +3,968.5 ps, hold +5.92 ps
targets                all met but one, listed as open
=====================  ==========================================================

The miss is the insertion delay at the port registers: the top's clk_cfg port
registers (the AXI slave's) are clocked at 394.7 ps at the slow corner, the
partitions' clk_core port registers at 333.8 ps, 61 ps apart against the 34.5 ps
that the check allows. The tree builder brought clk_cfg's mean over all its
sinks to clk_core's (352.7 against 338.6 ps, run 007), but the port registers
sit late in clk_cfg's tree. At the fast corner they are 25 ps apart and pass.

::

  port register insertion top to partitions, slow  34.5 ps apart  top 394.7 ps, partitions 333.8 ps  MISS
  port register skew clk_core, slow                34.5 ps from mean  10.8 ps over 632, mean 333.8 ps  PASS
  SLVT share of cells, flat                        at most 28%     15.6% (23847 of 153152)            PASS
