# Hauyne-DPC

Hauyne-DPC is the defect patch capture buffer of a wafer-inspection chip. It takes the difference image of one sensor tap,
finds the 8-connected regions of pixels above a threshold, and sends a 16 x 16 pixel patch around the centroid of each
region of at most 8 lines to the DMA engine. It is one flat block in IHP SG13G2 at 117.6 MHz (8.5 ns) with 16 SRAM
macros, in an L-shaped outline of 2,900.16 x 3,008.88 um whose north-east quarter is left to the sensor deserializer. The
chip carries four copies.

![Routed layout](doc/layout_routed.png)

Release 1.0 is signed off: it is the flow of commit cbd85fa at the frozen RTL, and its release run (`runs/release.rst`)
ended `SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, with
`signoff run signoff/dpc.toml --release` then ending `SIGNOFF PASS dpc: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`. The targets table below gives its figures.

Release 1.0's RTL has the defects that the integration notes list (Defects of release 1.0): the link deadline with short
line times, which could stop the patch output, a BIST start left standing when `clk_test` stops, lines that end early,
`rst_test_n` during the BIST hold, the crop engine's rows and patch rate after LINE_NUMBER writes, a STALE count of a
dropped request, the MBIST status crossing, and the LINE_NUMBER readback across a core reset. The RTL of the main line
mends them without a change at the ports. Each has a testbench test that fails on release 1.0's RTL
(`runs/bench_link_deadline.rst`, `runs/bench_short_line.rst`, `runs/bench_crop_rows.rst`, the `bist` and `resets` runs,
and `make unit-crossings` for the two crossings, which need path delays), and the port interface now states the cases
that it left open. No layout of the repaired RTL has been through the ECO or sign-off (`runs/layout_repairs.rst`). The
flow of 3dd6cce, run from an empty build folder, missed setup at global route by 0.467 ns (slow corner) on the crop
engine's paths from the head request, with every other path at +0.305 ns or better and no overflow. Commit c929938
restructures those paths, and its trial to global route met setup (worst path +0.030 ns). In two of the three runs of
the repaired RTL the tree stage balanced the core tree to a late gated branch of the pixel input's line table (2.845 ns
on the placement estimate at 347374f), for a reason not yet traced.

Release 1.1, the clock power recovery on the same outline, macros and limits, is the flow of commit 86a26b7 at release
1.0's RTL and is not signed off. Its trees are drawn for power (`runs/clock_trees_power.rst`), its global routes take
the vertical tracks east of the ring column (`runs/groute_jump.rst`), the grid draws the carried straps' supply vias
right, the ECO times the input ports as sign-off does (`runs/port_hold.rst`), and the ECO's first round trims the TAP's
delay chain on sign-off's parasitics and buffers a load over its slew limit beside it. Its release run, one `make
signoff` from an empty build folder (22,845 s, `runs/release_1_1.rst`), ended `SIGNOFF FAIL dpc (not signed off): 26
passed; failed: slack, electrical`: after its third and last repair round the ECO's new route left one BIST path 0.031
ns short (`runbuf[0]` into ring bank 9's fail flag, func and bist at slow) and one net at 330.1 fF against 300 fF. Every
other sign-off check and every project check passed, the clock report included (`clk_test` in shift 0.538 ns against the
first build's 0.660 ns). `--release` was not run.

| Figure (release 1.1 release run, not signed off) | Release 1.0 | Release 1.1 |
|---|---|---|
| Power virus, sign-off power check | 108.31 mW | 90.02 mW (goal at most 95.0 mW) |
| Clock network under the power virus | 41.39 mW | 23.88 mW |
| Sustained workload | 106.50 mW | 88.17 mW |
| Worst setup and hold, every mode and corner | +0.265 ns, +0.019 ns | -0.031 ns (func and bist, slow), +0.053 ns (shift, fast) |
| Static drop at the virus power, VDD and VSS | 10.17 mV, 10.36 mV | 7.84 mV (0.65%), 8.05 mV (0.67%), no hot spot |
| Insertion and skew at slow: clk_core, clk_axil, clk_test in shift | 2.784/0.495, 2.901/0.091, 2.861/0.524 ns | 2.423/0.440, 2.643/0.078, 2.843/0.538 ns |
| Hold cells | 1.06% (891 cells) | 0.81% (670 cells) |

A fourth ECO repair round, run as a trial on a copy of that build, closed the ECO, and its layout passed sign-off
(`SIGNOFF PASS dpc: 28 passed`, setup +0.232 ns, hold +0.053 ns, 90.02 mW; `runs/release_1_1.rst`, A fourth repair
round). The flow now allows four repair rounds (`flow/eco_lib.tcl`), and `runs/signoff.csv` holds that trial's
figures. What is still open for release 1.1: one `make signoff` of the main line (the repaired RTL and four repair
rounds) that passes, and `--release`. The clock aims of the redesign (2.7 ns insertion, 0.5 ns skew at slow) are missed by `clk_test` in shift
(2.843 ns, 0.538 ns), inside the specification's 3.0 ns and 0.6 ns. The route stage does not yet stop ahead of detailed
routing when the global-route slack less the measured offset is negative (it is -0.209 ns for this build), and the
block has no decap cells (`runs/decap.rst`).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup and hold, every mode, slow, typical and fast corners | met | setup +0.265 ns (func and bist, slow), hold +0.019 ns (shift, fast) | signoff slack |
| Slew, capacitance and fanout limits | met | met, every mode and corner | signoff electrical |
| Clock-pin slew at the typical corner | 150 ps | met on every sink | signoff clocks |
| Clock insertion delay and skew, every mode and corner | 3.0 ns, 0.6 ns | slow: clk_core 2.784 ns and 0.495 ns, clk_axil 2.901 and 0.091 ns, clk_test (shift) 2.861 and 0.524 ns; fast: clk_core 1.285 and 0.330 ns | `scripts/clock_report.sh` (CLOCK REPORT PASS) |
| Static IR drop per rail at 1.25 times the power-virus power | 2% (1.6% at the simulated 108.31 mW) | 0.848% VDD (10.17 mV), 0.863% VSS (10.36 mV), lower arm east half | signoff ir, `scripts/drop_map.py` |
| IR hot spots under the power virus | none | none on either workload | `scripts/drop_map.py` (drop-maps) |
| Hold buffers | under 10% of cell area | 1.06% (891 cells, 14,760 of 1,393,802 um2) | `scripts/hold_buffers.tcl` |
| Utilization of the L-shaped core | 52% | 52.1% (3,346,593 of 6,418,698 um2) | `make check-floorplan` |
| Die area (bounding box of the L) | at most 8,727,000 um2 | 8,726,233 um2 (2,900.16 x 3,008.88 um) | signoff goals |
| DRC, LVS, antennas, routing | clean | clean (drc, lvs 12 of 12 items, antenna, routing) | signoff drc, lvs, antenna, routing |
| Patches a line time, sustained workload | at least 15 | 15 | signoff bench |
| Cycles a patch, sustained workload | at most 33 | 33 | signoff bench |
| Cells after synthesis (buffers and ties aside) | at most 93,000 | 52,588 (planned about 52,600; first estimate 31,000) | `make synth` |
| Memory BIST in simulation of both netlists | passes | passes, every gatesim item | signoff gatesim |
| Line and branch coverage | 90% | 99.1% of lines, 98.7% of branches (the check passes in this run) | signoff coverage, figures of `runs/coverage.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control (the check passes in this run) | signoff mutants, figures of `runs/coverage.rst` |
| Scan shift through every chain, final netlist | passes | 8 chains of 1,496 or 1,497 registers | `tests/scan/run_scan.sh` |
| Control outputs known after reset, both netlists | passes | passes | `tests/xcheck/run_xcheck.sh` |
| Hand-off views against the layout | within 5 ps | 2.16 ps at most (slow, `scan_out[3]`) | `make views-check` (VIEWS CHECK PASS) |

