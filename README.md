# Hauyne-DPC

Hauyne-DPC is the defect patch capture buffer of a wafer-inspection chip. It takes the difference image of one sensor tap,
finds the 8-connected regions of pixels above a threshold, and sends a 16 x 16 pixel patch around the centroid of each
region of at most 8 lines to the DMA engine. It is one flat block in IHP SG13G2 at 117.6 MHz (8.5 ns) with 16 SRAM
macros. The chip carries four copies.

![Placed layout](doc/layout.png)

The picture is the placed design: the L-shaped outline with the deserializer's notch at the north-east, the twelve ring
macros in six facing pairs along the west edge with their channels and the mid-height corridor, and the run-buffer and
record macros in the south-east. `make doc/layout.png` draws it from the placed database.

The design is not signed off. It has been taken through placement and a first clock tree. Routing, the GDS and the full
`signoff` run have not been made yet, so no sign-off figure exists for timing at both corners, IR drop, DRC or LVS.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, placed (ideal clocks, OCV, uncertainty, scan flops) | WNS no worse than -0.43 ns at placement | WNS 0.00 ns (worst slack +0.06 ns), TNS 0.00 ns after setup repair | placement at 2,901 x 3,009 um, commit c142e72 |
| Setup and hold in every mode at the slow and fast corners | met | not measured by sign-off; the flow's own estimate after its clock tree is WNS 0.00 ns for setup and hold at the slow and fast corners (func constraints, placement parasitics) | flow `cts` stage, commit c142e72 |
| Static IR drop per rail at 1.25 times the power-virus power | 2% (1.6% at the simulated power) | not measured | |
| Clock insertion delay / skew | 3.0 ns / 0.6 ns | missed on the first clock tree: clk_core insertion 1.39 to 3.89 ns, skew 2.51 ns (tree builder's report, placement parasitics; the project's own skew script is not written yet) | `runs/clock_tree.rst` |
| Hold buffers | under 10% of cell area | 0.9% on the first clock tree (778 cells, 12,704 um2; flow estimate, not the project's script) | `runs/clock_tree.rst` |
| Utilization of the L-shaped core | 52% | 52.0% (3,336,026 of 6,420,842 um2), check_floorplan | placement at 2,901 x 3,009 um, commit c142e72 |
| Patches a line time, sustained workload | at least 15 | 15 | `+test=sustained`, signoff bench check |
| Cycles a patch, sustained workload | at most 33 | 33 | `+test=sustained`, signoff bench check |
| Cells after synthesis (buffers and ties aside) | at most 93,000 (1.5 x 62,000) | 52,299 (plan: about 31,000) | CI run, `runs/synth_labels.rst` |
| Memory BIST in simulation of the final netlist | passes | passes in RTL simulation only (`+test=bist`); no final netlist yet | |
| Testbench runs on the RTL | all pass | 12 of 12 runs pass (17.7 s) | `tests/run_bench.sh` |
| Line and branch coverage | 90% | passes (3 of 3 items) | signoff coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (open, listed), control draw passes | signoff mutants check |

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
