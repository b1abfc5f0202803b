# Hauyne-DPC

Hauyne-DPC is the defect patch capture buffer of a wafer-inspection chip. It takes the difference image of one sensor tap,
finds the connected regions of pixels above a threshold, and sends a 16 x 16 pixel patch around the centroid of each small
region to the DMA engine. It is one flat block in IHP SG13G2 at 117.6 MHz (8.5 ns) with 16 SRAM macros and about 31,000
instances. The chip carries four copies.

Layout picture: doc/layout.png (not committed yet).

## Targets and results

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup and hold in every mode at the slow and fast corners | 8.5 ns | not measured yet |
| Static IR drop per rail at 1.25 times the power-virus power | 2% (1.6% at the simulated power) | not measured yet |
| Clock insertion delay | at most 3.0 ns | not measured yet |
| Clock skew | at most 0.6 ns | not measured yet |
| Hold buffers | under 10% of cell area | not measured yet |
| Utilization at RTL freeze | 52% | not measured yet |
| Patches a line time, sustained workload | at least 15 | not measured yet |
| Cycles a patch, sustained workload | at most 33 | not measured yet |
| Memory BIST in simulation of the final netlist | passes | not measured yet |

The design is not signed off yet.

## Running the tests

```
make ci
```

## Documents

The specification is in `doc/`: the plan (with floorplan and clocking), the port interface, the design review and the
integration notes.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off
- OpenROAD
- Yosys
- Verilator
- Icarus Verilog
- KLayout
- The IHP SG13G2 PDK in `$PDK_ROOT`
