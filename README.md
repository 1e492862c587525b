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

![Placed layout, run 007](runs/layout.png)

The picture is made by `make layout-picture` from the placed database.

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports and registers), `physical.rst` (floorplan, pads,
grid, clocks), `integration.rst`, `verification.rst` and
`design_review.rst`.

## Targets and results

The table gives each target against the latest measured figure, with the
run (under `runs/`) and commit that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.695 ns | setup WNS +0.838 ns at detailed placement, ideal clocks | 007 |
| Hold, fast corner | no violation | -0.641 ns before the clock tree (not repaired yet) | 007 |
| Utilization | 53% | 53.3% | 007 |
| Standard cells | about 31,000 | 30,068 at synthesis, 34,036 placed | 004, 007 |
| Block cycles | 7,200 (two butterflies) | about 12,300 with one butterfly; see below | 004 |
| Global routing overflow | none | 52 | 007 |
| IR drop | 1.6% at the peak workload | not measured yet | |
| DRC, LVS, antennas, density | clean | not run yet | |

`BUTTERFLIES` is 1: the flow's first synthesis gave 30,068 standard cells
with one butterfly and 42,728 with two, and one lies nearer the planned
31,000 (run 004). A block then takes about 12,300 cycles and the rated ADC
rate is 6 Msample/s. The locked limit of 7,200 block cycles is written for
two butterflies and stands as a pending item until it is reissued.

## State

Closed: specification, reference model and generated cases, full RTL, the
constraints of the three modes, and the flow through detailed placement on
the designed floorplan. Open: the clock tree, routing, GDS and the whole
sign-off, the scan shift and MBIST simulations on the final netlist, and the
items of `signoff/pending`. The chip is not signed off.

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
