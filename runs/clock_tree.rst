First clock tree
================

The clock tree stage (``flow/cts.tcl``) builds the trees of clk_core, clk_axil and clk_test on the placed design of
the 2,901.12 x 3,008.88 um outline, with leaves clustered by 8 at most (the kit's fanout limit) within 60 um and a
buffer every 100 um. It then reads the constraints again with propagated clocks, repairs setup and hold at the slow
and fast corners with a 0.05 ns setup and 0.03 ns hold margin, fences the new buffers into the channels and
legalizes.

Each core clock tree starts behind its ``dpc_clock_mux``. The tree builder split the core clock into a macro tree
(``clk``, 187 sinks) and a register tree (``clk_regs``, 5,422 sinks), and gave each of the 152 gated clocks
(the SRAM capture gates, ring tags, pixel input entries and others) a tree of its own.

Timing
------

Timing was read again in a fresh OpenROAD session on ``cts.odb``, with the flow's constraints and placement
parasitics:

======  ==================  ========  =================
corner  worst setup (ns)    TNS (ns)  worst hold (ns)
======  ==================  ========  =================
slow    +0.037              0.00      +0.041
fast    +2.502              0.00      +0.030
======  ==================  ========  =================

Hold repair added 778 cells of 12,704 um2, 0.9% of the cell area. The cell and macro area grew from 3,336,026 to
3,533,302 um2, which is 55.0% of the L.

Insertion delay and skew
------------------------

The tree misses the specification's limits of 3.0 ns insertion delay and 0.6 ns skew on clk_core:

::

    Clock clk_core
       1.39         network latency u_ring.bank[8].u_bank.u_sram.u_macro/A_CLK
               3.89 network latency u_ring.bank[5].u_bank.rdata[17]$_DFF_PN0_/CLK
       1.39    3.89 latency
               2.51 skew

The latest sinks are the ring macros' capture registers, which sit behind the capture clock gates at the far end of
the channels. The earliest are the macros' own clock pins. clk_axil (0.73 to 1.39 ns) and clk_test are within their
skew limit.

A trial on the 2,907.84 um outline with a buffer every 200 um and clusters of 100 um reached 3.41 ns and 2.16 ns,
with 9 to 12 buffer levels against 13 to 17.

=============================================  ===================  =========  ==================
run                                            insertion (ns)       skew (ns)  area (um2)
=============================================  ===================  =========  ==================
100 um buffer distance (the flow as kept)      1.39 to 3.89         2.51       3,533,302
200 um buffer distance, 100 um clusters        1.25 to 3.41         2.16       3,491,571
=============================================  ===================  =========  ==================

Not checked
-----------

The figures are from placement parasitics, and latency and skew are OpenSTA's report over both loaded corners, not
the project's own measurement over every mode and corner. The plan's structure of one subtree for each macro with
its capture registers was not built. The tree builder's own output, not a hand-built trunk, sets the figures above.
The 200 um trial's timing was read only from the stage's own summary.
