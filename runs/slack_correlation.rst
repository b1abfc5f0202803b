Slack correlation from placement to sign-off
============================================

The flow repairs timing on its own estimate of the wires three times before detailed routing. The placement stage
repairs setup with placement parasitics and ideal clocks, and the clock tree and global-route stages repair setup and
hold at the slow and fast corners, on placement parasitics and then on the global routes. In the build that this
record compares, every repair worked to a ``setup_margin`` of 0.05 ns and a ``hold_margin`` of 0.03 ns. The margins
that it derives are now in ``flow/settings.tcl`` (section The margins in the flow). After the detailed route the
finishing stage extracts the layout and reports its own timing, and sign-off extracts the same layout again and
scales it for each corner. This record compares those figures endpoint by endpoint on the clean build of 92aba24
(run record: Closure pass at the frozen RTL, section The clean build), in the functional mode. It sizes the repair
margins and explains why the finishing stage's extracted timing sits apart from sign-off's.

How the figures were made
-------------------------

``scripts/slack_correlation.sh FLOW_DIR OUT_DIR`` was run on the clean build's flow folder. It reads ``place.odb``,
``cts.odb``, ``groute.odb`` and ``route.odb`` there, and sign-off's parasitics run on the finished layout of that
``route.odb`` (the layout and the SPEF of each corner), by default from ``eco_signoff/``. Where an ECO of more than
one round has extracted a later layout into that folder, you give the script, as its third argument, a folder that
``signoff run signoff/dpc.toml --only parasitics`` wrote for the finished layout of ``route.odb``. A SPEF of another
layout fails the session. Sign-off's SPEF of the ECO's layout, tried by hand on ``route.odb``, left 448 drivers with
parasitics in part. The script runs one OpenROAD session for each stage and corner, with 2 threads (0.47 to 1.24 GB
peak, 7 minutes in all), and writes ``slack_correlation.csv`` with one row per endpoint. The tables below are taken
from that file. Each session reads ``constraints/dpc_func.sdc`` through ``read_constraints``, so the flow's wire model
is set as in the stages, and times the checks that sign-off times (OCV, recovery and removal, clock gating).

=========================  ===============================  ===============================================  ===========
column                     database                         parasitics                                       clocks
=========================  ===============================  ===============================================  ===========
placement                  ``place.odb``                    ``estimate_parasitics -placement``               ideal
clock tree                 ``cts.odb``                      ``estimate_parasitics -placement``               propagated
global route               ``groute.odb``                   ``estimate_parasitics -global_routing`` on the   propagated
                                                            guides stored in the database
sign-off                   ``route.odb``                    sign-off's SPEF of the corner, read before the   propagated
                                                            constraints and again after them
flow's extraction          sign-off's finished layout       ``extract_parasitics`` with the platform's       propagated
                                                            ``rcx_patterns.rules``, the nominal SPEF read
                                                            back as the clean build's finishing stage did
flow's extraction, scaled  sign-off's finished layout       the same SPEF with sign-off's capacitance unit   propagated
=========================  ===============================  ===============================================  ===========

The endpoints are the 50 worst setup endpoints at the slow corner and the 50 worst hold endpoints at the fast corner
on sign-off's parasitics. Each other column gives the worst slack of the paths that end at the same pin. The offset
of a stage is its slack less sign-off's, so a positive offset is slack that the stage saw and sign-off did not.

Where the stage or a later run reported a figure on the same database, the session's worst slack agrees with it,
although the stages time the flow's constraints (scan enable left free) and these sessions the functional mode. The
placement session reads -0.476 ns and the clock tree session -0.352 ns, as the stages did. The flow's extraction
reads -0.469 ns, as the finishing stage did, and sign-off's parasitics on ``route.odb`` read -1.296 ns, the figure
of the ECO's functional session (run record: Closure pass at the frozen RTL). The global-route session reads
-1.520 ns on the guides stored after antenna repair. The stage's own last figure, -1.626 ns, came before antenna
repair, since its estimate after it failed (EST-0005).

Results
-------

The 10 worst setup endpoints at the slow corner (slack in ns):

============================================================  =========  ==========  ======  ========  ==========
endpoint                                                      placement  clock tree  global  sign-off  flow's
                                                                                     route             extraction