## Running the tests

```
make ci
```

`make ci` runs `signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants`, the crossing unit tests with
path delays (`make unit-crossings`: the LINE_NUMBER readback across a core reset and the MBIST status into `clk_test`),
the flow through global placement, `signoff run --early` on the placed database, and the project's own checks that need
no layout (floorplan, four-state reset, scan shift, drop-map hot spots), each also on its bad input in `tests/cases/`. It takes about 15
minutes on 15 cores. `tests/run_bench.sh` runs the testbench alone.

```
make signoff
```

`make signoff` rebuilds everything from a clean checkout: the flow to GDS, the timing ECO in rounds (`flow/eco.sh`), the
hand-off views and their read-back check, then `signoff run signoff/dpc.toml --record` beside the project's checks of
the final results (scan shift through every chain, four-state on both netlists, floorplan, clock insertion and skew,
hold-buffer share, drop maps with their hot spots). Each part's result and time go to `build/signoff_times.txt`, and the
target fails if any part failed. Only the sign-off command's SIGNOFF PASS signs the block off.

## Documents

The specification is in `doc/`: the plan (floorplan, clocking, power and hot spots, sizes), the port interface, the
design review and the integration notes for the chip team. `runs/` holds a record of each run that decided something,
`runs/runs.rst` the table of flow runs, and `signoff/pending` every open item with its figure (it is empty at
release 1.0).

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off. Only SIGNOFF PASS signs the design off.
- OpenROAD and OpenSTA
- Yosys (with its built-in `read_slang`)
- Verilator
- Icarus Verilog
- KLayout
- The IHP SG13G2 PDK in `$PDK_ROOT` and the ORFS platform files in `$FLOW_HOME`
