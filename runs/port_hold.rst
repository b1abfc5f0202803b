Port hold in shift mode
=======================

Release 1.0 signs off with a worst hold slack of +0.019 ns, in the shift mode at the fast corner, from the input port
``pix_tdata[56]`` to ``u_pixel_in.wr_data[56]``. This record finds why that input is thin, and why the timing ECO,
which repairs hold to a margin of 0.08 ns in both modes, left it there. Every figure comes from the release build (the
flow of cbd85fa). The sign-off figures are from its sign-off output. The rest come from OpenSTA sessions on its
databases with the fast Liberty of the kit and the macros and with sign-off's parasitics: the final database with
sign-off's fast SPEF, and round 2 of the ECO with the parasitics that the ECO read in that round.

Cause
-----

The path is not special to the shift mode. If you time it in the functional mode at the fast corner, it reads
+0.021 ns.
The ``pix_`` budgets count from the register that ``at_mean_arrival`` picks, the one nearest the mean clock arrival, so
the port's data leaves at that register's early clock arrival. The capture register's late arrival is compared
against it, and OpenSTA gives no reconvergence credit between the reference register's clock path and the capture
register's clock path. In shift, clk_test reaches both of them through the corridor and the core clock mux, which
moves both arrivals by about 25 ps and leaves the slack 2.5 ps below the functional mode's.

Sign-off's path, shift mode, fast corner:

::

    u_extract.run_entry[15].finish[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)          1.0358
    input external delay                                                        1.0358
    pix_tdata[56] (in)                                                          1.0374
    input37290/X (sg13g2_buf_1)                                        0.0464    1.0838
    eco_limit42096/X (sg13g2_buf_8)                                    0.0580    1.1418
    u_pixel_in.wr_data[56]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)              0.0360    1.1778
    ...
    u_pixel_in_u_beat_gate_u_gate_leaf38388/X (sg13g2_buf_4)           0.0869    1.2125
    u_pixel_in.wr_data[56]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)             0.0014    1.2139
    clock uncertainty                                                  0.0500    1.2639
    clock reconvergence pessimism                                      0.0000    1.2639
    library hold time                                                 -0.1049    1.1590
    slack (MET)                                                                  0.0188

The 0.0188 ns is made up as follows:

=========================================================================  ===========
Term                                                                       ns
=========================================================================  ===========
data path, port to D (input buffer, ECO limit buffer, 134 fF wire)          +0.142
library hold time of ``sg13g2_sdfrbpq_1`` (negative)                        +0.105
hold uncertainty                                                            -0.050
capture register later than the reference register (beat gate subtree)      -0.066
5% derate on both clock paths, no reconvergence credit                      -0.112
slack                                                                       +0.019
=========================================================================  ===========

The beat gate's registers sit 0.066 ns after the mean register, which is inside the tree's skew. The derate takes
0.112 ns because both clock paths are about 1.1 ns long, and 0.046 ns of that lies on the shared trunk up to
``clkbuf_0_clk``. The data path is short because round 1 of the ECO buffered the input buffer's net, which was near its
capacitance limit (``flow: eco:   buffered input37290/X (sg13g2_buf_1), 1 loads``). The ``sg13g2_buf_8`` now drives the
134 fF wire to the register.

Note that the hold check on the D pin in the shift mode is a real check. Its Liberty arc has no condition on the scan
enable, and the capture cycle in test, with ``test_mode`` high and ``scan_en`` low on clk_test, is timed by no mode of
its own. The shift mode's D checks stand in for it.

Why the ECO left it
-------------------

The ECO sessions (``flow/eco_shift.tcl`` and ``flow/eco.tcl``) read the constraints before sign-off's parasitics.
``at_mean_arrival`` then picks the reference register on a tree without wires. Sign-off reads the SPEF first and picks
another one. On the extracted tree, the ECO's register gets its early clock 44 ps later, so the ECO saw the hold of every
input port 44 ps better than sign-off did:

::

    ECO's order (round 2, shift):      input delay reference clk_test,u_extract.word_entry[0].peak[19]$_DFF_PN0_/CLK
                                       0.0000    1.0800 v input external delay      0.0630   slack (MET)
    sign-off's order, same database:   input delay reference clk_test,u_extract.run_entry[6].start[3]$_DFF_PN0_/CLK
                                       0.0000    1.0357 v input external delay      0.0188   slack (MET)