============================================================  =========  ==========  ======  ========  ==========
``u_extract.capture_mask[7]$_DFF_PN0_/D``                     1.113      0.946       -1.064  -1.296    -0.469
``u_extract.capture_mask[1]$_DFF_PN0_/D``                     0.596      0.357       -1.520  -1.114    -0.381
``u_extract.capture_mask[0]$_DFF_PN0_/D``                     0.097      0.351       -0.685  -1.068    -0.438
``u_extract.capture_mask[4]$_DFF_PN0_/D``                     1.141      0.928       -0.761  -1.035    -0.339
``u_extract.capture_mask[2]$_DFF_PN0_/D``                     0.790      0.635       -0.436  -0.924    -0.215
``u_extract.capture_mask[5]$_DFF_PN0_/D``                     1.347      1.140       -0.248  -0.837    -0.178
``u_extract.capture_pixel[6]$_DFF_PN0_/D``                    3.408      3.213       -0.194  -0.564    0.221
``u_extract.capture_pixel[31]$_DFF_PN0_/D``                   2.269      2.066       -0.179  -0.491    0.186
``u_crop.row_buffer[5].word[0].data[38]$_DFF_PN0_/D``         3.661      3.477       0.097   -0.415    0.341
``u_crop.row_buffer[5].word[1].data[38]$_DFF_PN0_/D``         3.661      3.551       0.123   -0.403    0.352
============================================================  =========  ==========  ======  ========  ==========

The 10 worst hold endpoints at the fast corner (slack in ns):

============================================================  =========  ==========  ======  ========  ==========
endpoint                                                      placement  clock tree  global  sign-off  flow's
                                                                                     route             extraction
============================================================  =========  ==========  ======  ========  ==========
``u_link.runbuf[0].u_sram.u_macro/A_MEN``                     0.203      0.074       0.067   0.022     0.035
``u_extract.run_entry[46].start[10]$_DFF_PN0_/SCD``           0.200      0.052       0.053   0.025     0.027
``u_link.runbuf[0].u_sram.u_macro/A_DIN[21]``                 -0.050     0.081       0.056   0.027     0.041
``u_link.runbuf[1].u_sram.u_macro/A_DIN[15]``                 -0.044     0.070       0.035   0.027     0.036
``u_extract.run_entry[5].finish[10]$_DFF_PN0_/SCD``           0.179      0.033       0.059   0.030     0.027
``u_ring.bank[5].u_bank.u_sram.u_macro/A_DIN[1]``             0.399      0.346       -0.024  0.033     0.066
``u_extract.run_entry[5].finish[8]$_DFF_PN0_/SCD``            0.182      0.036       0.066   0.033     0.030
``u_extract.run_entry[57].finish[1]$_DFF_PN0_/SCD``           0.191      0.052       0.036   0.033     0.031
``u_link.runbuf[0].u_sram.u_macro/A_DIN[19]``                 -0.055     0.073       0.062   0.034     0.046
``u_ring.bank[4].u_bank.u_sram.u_macro/A_DIN[1]``             0.403      0.349       -0.022  0.035     0.069
============================================================  =========  ==========  ======  ========  ==========

Offsets against sign-off over the 50 endpoints of each kind. The 90th percentile is the 45th of the 50 in ascending
order, and the largest is the most optimistic:

===========================  ======  ===============  =======  ======  ===============  =======
stage                        setup                             hold
---------------------------  --------------------------------  --------------------------------
offset (ns)                  median  90th percentile  largest  median  90th percentile  largest
===========================  ======  ===============  =======  ======  ===============  =======
placement                    1.179   3.972            4.076    0.131   0.181            0.368
clock tree                   1.080   3.817            3.971    0.039   0.125            0.314
global route                 0.308   0.522            0.614    0.012   0.044            0.068
flow's extraction            0.590   0.755            0.827    0.002   0.031            0.039
flow's extraction, scaled    0.000   0.000            0.032    0.000   0.000            0.020
===========================  ======  ===============  =======  ======  ===============  =======

The repair margins
------------------

