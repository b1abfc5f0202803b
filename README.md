# Hauyne-DPC

Hauyne-DPC is the defect patch capture buffer of a wafer-inspection chip. It takes the difference image of one sensor tap,
finds the 8-connected regions of pixels above a threshold, and sends a 16 x 16 pixel patch around the centroid of each
region of at most 8 lines to the DMA engine. It is one flat block in IHP SG13G2 at 117.6 MHz (8.5 ns) with 16 SRAM
macros, in an L-shaped outline of 2,900.16 x 3,008.88 um whose north-east quarter is left to the sensor deserializer. The
chip carries four copies.

![Routed layout](doc/layout_routed.png)

## Status

Release 1.3 is the current layout: release 1.2's RTL (commit 9367060) with an antenna diode beside each SRAM input
and beside each gate that an SRAM output drives, and a last ECO step that sizes up drivers of nets still over a slew
limit. Its release run, `signoff run signoff/dpc.toml --release` at commit 79e5345 on that layout, ended `SIGNOFF PASS
dpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (`runs/release_1_3.rst`). The targets table
below gives its figures.

The block is not signed off. The project's clock report fails on release 1.3's layout: `clk_test` in the scan shift
mode has 0.673 ns of skew at the slow corner, against the specification's 0.6 ns. And release 1.3's layout is not the
result of one `make signoff` run: it is the build of commit 5aaeb1d with the slew ECO step run by hand on that build's
ECO result, its first pass in an earlier, single-pass version of the step.

The one `make signoff` run of the main line, at commit 3fc0a02 from a clean clone (`runs/split_clock_build.rst`), mends
the skew where it arose, in the ECO's clock slew repair, and its clock report passes: `clk_test` in shift has 0.594 ns
of skew and 2.892 ns insertion at the slow corner. Its sign-off fails on two SRAM inputs over the slew limit at the
fast corner, `A_DIN[24]` of ring banks 8 and 9 at 0.399 and 0.391 ns against 0.38 ns, which the slew ECO step of that
commit could not mend by sizing their driver. That layout is no release. `signoff/pending` lists both misses with their
figures: `clock-report` (release 1.3) and the three `dpc:electrical` items (the build of 3fc0a02).

Sign-off's antenna check does not read the metal and gates inside the SRAM macros, so it stands open in
`signoff/pending` as a `tool:` row, and the project's strict antenna check of the final GDS (`make antenna-check`,
`scripts/antenna_check.sh`) stands in. On release 1.3's GDS it ended `ANTENNA CHECK PASS`: no gate over 220, and 6 gates (3 nets) from 201.0 to 204.2
on Metal4, which stand (Open items).

Release 1.2 was the layout of commit 9367060; its release run at commit 2e6fe4d ended `SIGNOFF PASS`, and its clock
report failed with the same miss (0.677 ns), so it was not signed off either (`runs/release_1_2.rst`).
Release 1.2 mends two defects of release 1.1 that the integration notes list (Defects of release 1.1): LINK_DROP missed
the runs of lines refiled while the extractor was 128 or more line starts behind, and RUN_DROP missed the runs past the
128th of a line that the extractor never reads. The line sequence counts are now as wide as the line number, and such a
line's runs past the 128th go to RUN_DROP. The ports do not change, and the testbench's `edges` run has a test for each
that fails on release 1.1's RTL (`runs/bench_line_backlog.rst`).

Release 1.1 carried the RTL that mended the defects of release 1.0 that the integration notes list (Defects of release
1.0), and two more that the first repairs left: a patch of more than 33 cycles when the first row of a batch's first
request is sent as 0, and a LINK_DROP count that missed the runs of cut lines queued behind an earlier one. None of them
changes the ports. Each has a testbench test that fails on the RTL before its repair (`runs/bench_link_deadline.rst`,
`runs/bench_short_line.rst`, `runs/bench_crop_rows.rst`, `runs/bench_crop_first_rows.rst`, the `bist` and `resets`
runs, and `make unit-crossings` for the two crossings, which need path delays). Its flow, which release 1.2 keeps, draws the clock trees for power
(`runs/clock_trees_power.rst`), moves each clock gate to its registers' center, routes globally with a Metal2 adjustment
of 0.4 (`runs/signoff_repaired.rst`), takes the vertical tracks east of the ring column (`runs/groute_jump.rst`), draws
carried straps' supply vias at the grid stage, and closes timing by ECO rounds that time the input ports as sign-off
does (`runs/port_hold.rst`, `runs/release_1_1.rst`).

Release 1.0 is the flow of commit cbd85fa at the frozen RTL; its release run ended `SIGNOFF PASS` (`runs/release.rst`).
`retired/eco_vias.tcl` is release 1.0's supply via repair after the ECO; it runs at cbd85fa only (`make vias` there),
and no build or CI of the main line runs it.

Open items:

- Antennas inside the SRAM macros: sign-off's antenna check cannot see them (`tool:` row in `signoff/pending`); the
  strict antenna check stands in. In release 1.3's GDS it lists 6 gates at ratios of 201.0 to 204.2 on Metal4, two pairs inside the record macros and one
  `sg13g2_a22oi_1` input, which stand: they are over the kit's limit of 200 and inside the 220 that the check allows (`runs/release_1_3.rst`,
  Strict antenna check). The check takes about half an hour and runs in `make signoff`, not in `make ci`, which runs
  its probe test.
- 15 of the 3,141 SRAM pins that get a diode have it more than 25 um away after legalization (27 to 154 um), at the
  east record macro `u_store.rec[0]`; the ECO rounds add another diode for each, which legalization places as far.
- The slew ECO step of commit 3fc0a02 only sized drivers, a step for each pin over a limit, and a pass that changed
  nothing still routed and finished again. The step now gives an input pin whose driver has no larger size an
  `sg13g2_buf_8` beside it, steps a driver once a pass, and stops when a pass can change nothing. On a copy of the
  3fc0a02 build's final database it buffered the two `A_DIN[24]` pins, and sign-off's parasitics, electrical and slack
  checks then passed (setup +0.145 ns, hold +0.057 ns). No `make signoff` run has used it yet, and its one-step and stop
  paths have not run.
- Clock skew in the scan shift mode: release 1.3 has 0.673 ns at the slow corner (CLOCK REPORT FAIL), from the ECO's
  clock slew repair, which gave `u_regs.ar_word[5]` and two other `clk_axil` registers a buffer behind their leaf driver
  `clkbuf_5_23__f_clk_lite`, at the end of that driver's 700 um wire; in the shift mode the `clk_lite` tree hangs
  behind `clk_test`'s clock mux. Since commit 3fc0a02 the buffer hangs beside its driver, on the driver's input net, and
  the build of that commit has 0.594 ns, 6 ps inside the target: the buffer's own stage still puts that branch 0.068
  ns after the same registers before the ECO. Insertion at the slow corner is inside 3.0 ns and over the tree
  redesign's aim of 2.7 ns: `clk_test` 2.892 ns in shift and 2.820 ns in the functional mode, `clk_axil` 2.635 ns.
- An ECO round's detailed route can stall on a crowded spot: on commit 5ed496a's build, 100 shorts at the east mouth of
  the ring channel between banks 4 and 5 held for five iterations and took 92 minutes to clear. Release 1.1's and 1.2's builds did
  not stall (at most eleven iterations a round), and a trial that rerouted the nets around such violations did not converge
  (`runs/signoff_repaired.rst`).
- The route stage does not stop ahead of detailed routing when the global-route slack less its measured offset is
  negative, and global route before repair still reads well below the tree stage (`runs/groute_jump.rst`).
- No decap cells (`runs/decap.rst`), and no downsizing off the critical paths.
- The core half of the MBIST status handshake clears only when both resets are seen, as at power-up.
- The status bound of 16 `clk_test` cycles lets the first capture after a start show the previous BIST's done. The RTL
  delivers busy within 10 cycles in the unit test, and the port interface tells the reader to wait for busy.
- Whether the crop engine's registered row placement belongs to the request that starts rests on a comment and a
  lockstep comparison. A bench check of it needs to reach inside the crop engine, which the sign-off bench does not
  allow, and no RTL assertion of it exists.
- A line that the extractor never reads sends its end-of-line token with the number of the line whose line-table entry
  replaced its own. No port shows it, since such a line has no run linked (`runs/bench_link_deadline.rst`, Open).
- The line sequence counts hold a backlog of 32,767 line starts, which no bench phase approaches, and that the crop
  engine's 8-bit request compare never meets a request 128 or more line starts old rests on reasoning, with no
  assertion or test. The bench's 600-line burst phase passes on release 1.1's RTL as well, so it tests no defect
  (`runs/bench_line_backlog.rst`).
- The crop engine's header waits for the two rows behind the first one; that the rows further back are in time for their
  beats rests on a cycle count, with no proof (`runs/bench_crop_first_rows.rst`).
- The bench takes 36 to 47 s on a loaded machine, near the 40 s guidance.

## Targets and results

The measured figures are release 1.3's, from its build, its own checks and its release run. The build of commit
3fc0a02, which is no release, has the clock and slew figures that Status gives.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup and hold, every mode, slow, typical and fast corners | met | setup +0.087 ns (func, slow), hold +0.051 ns (removal, shift, fast) | signoff slack |
| Slew, capacitance and fanout limits | met | met, every mode and corner | signoff electrical |
| Clock-pin slew at the typical corner | 150 ps | met on every sink | signoff clocks |
| Clock insertion delay and skew, every mode and corner | 3.0 ns, 0.6 ns | not met: clk_test (shift, slow) 2.973 ns and 0.673 ns skew; met elsewhere: slow clk_core 2.486 and 0.521 ns, clk_axil 2.714 and 0.265 ns; fast clk_core 1.137 and 0.302 ns, clk_test (shift) 1.302 and 0.312 ns | `scripts/clock_report.sh` (CLOCK REPORT FAIL) |
| Static IR drop per rail at 1.25 times the power-virus power | 2% (1.6% at the simulated 91.20 mW) | 0.661% VDD (7.93 mV), 0.699% VSS (8.39 mV), lower arm east half | signoff ir, `scripts/drop_map.py` |
| IR hot spots under the power virus | none | none on either workload (virus 7.93 and 8.39 mV, sustained 7.61 and 8.02 mV) | `scripts/drop_map.py` (drop-maps) |
| Hold buffers | under 10% of cell area | 0.61% (535 cells, 8,736 of 1,424,473 um2) | `scripts/hold_buffers.tcl` |
| Utilization of the L-shaped core | 52% | 53.0% (3,401,328 of 6,418,698 um2) | `make check-floorplan` |
| Die area (bounding box of the L) | at most 8,727,000 um2 | 8,726,233 um2 (2,900.16 x 3,008.88 um) | signoff goals |
| DRC, LVS, antennas, routing | clean | clean (drc, lvs, antenna, routing) | signoff drc, lvs, antenna, routing |
| Antenna ratio in the GDS, with the SRAMs' metal and gates | 200 (220 may stand) | none over 220; 6 gates at 201.0 to 204.2 (Metal4) stand |  `make antenna-check` |
| Patches a line time, sustained workload | at least 15 | 15 | signoff bench |
| Cycles a patch, sustained workload | at most 33 | 33 | signoff bench |
| Cells after synthesis (buffers and ties aside) | at most 93,000 | 55,763 (118,304 with the buffers and ties that ABC adds; first estimate 31,000) | `make synth` |
| Memory BIST in simulation of both netlists | passes | passes, every gatesim item | signoff gatesim |
| Line and branch coverage | 90% | 99.7% of lines, 99.6% of branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | signoff mutants |
| Scan shift through every chain, final netlist | passes | 8 chains of 1,547 or 1,548 registers | `tests/scan/run_scan.sh` |
| Control outputs known after reset, both netlists | passes | passes | `tests/xcheck/run_xcheck.sh` |
| Hand-off views against the layout | within 5 ps | 2.16 ps at most (slow, `axil_*`) | `make views-check` (VIEWS CHECK PASS) |

## Running the tests

```
make ci
```

`make ci` runs `signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants`, the crossing unit tests with
path delays (`make unit-crossings`: the LINE_NUMBER readback across a core reset, and the MBIST status into `clk_test` held to
the port interface's bound of 16 `clk_test` cycles),
the flow through global placement, `signoff run --early` on the placed database, and the project's own checks that need
no layout (floorplan, four-state reset, scan shift, drop-map hot spots), each also on its bad input in `tests/cases/`,
and the strict antenna check on its probe layouts (`make antenna-check-bad`). It takes about 15
minutes on 15 cores. `tests/run_bench.sh` runs the testbench alone.

```
make signoff
```

`make signoff` rebuilds everything from a clean checkout: the flow to GDS, the timing ECO in rounds (`flow/eco.sh`), the
hand-off views and their read-back check, then `signoff run signoff/dpc.toml --record` beside the project's checks of
the final results (scan shift through every chain, four-state on both netlists, floorplan, clock insertion and skew,
hold-buffer share, drop maps with their hot spots, the strict antenna check of the GDS). Each part's result and time go to `build/signoff_times.txt`, and the
target fails if any part failed. The block is signed off when one such run, from a clean checkout, gives SIGNOFF PASS
at every level and the project's checks pass. Until then each miss stands in `signoff/pending` with its figure.

## Documents

The specification is in `doc/`: the plan (floorplan, clocking, power and hot spots, sizes), the port interface, the
design review and the integration notes for the chip team. `runs/` holds a record of each run that decided something,
`runs/runs.rst` the table of flow runs, and `signoff/pending` each miss with its figure and cause: one `tool:` row, antennas inside the SRAM macros; the
clock report's `clock-report` row, `clk_test`'s skew in the scan shift mode in release 1.3; and three `dpc:electrical`
rows, the two SRAM inputs over the slew limit in the build of commit 3fc0a02.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off. Nothing short of its SIGNOFF PASS, in a
  `make signoff` run whose own checks pass, signs the design off.
- OpenROAD and OpenSTA
- Yosys (with its built-in `read_slang`)
- Verilator
- Icarus Verilog
- KLayout (GDS stream, pictures, and the strict antenna check, which reads the kit's antenna deck at run time)
- The IHP SG13G2 PDK in `$PDK_ROOT` and the ORFS platform files in `$FLOW_HOME`