The functional view of the ECO is off by the same amount (+0.0655 ns against +0.0207 ns on the same database with the
flow's constraints). The ECO's 0.08 ns hold margin was therefore only 0.036 ns for the input ports. Paths between
registers do not depend on the reference, so they were not affected.

Two further facts kept the path thin. Round 1's shift session repaired before the ECO limit buffer sped the path up.
Round 2's shift session found the path below its margin (``Found 18 endpoints with hold violations``, ``Inserted 10
hold buffers``), but the round's functional session scored the layout closed and ``flow/eco.sh`` kept the layout from
before the round, so those buffers never reached the final layout. In any case they would have been placed against the
ECO's own reference: timed in sign-off's order, that session's output still reads +0.045 ns (``pix_tdata[2]``).

The 20 worst input ports
------------------------

``pix_tdata[56]`` belongs to a family. Fourteen ``pix_tdata`` bits are below 0.08 ns in both modes. Of the input
endpoints below 0.10 ns (20 in shift, 18 in func), all are ``pix_tdata`` bits into ``u_pixel_in.wr_data`` apart
from two ``tap_tms`` endpoints in shift and ``axil_wdata[9]`` in func. Final database, sign-off's fast SPEF, fast corner, one path for each endpoint. The
endpoints are the matching ``u_pixel_in.wr_data`` bits, apart from ``u_tap.state[11]`` and ``[13]`` for ``tap_tms``
and ``u_regs.w_data[9]`` for ``axil_wdata[9]``.

====  =================  ===========  ========  ======  =================  ===========  ========
Rank  Shift start        Slack (ns)   Data ns   Rank    Func start         Slack (ns)   Data ns
====  =================  ===========  ========  ======  =================  ===========  ========
1     pix_tdata[56]      0.019        0.142     1       pix_tdata[56]      0.021        0.142
2     pix_tdata[58]      0.031        0.151     2       pix_tdata[58]      0.034        0.151
3     pix_tdata[2]       0.045        0.149     3       pix_tdata[2]       0.047        0.149
4     pix_tdata[54]      0.047        0.161     4       pix_tdata[54]      0.049        0.161
5     pix_tdata[1]       0.050        0.155     5       pix_tdata[1]       0.053        0.155
6     pix_tdata[7]       0.052        0.184     6       pix_tdata[7]       0.055        0.184
7     pix_tdata[62]      0.053        0.166     7       pix_tdata[62]      0.056        0.166
8     pix_tdata[5]       0.055        0.185     8       pix_tdata[5]       0.057        0.185
9     pix_tdata[20]      0.055        0.160     9       pix_tdata[20]      0.058        0.160
10    pix_tdata[0]       0.057        0.158     10      pix_tdata[0]       0.059        0.158
11    pix_tdata[9]       0.063        0.192     11      pix_tdata[9]       0.065        0.192
12    pix_tdata[63]      0.066        0.176     12      pix_tdata[63]      0.068        0.176
13    pix_tdata[6]       0.067        0.166     13      pix_tdata[6]       0.069        0.166
14    pix_tdata[3]       0.067        0.166     14      pix_tdata[3]       0.070        0.166
15    pix_tdata[10]      0.094        0.189     15      axil_wdata[9]      0.086        0.166
16    pix_tdata[8]       0.094        0.188     16      pix_tdata[10]      0.096        0.189
17    pix_tdata[23]      0.095        0.187     17      pix_tdata[8]       0.096        0.188
18    tap_tms            0.096        0.267     18      pix_tdata[23]      0.097        0.187
19    tap_tms            0.097        0.267     19      pix_tdata[12]      0.102        0.194
20    pix_tdata[12]      0.100        0.194     20      pix_tdata[14]      0.103        0.193
====  =================  ===========  ========  ======  =================  ===========  ========

Options
-------

=========================================================  =====================================================
Option                                                     Cost
=========================================================  =====================================================
Read sign-off's parasitics before the constraints in the   None elsewhere. Register paths are unchanged, and the
ECO sessions, so that the ECO picks sign-off's reference   input ports get the 0.08 ns margin that the ECO
register                                                   already applies. In the trial below, 9 hold buffers
                                                           and 27 cells added or resized in the shift session,
                                                           and 0.62 ns of setup on ``pix_tdata[56]`` (3.305 ns
                                                           left at slow in func).