The setup endpoints fall into three groups. Eleven of them end logic-bound paths with short wires, the label loop
(``u_link.current_label[0]`` to ``[7]``) and ``u_extract.pending_groups``. There the placement estimate was off by
-0.036 to 0.120 ns, the clock tree's by 0.039 to 0.139 ns and the global route's by 0.039 to 0.069 ns. Thirty-two end
the ring read paths into the run extractor (``capture_mask``, ``capture_pixel``) and the crop engine
(``row_buffer``, ``buf_next_word``). On those the placement and clock tree estimates saw 1.04 to 4.08 ns more slack
than sign-off did, and the global-route estimate -0.41 to 0.61 ns more (0.35 ns on average). The other seven (the
banks' BIST status, a ring macro's address pin, a ring read register and two paths from ``pix_tvalid``) lie
between the two groups.

A probe session on the same databases (not part of the script) followed the worst of them. The read register
``u_ring.bank[6].u_bank.rdata[62]`` sits in its channel and drives a net whose pins span 83 by 564 um. The clock
tree's placement estimate gave that net 0.137 pF, the global routes 0.533 pF and sign-off's SPEF 0.574 pF. The net
leaves the channel through its mouth and goes around the macros, a detour that only the global router sees.

No margin at placement or at the clock tree can cover 4 ns of an 8.5 ns period. Those stages can only be held to the
logic-bound offset, and the ring read paths are left to the global-route repair and the ECO. On the global routes the
offset is smaller and more even (median 0.308 ns, 90th percentile 0.522 ns), so a margin there can cover it. Today the
global route repairs to 0.05 ns, and 34 of the 50 endpoints fail at sign-off. ``u_link.current_label[1]``, which the
global route left at +0.051 ns, meets sign-off with no slack to spare (0.000 ns).

For hold, the global-route estimate was within 0.068 ns of sign-off (90th percentile 0.044 ns). The clock tree
estimate was up to 0.314 ns optimistic on the ring macros' ``A_DIN`` pins of banks 4 and 5. The global route then read
the same pins 0.06 to 0.20 ns pessimistic, so its repair covers them. The placement stage repairs no hold, and its
figures, with ideal clocks, leave out the skew of the clock tree. The worst hold at the fast corner on sign-off's
parasitics was +0.022 ns with today's margin, so a larger margin adds guard rather than fixing a failure.

The table gives the derived margins. Each count is the number of endpoints whose slack lies under the margin on
the stage's database, from the same sessions:

====================================  =======  ========  ===========================================  ==================
setting, stages                       now      proposed  figure behind it                             endpoints taken in
====================================  =======  ========  ===========================================  ==================
``setup_margin``, placement and       0.05 ns  0.15 ns   offset on the logic-bound endpoints, up to   48 at the clock
clock tree                                               0.139 ns at the clock tree and 0.120 ns at   tree (5 today),
                                                         placement                                    45 at placement
``route_setup_margin`` (new), global  0.05 ns  0.55 ns   global-route offset, 90th percentile         625 (21 today)
route                                                    0.522 ns, median 0.308 ns
``hold_margin``, clock tree and       0.03 ns  0.05 ns   global-route offset, 90th percentile         101 at the global
global route                                             0.044 ns, largest 0.068 ns                   route (14 today),
                                                                                                      76 at the clock
                                                                                                      tree (0 today)
====================================  =======  ========  ===========================================  ==================

A hold margin that covered the clock tree's own 90th percentile (0.125 ns) would take in well over the 898 endpoints
that lie under 0.1 ns of hold slack there. It is therefore not proposed, since the global-route repair follows.
``flow/settings.tcl`` now reads as follows, and ``flow/groute.tcl`` uses ``$route_setup_margin`` in its two
``repair_timing -setup`` calls and as the ``-setup_margin`` of its hold repair:

::

    # Setup margin of the placement and clock tree repairs. Logic-bound paths
    # lost up to 0.14 ns from these estimates to sign-off's parasitics in the
    # clean build of the closure pass (slack correlation record). The ring read
    # paths lose 1 to 4 ns to the global router's detours around the macros,
    # which only the global-route repair sees.
    set setup_margin 0.15

    # Hold margin of the clock tree and global-route repairs. The global-route
    # estimate gave up to 0.068 ns more hold slack than sign-off's parasitics at
    # the fast corner, 0.044 ns at the 90th percentile of the 50 worst endpoints
    # (slack correlation record).
    set hold_margin 0.05

    # Setup margin of the global-route repair. Its estimate gave 0.31 ns more
    # setup slack than sign-off's parasitics at the median of the 50 worst
    # endpoints of the clean build, 0.52 ns at the 90th percentile (slack
    # correlation record).
    set route_setup_margin 0.55

