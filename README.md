# Skiff-BAQ

Skiff-BAQ is the range-compression and block-adaptive quantizer chip of a
small-satellite SAR receiver channel, in IHP SG13G2. Complex 12-bit ADC
samples are cut into 1,024-sample overlap-save blocks, transformed by a
memory-based FFT, multiplied by a loaded replica spectrum, transformed back,
coded to 3-bit I and Q against block-adaptive thresholds, and sent over an
8-bit forwarded-clock link. SPI loads the configuration and tables, and a
JTAG TAP runs the memory BIST. The core clock is 115 MHz. The chip has 68
pads, 9 SRAM macros and an L-shaped core that leaves the northeast corner to
an analog monitor group.

![Routed layout, run 015](runs/layout.png)

The picture is made by `make layout-png` from the final database.

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports and registers), `physical.rst` (floorplan, pads,
grid, clocks), `integration.rst`, `verification.rst` and
`design_review.rst`.

## Targets and results

The table gives each target against the latest measured figure, with the
run (under `runs/`) and commit that made it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slow corner | 8.695 ns, setup met | WNS -0.621 ns on 3 BIST compare endpoints (sign-off parasitics) | 015 | ba29ec8 |
| Hold, fast corner | met | -0.005 ns on 2 replica data inputs | 015 | ba29ec8 |
| Placed timing (ideal clocks) | WNS no worse than -0.43 ns | +0.838 ns | 007 | a190a99 |
| Utilization | 53% | 52.3% on the routed database | 015 | ba29ec8 |
| Standard cells | about 31,000 | 30,070 at synthesis | 013 | 4838156 |
| Block cycles | 7,200 (two butterflies) | 12,260 with one butterfly | 011 | 9f8bea4 |
| Power, workload | none | 105.2 mW | 013 | 4838156 |
| IR drop | 1.6% at the peak workload | 0.61% | 013 | 4838156 |
| Clock slew, typical | 150 ps | 125.6 ps | 015 | ba29ec8 |
| Decap share of free rows | 80% | 90.7% | 015 | ba29ec8 |
| Spare cells | 2%, every cell within 150 um | 2.09%, worst 139.6 um | 015 | ba29ec8 |
| Routing, antennas | clean | 0 violations, 0 antenna nets | 015 | ba29ec8 |
| LVS | clean | pass on the layout of run 010 | 013 | 4838156 |
| DRC and density | clean | one Metal3 window density marker | 015 | ba29ec8 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 9 runs pass, 99.3% lines, 98.7% branches, 28 of 30 and 16 of 20 | 011, 013 | 9f8bea4 |

`BUTTERFLIES` is 1: the flow's first synthesis gave 30,068 standard cells
with one butterfly and 42,728 with two, and one lies nearer the planned
31,000 (run 004). A block then takes about 12,300 cycles and the rated ADC
rate is 6 Msample/s. The locked limit of 7,200 block cycles is written for
two butterflies and stands as a pending item until it is reissued.

## State

Closed: specification, reference model and generated cases, full RTL, the
testbench with coverage and mutants in CI, the constraints of the three
modes, and the flow to a routed, filled and sealed GDS rebuilt from the
current RTL (run 015). A first whole sign-off run was made on the previous
layout (run 013). Open: the items of `signoff/pending`, above all setup and
hold at sign-off after the route ECO, the electrical limits and one Metal3
density window, and a whole sign-off run on the rebuilt layout. Not run on
the rebuilt layout: LVS and the project's netlist simulations (`make
sim-scan`, `sim-mbist`, `sim-reset`), which passed on the placed netlist
(scan shift with the reset bypass patched in) and, for the four-state reset,
on the RTL. The chip is not signed off.

## Tools

The repository needs the machine's OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT`, Python 3.11, and the sign-off command
`signoff`, which is the project's sign-off. Only a SIGNOFF PASS from it is
signed off.

## Test

```
make test
```

It runs the model's own tests, checks the committed cases against the
generator, runs `signoff run signoff/skiff_baq.toml --only
lock,design,bench,coverage,mutants`, places the chip, holds the placed database to
the floorplan, macro and supply checks, and runs the early sign-off on it.
`make signoff` rebuilds everything to GDS and runs the whole sign-off.