Raise the ECO's hold margin for every endpoint             Not free. In shift at the fast corner, 349 endpoints
                                                           are below 0.10 ns and 1,842 below 0.13 ns even after
                                                           the trial,
                                                           nearly all of them between registers.
A larger margin for the input ports alone                  ``repair_timing`` has no margin per endpoint. It
                                                           would take a more negative minimum input delay in
                                                           the ECO sessions, which repeats the port budgets in
                                                           the flow. It is not needed once the ECO uses
                                                           sign-off's reference.
A hold exception to the D pins in shift                    Rejected, because those checks stand in for the test
                                                           capture cycle.
=========================================================  =====================================================

Trial
-----

The first option was tried on a copy of the flow. The ECO's sessions call a new procedure in ``flow/eco_lib.tcl`` that
sets the wire model, reads the placement estimates and sign-off's SPEF, and only then reads the SDC. The shift
session was run with it, with 4 threads, on round 2's clock-session database and that round's parasitics. It picked
the reference register that sign-off's order picks on that database, and repaired the ports with the rest:

::

    [INFO RSZ-0046] Found 30 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    flow: eco_shift: shift-mode hold repair added or resized 27 cells

Its output was timed in sign-off's order with the same parasitics. The new cells have placement estimates, since the
trial did not route them. ``pix_tdata[56]`` now starts through a ``sg13g2_dlygate4sd3_1`` (``hold42293``, 0.232 ns).
Before is the release layout as it entered round 2's shift session, timed in the same way.

=====================================================  ==============  ==============
Fast corner unless noted                               Before          Trial
=====================================================  ==============  ==============
Worst input-port hold, shift                           +0.019 ns       +0.094 ns
Input-port endpoints below 0.08 ns, shift              14              0
Worst input-port hold, func (flow constraints)         +0.021 ns       +0.087 ns
Hold endpoints below 0.08 ns, shift                    30              3
Worst hold, shift                                      +0.019 ns       +0.062 ns
``pix_tdata[56]`` hold, shift                          +0.019 ns       +0.254 ns
``pix_tdata[56]`` setup, func, slow                    +3.924 ns       +3.305 ns
``pix_tdata[56]`` setup, shift, slow                   +28.819 ns      +28.200 ns
=====================================================  ==============  ==============

Recommendation
--------------

Release 1.1 takes the change to the ECO's reading order in ``flow/eco_lib.tcl``, ``flow/eco_shift.tcl`` and
``flow/eco.tcl``. It makes the ECO's port budgets equal to sign-off's at no cost to other paths, and with it the
existing 0.08 ns margin covers the ``pix_tdata`` family. A separate port margin is not worth its cost. The constraints
stay as they are.

In release 1.1
--------------

On the layout of release 1.1's first ECO round (run record: Release 1.1), sign-off reads the worst hold at +0.052 ns,
in shift at the fast corner from ``axil_wdata[9]``, and the worst ``pix_tdata`` input at +0.054 ns (``pix_tdata[49]``),
against +0.019 ns in release 1.0. The input ports remain the worst hold endpoints, now at about 0.05 ns.

What was not checked
--------------------

- Only the shift session was run with the change. ``flow/eco.tcl`` with the change, a whole ECO round with its
  detailed route, and sign-off on the result were not run. The functional figures of the trial come from timing the
  shift session's output with the flow's constraints.
- Round 1 of the release ECO cannot be timed again as it ran, because round 2 overwrote its parasitics. Whether
  round 1's functional session saw the path above its margin is inferred from round 2, not measured.
- The round that ``flow/eco.sh`` closes still throws away its shift session's repairs. With the change, the
  repairing round's functional session sees the ports as sign-off does and covers them, because the two modes differ
  by 2.5 ps here. That was not shown by a run.
- The placement, clock-tree and global-route stages also read the constraints before their parasitics and pick their
  port references the same way. Their hold repairs (0.05 ns margin) were not examined.
- A SPEF read before ``set_load`` counts the port load twice in ``write_timing_model`` (views). Sign-off reads in
  this order as well, so the ECO now sees output ports as sign-off does. Output-port setup in the ECO was not compared.
