First synthesis and the choice of LABELS
========================================

The first synthesis of the complete RTL counted cells at the planned ``LABELS`` of 128, and again at 96, to set the
parameter nearest the planned 31,000 instances. Both runs used ``flow/synth.tcl`` as committed with the RTL of commit
76bebd2 (flat, slow-corner Liberty, ABC area script with a delay target of 8,500 ps), with only the default of
``LABELS`` in ``rtl/dpc.sv`` changed. The counts come from ``synth_stat.txt`` of each run (``build/synth128`` and
``build/synth96``).

========  ===========  =======================  ================  ==========  ===========  ===================
LABELS    all cells    buffers (ABC and ports)  logic cells       flip-flops  clock gates  cell area (um2)
========  ===========  =======================  ================  ==========  ===========  ===================
128       122,461      64,594                   57,865            12,616      151          1,526,753
96        113,084      59,733                   53,349            12,040      151          1,434,676
========  ===========  =======================  ================  ==========  ===========  ===================

Logic cells are all cells other than buffers and tie cells, with the 16 macros left out. ABC's ``buffer`` step adds
most of the buffers, and the flow removes them before placement, where the resizer buffers again by load.

The label table costs about 113 cells a label (unit synthesis of ``dpc_label_table`` at 96, 128 and 192 labels gave
11,361, 14,473 and 21,199 cells). The rest of the design is far larger than the plan assumed: the front half
(pixel input, ring logic, run extractor with its 64-entry run FIFO, crop engine) came to about 28,000 cells and the
back half to about 25,000 at 128 labels. Even at the smallest allowed value the design stays above the estimate, so
``LABELS`` is set to 96, the value nearest 31,000 instances. The specification gives the label envelope that follows
from it.

What was not done: no attempt was made to reach the estimate by shrinking units. The cell area at 96 labels
(1.43 mm2 before buffer removal) sizes the outline in place of the plan's 0.7 mm2.
