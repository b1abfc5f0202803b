Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold are at the slow corner from the placement
stage's own estimate (ideal clocks, placement parasitics, the flow's constraints), overflow is the global router's
total, and area is the cell and macro area that OpenROAD reports. A dash marks a figure that the stage reached does not
give. The design rows are the full RTL at ``LABELS`` 96 on the plan's outline unless the row says otherwise; the RTL
moved between them (11,946 to 11,968 scan registers).

=================================================  =============  ========  ========  =========  ========  ===  ==========
run                                                stage reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)
=================================================  =============  ========  ========  =========  ========  ===  ==========
trial, cells anywhere                              global route   -         -         -          15,387    -    2,267,495
trial, channel registers packed                    global route   -         -         -          1,896     -    2,267,495
trial, channels kept clean                         global route   -         -         -          0         -    2,265,724
trial, 80 um channels                              global route   -         -         -          104       -    -
trial, 60 um channels                              global route   -         -         -          2,341     -    -
design, repair before legalization                 placement      -0.87     -18.99    -0.38      -         -    3,332,961
design, buffers fenced into the channels           placement      -2.27     -34.30    -0.37      -         -    3,342,839
design, two rounds of repair                       placement      -2.34     -45.31    -0.34      -         -    3,346,822
design, buffers fenced, no timing repair           placement      -0.89     -19.52    -0.37      -         -    3,334,890
design, 2,609 um outline (52% from synthesis)      placement      -1.08     -67.04    -0.37      -         -    3,335,168
design, setup repair, 2,907 um outline             placement      0.00      0.00      -0.26      -         -    3,333,321
design, setup repair, one round, 2,898 um          placement      -0.82     -2.01     -          -         -    -
design, rebuffer cells removed, 2,898 um           placement      0.00      0.00      -          -         -    3,332,941
design, 2,901 um outline (the flow as kept)        placement      0.00      0.00      -0.41      -         -    3,336,026
design, first clock tree, 2,901 um                 clock tree     0.00      0.00      +0.03      -         -    3,533,302
design, clock tree, 200 um buffers, 2,907 um       clock tree     0.00      0.00      0.00       -         -    3,491,571
design, global route, 2,901 um (not finished)      clock tree     -         -         -          -         -    -
design, probe, committed placement                 placement      -         -         -          2,838     -    3,336,026
design, probe, density 0.40                        placement      0.00      0.00      -0.35      1,397     -    -
design, probe, pair buffers beside the pins        placement      0.00      0.00      -0.35      1,306     -    -
design, probe, 50 iterations on that placement     placement      -         -         -          829       -    -
design, Metal5 grid straps (the flow as kept)      placement      0.00      0.00      -0.35      2,349     -    3,341,003
design, 50 iterations on that placement            placement      -         -         -          4,582     -    -
design, clock tree on that placement               clock tree     0.00      0.00      0.00       -         -    3,565,584
design, probe, Metal5 straps out of the channels   placement      -         -         -          1,544     -    -
design, probe, as above, Metal3 at 0.3             placement      -         -         -          1,170     -    -
design, 50 iterations on that placement            placement      -         -         -          6         -    -
design, probe, pair buffers at the mouths          placement      0.00      0.00      -0.38      131       -    -
development build, global route and repair         global route   -0.35     -0.52     0.00       0         -    -
development build, detailed route, flow's extract  final          0.00      0.00      -0.76      0         0    -
development build, sign-off timing                 final          -2.88     -130.23   -0.02      -         -    -
development build, ECO on sign-off's parasitics    final          -2.33     -         0.03       -         0    -
clean make signoff at 1be9f2b                      global route   -         -         -          -         -    -
frozen RTL, clean build, fitted wire model         placement      -0.48     -0.66     -0.25      -         -    -
frozen RTL, clock tree                             clock tree     -0.35     -0.94     0.00       -         -    1,359,512
frozen RTL, global route and repair                global route   -1.68     -6.37     0.00       0         -    -
frozen RTL, flow's extraction, annotated           final          -1.49     -4.73     0.00       0         0    -
frozen RTL, sign-off timing                        final          -2.34     -12.49    -0.02      -         -    -
frozen layout, ECO with stage buffers, sign-off    final          +0.06     0.00      +0.04      -         0    -
clean make signoff at 92aba24, global route        global route   -1.63     -12.95    0.00       0         -    -
clean make signoff, routed, sign-off's SPEF        final          -1.30     -14.38    0.00       -         -    -
clean make signoff, sign-off after the ECO         final          -0.08     -0.12     +0.06      -         0    1,387,515
same routed database, ECO at 9c53e90, sign-off     final          -0.12     -0.12     -          -         -    -
same routed database, ECO at 9c95ea3, sign-off     final          -0.35     -0.35     -          -         -    -
same routed database, ECO rounds (development)     final          +0.24     0.00      +0.07      -         0    -
clean make signoff at e57887a, finish, extracted   final          -1.30     -14.38    -0.07      -         0    -
clean make signoff, sign-off after ECO rounds      final          +0.20     0.00      +0.07      -         0    1,392,138
release build c450d1c, global route and repair     global route   -0.21     -0.44     0.00       0         -    -
release build, finish, extracted                   final          -0.31     -2.05     0.00       -         0    -
release build cbd85fa, sign-off after ECO, vias    final          +0.26     0.00      +0.02      -         0    1,393,802
1.1 trees on the release placement, clock tree     clock tree     -0.31     -0.52     0.00       -         -    1,330,888
1.1 build 55dabfc, clock tree                      clock tree     -0.31     -0.52     0.00       -         -    1,330,888
1.1 build, global route and repair                 global route   +0.10     0.00      -0.01      0         -    -
1.1 build, finish, extracted                       final          -0.74     -2.41     -0.06      -         0    -
1.1 release run 86a26b7, sign-off after ECO        final          -0.03     -0.03     +0.05      -         0    1,356,291
1.0 RTL, flow of cb9b00a (trial), global route     global route   -0.28     -0.28     0.00       0         -    -
repaired RTL 27c7c19 (trial), global route         global route   -0.60     -1.92     0.00       0         -    -
repaired RTL 3dd6cce, clock tree                   clock tree     0.00      0.00      0.00       -         -    1,362,366
repaired RTL 3dd6cce, global route and repair      global route   -0.47     -0.85     0.00       0         -    -
crop rows placed 347374f (trial), global route     global route   0.00      0.00      0.00       0         -    -
main line 4ebf83f, clock tree                      clock tree     0.00      0.00      0.00       -         -    -
main line 48abcf4, clock tree (gates moved)        clock tree     0.00      0.00      0.00       -         -    1,357,053
main line 48abcf4, global route and repair         global route   -0.06     -0.08     0.00       0         -    -
trial, Metal2 at 0.4, global route and repair      global route   0.00      0.00      -0.02      0         -    -
main line 5ed496a, finish, extracted               final          -0.23     -0.26     -0.03      -         0    -
release 1.1 build 4d8b83d, clock tree              clock tree     -0.70     -0.86     0.00       -         -    1,366,336
release 1.1 build, global route and repair         global route   -0.26     -0.28     0.00       0         -    -
release 1.1 build, finish, extracted               final          -1.75     -2.80     -0.02      -         0    -
release 1.1 build, sign-off after ECO rounds       final          +0.29     0.00      +0.02      -         0    1,390,400
release 1.2 build 9367060, clock tree              clock tree     -0.29     -1.22     0.00       -         -    1,383,311
release 1.2 build, global route and repair         global route   -0.60     -1.96     0.00       0         -    -
release 1.2 build, finish, extracted               final          -0.44     -1.20     -0.06      -         0    -
release 1.2 build, sign-off after ECO rounds       final          +0.17     0.00      +0.07      -         0    1,405,507
release 1.3 build 5aaeb1d, global route           global route   -0.60     -1.96     0.00       0         -    -
release 1.3 build, finish, extracted               final          -0.45     -1.28     -0.03      -         0    -
release 1.3 build, sign-off after ECO and slew     final          +0.09     0.00      +0.05      -         0    1,424,500
build 3fc0a02 (split clock buffer), global route   global route   -0.60     -1.96     0.00       0         -    -
build 3fc0a02, finish, extracted                   final          -0.45     -1.28     -0.03      -         0    -
build 3fc0a02, sign-off after ECO and slew         final          +0.15     0.00      +0.06      -         0    1,424,500
=================================================  =============  ========  ========  =========  ========  ===  ==========

