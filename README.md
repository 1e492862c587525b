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

![Routed layout, run 017](runs/layout.png)

The picture is made by `make layout-png` from the final database.

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports and registers), `physical.rst` (floorplan, pads,
grid, clocks), `integration.rst`, `verification.rst` and
`design_review.rst`.

## RTL freeze

The RTL is frozen from run 017 on. Its last change removed two constant
registers from the complex multiplier, which the sign-off RTL check called
for. The frozen RTL gives 29,831 standard cells of 454,110 um2 at
synthesis and 622,978 um2 of cells on the routed database, which is 52.4%
of the 1,188,583 um2 of rows. The core is an L of 1,708.32 by 1,708.56 um
with a notch of 512.64 by 514.08 um at its northeast corner, in a die of
2,411 by 2,411 um. After freeze an RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

The table gives each target against the latest measured figure, with the
run (under `runs/`) and commit that made it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slow corner | 8.695 ns, setup met | +0.223 ns at sign-off, every mode | 017 | b85a09b |
| Hold, fast corner | met | +0.022 ns at sign-off, every mode | 017 | b85a09b |
| Placed timing (ideal clocks) | WNS no worse than -0.43 ns | -0.013 ns | 017 | b85a09b |
| Utilization | 53% | 52.4% on the routed database | 017 | b85a09b |
| Standard cells | about 31,000 | 29,831 at synthesis | 017 | b85a09b |
| Block cycles | 7,200 (two butterflies) | 12,260 with one butterfly | 011 | 9f8bea4 |
| Power, workload | none | 104.90 mW | 017 | b85a09b |
| IR drop | 1.6% at the peak workload | 0.52% (6.3 mV) | 017 | b85a09b |
| Clock slew, typical | 150 ps | 94.9 ps | 017 | b85a09b |
| Decap share of free rows | 80% | 90.7% | 017 | b85a09b |
| Spare cells | 2%, every cell within 150 um | 2.11%, worst 143.2 um | 017 | b85a09b |
| Routing, antennas | clean | 0 violations, 0 antenna nets | 017 | b85a09b |
| LVS | clean | pass | 017 | b85a09b |
| DRC and density | clean | pass | 017 | b85a09b |
| Electrical limits | Liberty's | pass | 017 | b85a09b |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 10 runs pass, 99.4% lines, 98.7% branches, 29 of 30 and 18 of 20 | 017 | b85a09b |

`BUTTERFLIES` is 1: the flow's first synthesis gave 30,068 standard cells
with one butterfly and 42,728 with two, and one lies nearer the planned
31,000 (run 004). A block then takes about 12,300 cycles and the rated ADC
rate is 6 Msample/s. The locked limit of 7,200 block cycles is written for
two butterflies and stands as a pending item until it is reissued.

## State

Closed: specification, reference model and generated cases, full RTL
(frozen), the testbench with coverage and mutants in CI, the constraints
of the three modes, and the flow to a routed, filled and sealed GDS. The
whole sign-off run on the final layout of run 017 passed every check but
one: timing in every mode and corner, the electrical limits, DRC with
densities, LVS, IR drop, gate-level simulation, equivalence, the RTL check
and crossings. The project's netlist simulations (`make sim-scan`,
`sim-mbist`, `sim-reset`) and layout checks pass on that layout, and the
figures are recorded in `runs/signoff.csv`. The run's two failures were
pending rows under which nothing failed any more, and they are removed.
Open: the locked limit of 7,200 block cycles, written for two butterflies,
which is the one row of `signoff/pending`. The chip is not signed off.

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
generator, proves the statistics schedule and the multiplier constant,
runs the MBIST fault-injection bench (`make bench-faults`), runs `signoff
run signoff/skiff_baq.toml --only lock,design,bench,coverage,mutants`,
places the chip, holds the placed database to the floorplan, macro and
supply checks, and runs the early sign-off on it. `make signoff` rebuilds
everything to GDS and runs the whole sign-off with the project's layout
checks and netlist simulations.
