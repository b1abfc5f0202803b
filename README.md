# Hauyne-DPC

Hauyne-DPC is the defect patch capture buffer of a wafer-inspection chip. It takes the difference image of one sensor tap,
finds the 8-connected regions of pixels above a threshold, and sends a 16 x 16 pixel patch around the centroid of each
region of at most 8 lines to the DMA engine. It is one flat block in IHP SG13G2 at 117.6 MHz (8.5 ns) with 16 SRAM
macros. The chip carries four copies.

![Placed layout](doc/layout.png)

The picture is the placed design: the L-shaped outline with the deserializer's notch at the north-east, the twelve ring
macros in six facing pairs along the west edge with their channels and the mid-height corridor, and the run-buffer and
record macros in the south-east. `make doc/layout.png` draws it from the placed database.

The design is not signed off. The flow now runs from synthesis to GDS: global routing converges (zero overflow) since
the Metal5 straps are cut out of the ring channels and the pair buffers stand at the channel mouths, and the detailed
route ends with no violation. The first sign-off runs on a routed layout were made on a development build whose netlist
predates the last RTL change, so they are not at the frozen RTL: setup misses by 2.88 ns at the slow corner (168
endpoints), slew and capacitance limits are broken on 349 and 128 pins, 90 nets break an antenna rule and the grid has
a VDD-to-VSS short; the flow's fixes for the last two and a timing ECO stage (`make eco`) are in but have not been run
in a clean build. The one `make signoff` from a clean clone stopped in global routing (EST-0005), a fault now fixed but
not rerun. `runs/full_pass.rst` has the tool lines and `signoff/pending` every miss. `make routed-picture` draws the
routed layout from the GDS (`doc/layout_routed.png`, development build).

## RTL freeze

The RTL is frozen. The last change, made after freeze was first declared, is the crop engine's line-end drop, which the
`drops` run called for (`runs/bench_line_end.rst`). Later RTL changes need a reason from a report, a review or a failing
test. At the frozen RTL the floorplan stage sizes the outline to W x H = 2,900.16 x 3,008.88 um, with the north-east
quarter of 1,450.08 x 1,504.44 um notched out, a die area of 6.545 mm2. Cells and macros then fill 52.1% of the L-shaped
core (3,342,042 of 6,418,698 um2, `make check-floorplan` in the CI run of commit f89c9d9). The width is now fixed in
`flow/settings.tcl` (`frozen_width`), so later changes keep the outline. The other flow figures below were made on the
RTL before the crop fix (commit 546b77b) at a width of 2,901.12 um, unless the row says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, placed (ideal clocks, OCV, uncertainty, scan flops) | met | WNS -0.028 ns, TNS -0.03 ns after setup repair at the frozen RTL (0.00 ns before the crop fix) | `place` stage, CI run of f89c9d9 |
| Setup and hold in every mode at the slow and fast corners | met | not met: sign-off on the routed development layout (netlist before the frozen RTL) gives setup -2.876 ns at the slow corner (168 endpoints) and hold -0.019 ns at the fast corner; after `make eco` -2.221 ns (14 endpoints) and hold -0.007 ns in shift | `runs/full_pass.rst` |
| Static IR drop per rail at 1.25 times the power-virus power | 2% (1.6% at the simulated power) | not measured by sign-off; an OpenROAD estimate on the placed design at 66.5 mW gives 1.11% (VDD) and 1.35% (VSS) with the spread straps cut out of the channels, before the shorted rail via stacks were removed | `runs/routing.rst` |
| Clock insertion delay / skew | 3.0 ns / 0.6 ns | met on the clock tree database with placement estimates: clk_core 2.12 to 2.71 ns and 0.36 ns at the slow corner, every clock, mode and corner within both (`scripts/clock_report.sh`); not measured on a final layout | `runs/clock_tree_subtrees.rst` |
| Hold buffers | under 10% of cell area | 0.4% on the clock tree with subtrees (297 cells, flow estimate); 1.12% by `scripts/hold_buffers.tcl` on the first tree of the current placement | `runs/clock_tree_subtrees.rst` |
| Utilization of the L-shaped core at freeze | 52% | 52.1% (3,342,042 of 6,418,698 um2) | `make check-floorplan`, CI run of f89c9d9 |
| Patches a line time, sustained workload | at least 15 | 15 | `+test=sustained`, signoff bench check |
| Cycles a patch, sustained workload | at most 33 | 33 | `+test=sustained`, signoff bench check |
| Cells after synthesis (buffers and ties aside) | at most 93,000 (1.5 x 62,000) | 52,588 (plan: about 31,000) | `make synth`, CI run of f89c9d9 |
| Memory BIST in simulation of the netlists | passes | passes on the synthesized netlist and on the clock tree database's netlist, from three random starts and from all ones (signoff gatesim check with the database in place of the final one); no final netlist yet | `runs/gatesim.rst` |
| Testbench runs on the RTL | all pass | 12 of 12 runs pass (28.9 s) | `tests/run_bench.sh`, `runs/bench_line_end.rst` |
| Line and branch coverage | 90% | 99.1% of lines, 98.7% of branches | signoff coverage check, `runs/coverage.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control | signoff mutants check, `runs/coverage.rst` |

Every miss is listed in `signoff/pending` with its figure. `runs/runs.rst` holds the table of flow runs, and the other
files in `runs/` record the runs that decided something.

## Running the tests

```
make ci
```

`make ci` runs `signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, the project's floorplan check, the four-state reset check and the
scan shift check, each project check also on its bad input in `tests/cases/`. It takes about 15 minutes on 15 cores.
`tests/run_bench.sh` runs the testbench alone and prints a table of its runs.

```
make signoff
```

`make signoff` rebuilds everything from a clean checkout to GDS, builds the hand-off views (`make views`), runs
`signoff run signoff/dpc.toml` in full and then the project's own checks on the final results: scan shift through
every chain, the four-state check on both netlists, the floorplan check, clock insertion and skew, hold-buffer share and
the drop maps of the virus and sustained workloads. It records each part's time in `build/signoff_times.txt` and fails
at the end if any part failed. Its one run from a clean clone (commit 1be9f2b, 76 minutes) stopped in the global
routing stage (EST-0005), so every later part failed for want of a layout (`runs/full_pass.rst`); the stage now reports
that case and goes on, and `make signoff` also runs `make eco` after the GDS. Neither change has been through a clean
run yet.

## Documents

The specification is in `doc/`: the plan (with floorplan and clocking), the port interface, the design review and the
integration notes.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off. Only SIGNOFF PASS signs the design off.
- OpenROAD and OpenSTA
- Yosys (with its built-in `read_slang`)
- Verilator
- Icarus Verilog
- KLayout
- The IHP SG13G2 PDK in `$PDK_ROOT` and the ORFS platform files in `$FLOW_HOME`