The flow's post-route extraction
--------------------------------

The finishing stage's extracted timing read -0.469 ns where sign-off read -1.296 ns on the same layout. On the 50
worst setup endpoints it was 0.590 ns optimistic at the median and 0.827 ns at the most. At the fast corner it was
within 0.039 ns for hold. Three possible causes were checked in turn.

Rules file
    The platform's ``rcx_patterns.rules`` is a link to the kit's ``IHP_rcx_patterns.rules``, which sign-off uses,
    and the two files are the same byte for byte.

Via resistance
    The routed databases hold 2 ohms a cut on Via1 to Via4. The platform's ``setRC.tcl`` writes its via values, a
    tenth of the technology's, into the database, and in a session that loads two corners ``set_signoff_wire_rc`` sets
    the technology's values for the estimates alone. Sign-off sets the technology's 20 ohms in the database before it
    extracts. The extractor takes each via's resistance from the technology LEF's via definitions (20 ohms a cut) and
    not from the cut layer, so the cut layers' values make no difference. The flow's SPEF and sign-off's are the same
    in every line but the date and the capacitance unit:

    ::

        slack_correlation: the flow's SPEF against sign-off's slow_1p08V_125C.spef: the same in all 3620928 lines but the date and the capacitance unit

RC scaling
    Sign-off writes the slow corner's SPEF with a capacitance unit of 1.12 pF and the fast corner's with 0.88 pF, and
    leaves the resistance unit at 1 ohm. ``signoff help timing`` speaks of max and min RC, but only the capacitance is
    scaled. The finishing stage reads its nominal SPEF at both corners. With the unit scaled as sign-off scales it,
    the flow's extraction gives sign-off's slack on 97 of the 100 endpoints, to the 0.1 ps that the table holds. The
    other three are input port paths (``batch_number[10]`` and ``[14]`` from ``pix_tvalid``, and
    ``u_pixel_in.wr_data[2]`` from ``pix_tdata[2]``), which are off by 0.020 to 0.032 ns. The finishing stage reads
    its constraints before the extraction, and sign-off reads its SPEF first, so the port budgets pick a different
    reference register.

The scaling accounts for the whole gap but for those three port paths. ``flow/finish.tcl`` has since been changed
to read, for each corner, a copy of ``final.spef`` with the corner's ``corner_cap_factor`` as its capacitance unit,
and to read its constraints after the parasitics. That is the scaled column of this record with sign-off's order of
reading, but the finishing stage itself was not run again with the change.

A trial of the margins
----------------------

The proposed margins were run once through global route on the clean build's synthesis and grid (the stages' scripts
of e57887a in a scratch copy, with ``setup_margin`` 0.15 ns and ``hold_margin`` 0.05 ns through an override file, and
``flow/groute.tcl`` edited to repair setup to 0.55 ns). They were not put in the flow. Slow-corner setup against the
clean build:

=====================================  =====================  =====================
stage                                  clean build            with the margins
=====================================  =====================  =====================
placement                              -0.476 ns              -0.439 ns
clock tree (hold cells)                -0.352 ns (286)        -0.243 ns (365)
global route, before repair            -7.305 ns              -4.797 ns
global route, after its setup repair   -1.731 ns              -0.006 ns
global route, after all repair         -1.626 ns, TNS -12.95  -1.305 ns, TNS -8.44
hold at fast, global route             -0.092 ns              -0.056 ns
overflow                               0                      0
=====================================  =====================  =====================

The larger margin closed setup on the global routes before legalization, and the legalization of the repair's cells
and the incremental route of their nets then gave most of it back. That step, not the margin, is what keeps detailed
routing from starting with positive slack, and it is where the next change belongs.

The margins in the flow
-----------------------

The margins went into the flow together with two other changes: the Metal5 straps carried onto the record macros (run
record: IR hot spots under the power virus) and the removal of the rebuffer chains by database edits in the
global-route stage (same record, section The global-route crash). The release build (run record: Release 1.0) ran
its stages through the ECO at c450d1c. Slow-corner setup against the clean build of the closure by ECO rounds and the
trial:

