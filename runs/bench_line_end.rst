Bench: patches at the line end under a stall
============================================

The ``drops`` run now stalls 32 full batches (15 two-pixel specks each) by holding ``patch_tready`` low for 38 to 53
cycles from the start of their line time, with the specks at two column phases. The 15th header of each batch then falls
at the end of its line time, half a cycle further on in each batch. Before the fix the run failed on the RTL:

::

    ERROR 616739 ns (cycle 72558): unexpected patch header cx 77 cy 127 count 2 peak 214 height 1 (0x01d60002007f004d); batch of line 129 has 15 of 15 requests left
    ERROR 616747 ns (cycle 72559): header beat inside a patch, after 0 data beats
    ERROR 651206 ns (cycle 76613): unexpected patch header cx 77 cy 135 count 2 peak 107 height 1 (0x016b00020087004d); batch of line 137 has 15 of 15 requests left
    ERROR 681670 ns (cycle 80197): unexpected patch header cx 17 cy 142 count 2 peak 196 height 1 (0x01c40002008e0011); batch of line 144 has 15 of 15 requests left
    ERROR 787852 ns (cycle 92689): after stalled batches: LATE reads 53, want 55..55

Diagnosis
---------

A build of the bench with a monitor on the ports and on the crop engine's line start and drop signals gave the cycles
below (cycle A accepts the ``pix_tuser`` beat, so it is the first cycle of line time y+8).

* Cycle 72558. In cycle A+1 the crop engine sees the line start and drops the 15th request of batch y, which it had
  taken, while the 14th patch is in its last beat. The stall then holds that last beat for 40 cycles. When it is taken,
  the header of the dropped request is presented and taken, and the next cycle carries the first header of batch y+1.
  The receiver gets a header beat with no data beats, against the rule that a patch is 33 beats and a started patch is
  completed.
* Cycles 76613 and 80197. The 15th header of batch y is first presented in cycle A+2 and the patch is then sent whole
  and not counted in LATE. The interface allows a header in the first two cycles of line time y+8 (A and A+1) to be sent
  or dropped, because the block sees the line start up to two cycles late. Here it sees the line start in A+1 and does
  not drop the request, so its header was already issued, and it leaves the output register one cycle later.

With 16 stalled batches at one column phase (38 to 53 cycles, one cycle apart) neither fault showed, although the crop
engine did drop taken requests.

Fix
---

The crop engine now drops, at its line start, the newest patch if its header is not yet on the output: a header still
in the alignment stage or the skid buffer would first be presented in the third cycle of line time y+8. Such a header is
cancelled there and the request counts in LATE, and no beat of a dropped request is issued in the line-start cycle
(``drop_current``, ``cancel_header`` and ``skid_live`` in ``rtl/dpc_crop.sv``). The interface is unchanged, since the
RTL was one cycle outside it.

After the fix all twelve runs pass (``tests/run_bench.sh``, 28.9 s). In the drops run the stalled batches drop 27
requests as LATE and LATE reads 54, which the bench accepts. A build of the RTL with probes (not kept) showed three header
issues held off in the line-start cycle and one header cancelled in the alignment stage.

Not checked at the time: timing of the changed logic (no synthesis after the change), and a header cancelled in the
skid buffer, which no run reached. The drops run has since gained a phase that cancels a header in the skid buffer
and in the alignment stage (coverage and mutants run record, survivors), and the flow has synthesized and placed the
changed RTL.