The trial rows are recorded in the floorplan trial's run record, the design rows in the placement run record.
Hold before the clock tree is the record macros' write-data hold, for repair after the tree. The rows from the setup
repair on are recorded in the placed timing run record, the clock tree rows in the clock tree run record and the
global route row in the routing run record. The probe rows are global routes of the placed database with five
congestion iterations unless the row says otherwise (routing run record, congestion probes); the grid rows are also in
the power grid run record. From the 2,901 um row on, the RTL is the current one (52,700 cells). A
clock tree row gives setup at the slow corner and hold at the fast corner, with propagated clocks. The two 2,898 um
rows give no hold figure, since the stage then read it from a timer figure that lagged behind repair. The development build rows are on a
netlist that predates the frozen RTL (first full pass run record); their hold figure is the fast corner for the
sign-off row, the slow corner otherwise, and the ECO row's figures are the repair's own on sign-off's parasitics
before its new route. The clean make signoff stopped in the global routing stage (EST-0005). The frozen RTL rows are
the clean build of commit b6bbc38 and its continuation (frozen pass run record); their area is the standard-cell area
that the clock tree stage reports, and the sign-off row's hold is the fast corner in shift mode. The development
build's "flow's extract" row was read with no parasitics annotated (frozen pass run record), so its 0.00 says nothing.
The rows from "frozen layout, ECO with stage buffers" on are in the closure pass run record: the first is the ECO of
commit dbcd352 on the frozen layout's routed database (sign-off's slack, electrical, clocks, antenna and routing checks
alone); the others are the clean ``make signoff`` from a clone of 92aba24. The "routed" row is the ECO's own timing of the
routing stage's layout on sign-off's parasitics, before its repair. The two rows "same routed database, ECO at" are ECO runs on the
clean build's routed database; their hold and area figures were not read. The sign-off rows give sign-off's worst
slack and TNS at the slow corner, its worst hold over every mode and corner, and the standard-cell area of its placement
check; the global-route row's hold is the slow corner.
The last three rows are in the closure by ECO rounds run record. The development row is sign-off's slack check on the
layout that the ECO's development run left on the clean build's routed database, with the scripts of that record. The
other two are the clean ``make signoff`` from a clone of e57887a, whose routed database equals the closure pass's: its
finishing stage's own extraction, now scaled as sign-off's (hold at the slow corner), and sign-off after the ECO.
The release build rows are in the run record Release 1.0: the clean ``make signoff`` with the repair margins, the
carried Metal5 straps and the new chain removal, whose global-route row is the stage's own last figure after repair and
whose sign-off row is after the ECO and the supply via repair (hold over every mode and corner).
The release 1.1 rows are in the run records Clock trees for power and Release 1.1. The first is the tree stage of the
release 1.1 flow on the release build's placement, the next three the clean ``make signoff`` of 55dabfc, and the last
the release run of 86a26b7 (sign-off's slack and TNS at the slow corner, hold over every mode and corner). Its global-route
row is the stage's figure at its end (hold at the fast corner), and its finishing row is the flow's extraction with
sign-off's scaling.
The repaired RTL rows are in the run record Layout of the repaired RTL: trials to global route in clones at 4 threads and
the flow of 3dd6cce from an empty build folder, with the global-route stage's figures after its repair.
The main line rows are in the run record Sign-off of the repaired RTL: the tree stage of the ``make signoff`` of 4ebf83f,
which balanced the core tree to the line table's late branches (2.845 ns) and was stopped, and the ``make signoff`` of
48abcf4 with the clock gates moved, at 12 threads; its tree row's area is the cell area that the stage reports, and its
global-route row the stage's figure at its end. The Metal2 trial is the global route of that run's tree-stage database
with the Metal2 adjustment at 0.4 (hold at the slow corner).
The last five rows are in the same record, Sign-off of the main line: the ``make signoff`` of 5ed496a at 7 threads,
stopped in its ECO, and the release build of 4d8b83d at 8 threads. The finishing rows are the flow's extraction with
sign-off's scaling (hold at the slow corner), the tree row's area is the cell area that the stage reports, and the
sign-off row gives sign-off's worst slack at the slow corner, its worst hold over every mode and corner (shift mode, fast
corner) and the standard-cell area of its placement check.
The release 1.2 rows are in the run record Release 1.2, build and sign-off: the release build of 9367060 at 8 threads,
with the same kinds of figures as the release 1.1 rows above them.
The release 1.3 rows are in the run record Release 1.3, build and sign-off: the build of 5aaeb1d (release 1.2's RTL
with the SRAM diodes) at 8 threads and its slew ECO step, with the same kinds of figures.
The build 3fc0a02 rows are in the run record Build with the split clock buffer beside its driver: the ``make signoff``
of 3fc0a02 at 8 threads, with the same kinds of figures as the release 1.3 rows; its sign-off
failed on two pins over the slew limit, so it is no release.