=====================================  =====================  =====================  =====================
stage                                  clean build, e57887a   trial                  release build
=====================================  =====================  =====================  =====================
placement                              -0.476 ns              -0.439 ns              -0.439 ns
clock tree (hold cells)                -0.352 ns (286)        -0.243 ns (365)        -0.243 ns (365)
global route, before repair            -7.305 ns              -4.797 ns              -4.797 ns
global route, after its setup repair   -1.731 ns              -0.006 ns              -0.093 ns
global route, after all repair         -1.626 ns, TNS -12.95  -1.305 ns, TNS -8.44   -0.209 ns, TNS -0.44
hold at fast, global route             -0.092 ns              -0.056 ns              0.000 ns
finishing stage (sign-off's scaling)   -1.296 ns, TNS -14.38  not routed             -0.308 ns, TNS -2.05
ECO repair rounds to close             2                      not routed             1
=====================================  =====================  =====================  =====================

Detailed routing now starts 0.2 ns short on the global routes instead of 1.6 ns, and the routed layout reads -0.308 ns
on sign-off's parasitics. The ECO's first round closed it (round 1 scored -0.251 ns after the clock trim, round 2 was
closed). The flow does not yet stop before detailed routing when the global-route slack plus the offsets is negative,
as it still is here, because that gate would stop the release build.

Why the trial lost its slack at legalization
--------------------------------------------

A probe of the trial's global-route stage at 2 threads (scratch copy, not part of the flow) reproduced the trial
exactly, from -0.006 ns after the setup repair to -1.305 ns after the legalization and incremental route. The loss is
in wire detours and not in cell displacement. Of the 116 cells on the 20 worst paths, 5 moved, by 0.96 to 7.62 um,
and the placement estimate of the design lost 0.017 ns. The incremental route of their nets then ended with
congestion (GRT-0115, 7 or 8 gcells one track over capacity by the channel mouths), and a few ring read nets came out
up to 12 times their half-perimeter:

================  ===================  ==============  ===================
net               route length (um)    half-perimeter  capacitance (pF)
================  ===================  ==============  ===================
``net31537``      432 -> 3,895         330             0.086 -> 0.695
``net35658``      554 -> 3,182         372 -> 376      0.112 -> 0.562
``net28324``      511 -> 1,555         339             0.100 -> 0.271
================  ===================  ==============  ===================

::

       0.086    0.547    0.709    5.386 ^ place31537/X (sg13g2_buf_1)      before
       0.695    4.301    2.749    7.426 ^ place31537/X (sg13g2_buf_1)      after
                5.032    1.431    8.857 ^ _141633_/A (sg13g2_nand2_1)       after

The same legalization on the database saved just before it, read into a new session, gave no congestion and no
detour (``net31537`` in 374 um), and setup stayed at 0.000 ns or better. The detours therefore come from the router's
state after the repairs' many incremental routes in one session, not from the placement. Repairing and legalizing a
second time in the same session gained back most of it in one probe (-0.251 ns) and lost 5 ns in another, so it is
not a fix. The fix that the probe supports is to legalize and route incrementally in a session of its own that reads
the repaired database. It was run once, on the trial's repaired database (setup 0.000 ns or better, fast hold
-0.103 ns, which nothing yet repairs), and it is not in the flow. The release build's -0.093 to -0.209 ns shows the
same step at a smaller loss.

Not run or not checked
----------------------

- Only the functional mode was compared, with setup at the slow corner and hold at the fast corner. Setup at fast,
  hold at slow, the typical corner and the shift and bist modes were not run.
- The figures rest on one build and on the 50 endpoints of each kind that sign-off finds worst. That choice favours
  endpoints that the estimates saw too kindly, so the offsets lie above what a design-wide sample would give.
- The margins were run in one flow build, together with two other changes, so their own share of its figures is not
  separated.
- The split of the global-route stage into a repair session and a legalization session was tried on one database
  only, and its fast-corner hold loss was not repaired.
- The global-route column is the estimate on the guides stored in ``groute.odb`` after antenna repair, not the
  stage's own last figure before it.
- The ECO's database and sign-off's parasitics after the ECO were not compared. Sign-off's own timing check was not
  run. Its parasitics were read with the steps that its timing sessions log.
- The bad input was run and failed as it must (``scripts/slack_correlation.sh check``, a missing SPEF):

  ::

      slack_correlation: FAIL: /var/cache/dpc-corr12/run/check/missing.spef not found
      slack_correlation: the missing SPEF failed the session (exit 1), as it must
