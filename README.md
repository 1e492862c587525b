# Skiff-BAQ

Skiff-BAQ is the range-compression and block-adaptive quantizer chip of a
small-satellite SAR receiver channel, in IHP SG13G2. Complex 12-bit ADC
samples are cut into 1,024-sample overlap-save blocks, transformed by a
memory-based FFT, multiplied by a loaded replica spectrum, transformed back,
coded to 3-bit I and Q against block-adaptive thresholds, and sent over an
8-bit forwarded-clock link. Each frame carries its configuration and the
scale of every BAQ block with the codes. SPI loads the configuration and
tables, and a JTAG TAP runs the memory BIST. The core clock is 115 MHz. The
chip has 68 pads, 9 SRAM macros and an L-shaped core that leaves the
northeast corner to an analog monitor group.

## Parts

Two pin-compatible parts are built from the one RTL in `rtl/`. They have
the same pads, names, sides and order, register map, clocks, modes, scan
pins and TAP, and the function of release 1.1.

| Part | Butterflies | Macros | Block budget, rated ADC rate | Die | State | Figures from |
|---|---|---|---|---|---|---|
| `skiff_baq` | 1 | 9 | 14,720 cycles, 6 Msample/s | 2,411 x 2,411 um | release 1.1, signed off | run 021, builds rechecked in runs 023, 026 and 031 |
| `skiff_baq2` | 2 | 11 | 7,200 cycles, 12 Msample/s | 2,581 x 2,581 um | release 1.0, signed off, RTL frozen at 440bbc4 | run 031 |

Software tells them apart by the IDCODE part number and version together
(`doc/interface.rst`, section 3.1): 0x15B4_0001 is `skiff_baq` release 1.0,
0x25B4_0001 release 1.1, and 0x15B4_2001 the first `skiff_baq2`.

![Routed layout, run 021](runs/layout.png)

The picture is made by `make layout-png` from the release 1.1 database of
run 021, which was built by `make signoff` from a clean checkout.

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports and registers), `physical.rst` (floorplan, pads,
grid, clocks), `integration.rst` (board, test and hand-off),
`verification.rst` and `design_review.rst`. The pinouts are
`doc/pinout/skiff_baq_pinout.csv` and `doc/pinout/skiff_baq2_pinout.csv`.

## Targets and results of skiff_baq

The table gives each target against the figure measured on the layout of
record, release 1.1. Every figure comes from run 021 (`runs/021.rst`), a
clean-checkout `make signoff` of release 1.1, unless its row names another
run. Release 1.0 figures are those of run 020.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner | 8.695 ns, setup met in every mode | +0.134 ns at sign-off |
| Hold, fast corner | met in every mode | +0.021 ns at sign-off |
| Block cycles | at most 14,400 (one butterfly) | 12,260 |
| Die area | at most 5,813,000 um2 | 5,812,921 um2 (2,411 x 2,411 um) |
| Utilization | 53% | 53.02% on the routed database |
| Standard cells | about 31,000 | 30,351 in the synthesis of the 1.1 RTL, by sign-off's count (30,286 for 1.0, run 020); the layout keeps the 1.0 cells |
| Power, workload | none | 104.68 mW |
| IR drop | 1.6% at the peak workload | 0.45% (5.4 mV) |
| Clock slew, typical | 150 ps | 84.3 ps |
| Decap share of free rows | 80% | 90.4% |
| Spare cells | 2%, every cell within 150 um | 2.09% unused after the change, worst 141.8 um |
| Routing, antennas | clean | 0 violations, 0 antenna nets |
| LVS | clean | pass |
| DRC and density | clean | pass |
| Electrical limits | Liberty's | pass |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass, 99.4% lines, 98.7% branches, 29 of 30 and 17 of 20 |
| Scan, MBIST, reset on the final netlist | pass | 8 chains of 592 and 593, a stuck bit in each of the 9 macros sets its own FAIL bit, four-state reset pass |
| Pads | 68, interface sides and order | pass |

`BUTTERFLIES` is 1: the flow's first synthesis gave 30,068 standard cells
with one butterfly and 42,728 with two, and one lies nearer the planned
31,000 (run 004). A block then takes about 12,300 cycles, the rated ADC
rate is 6 Msample/s, and the ADC interface stays timed at 12 MHz.

## skiff_baq2

Release 1.0 of `skiff_baq2` (IDCODE 0x15B4_2001) is signed off. Run 031,
a `make signoff SIGNOFF_ARGS=--record` of both parts from a clean clone on
an empty build folder (`runs/031.rst`), built it from synthesis to a filled
and sealed GDS, gave SIGNOFF PASS with `signoff/pending` empty, wrote its
row of `runs/signoff.csv`, and every own check of the part passed. `make
release` then passed the release bars of both parts on the same build
(SIGNOFF PASS, 29 checks for the part with its record). Its
final database and netlist are byte for byte those of run 029, the closure
run that preceded it (`runs/029.rst`). Its RTL is frozen at commit
440bbc4, and its flow files are those of commit f592fd7. Its targets, from
`signoff/skiff_baq2.limits.toml` and the specification (section 10), stand
as follows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block cycles | at most 7,200, ADC at 12 MHz | 6,628 | 024, 031 |
| Pass latency | at most 12 | 12 | 024, 031 |
| Standard cells | plan 43,000, ceiling 86,000 | 42,934 at synthesis | 031 |
| Die area (goal) | at most 6,662,000 um2 | 6,661,560 um2 | 031 |
| Testbench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs, 99.4% lines, 98.7% branches, 28 of 30 and 17 of 20 | 024, 031 |
| Core clock, every mode and corner | setup and hold met | setup +0.191 ns (slow), hold +0.040 ns (fast) | 031 |
| Clock slew | 150 ps | 149.4 ps slow, 98.3 ps typical, 72.0 ps fast, every mode | 031 |
| Utilization | 53% on the routed database | 53.39% | 031 |
| Routing, antennas, LVS | clean | 0 violations, pass, pass | 031 |
| DRC and density | clean | no marker; every density window 1.5 points inside its rule | 031 |
| IR drop, power | 1.6%, plan about 150 mW | 0.72%, 139.7 mW | 031 |
| Decap, spares | 80%, 2% within 150 um | 90.4%; 2.38%, within 123.9 um | 031 |
| Scan, MBIST, reset on the final netlist | pass | 8 chains of 761 and 762 at 25 MHz, a stuck bit in each of the 11 macros sets its own FAIL bit, four-state reset pass | 031 |
| Pads, floorplan | 68 pads in order, 30% notch | pass, 20 of 20 | 031 |

`make full-2` builds the part from an empty build folder to GDS in
`build/skiff_baq2/flow` at 8 threads (`flow/skiff_baq2/config.mk`, targets
in `mk/skiff_baq2.mk`), writes and checks its hand-off views (`make
views-2`, `make views-check-2`), then runs `signoff run
signoff/skiff_baq2.toml` and every own check of the part
(`mk/skiff_baq2_checks.mk`), and fails after all have run if any failed.
The physical description gives the derivation of its outline, its clock
tree, its spare share and its density fill (`doc/physical.rst`, section
13).

The closure run 029 gave SIGNOFF FAIL only because the three density rows
of run 027 were still pending and its DRC found no marker; the rows were
removed (commit 00a1758) before run 031's sign-off. Open for the part, as
plan figures or unrun checks: the clock lead of the two replica macros
(0.28 and 0.36 ns on the routed tree against the plan's 0.5 ns, DR-32), a
place of its own for the coder and a tighter binding of the second
butterfly (DR-34), and the filler width and space rules of the kit's full
deck, which were not run (DR-40). The register clock slew at the slow
corner is 0.6 ps inside its limit. The part's release digest is
`release/skiff_baq2-1.0.sha256` (`make views-digest-check-2`).

## State

Release 1.1 of `skiff_baq` is signed off. Run 021, a `make signoff` from a clean checkout,
rebuilt the release 1.0 base, matched it to the reference digests, drew the
metal-only change and gave SIGNOFF PASS at `skiff_baq` with
`signoff/pending` empty, and every script of the project passed on its
database and netlist. `make release` passed the release bars on the same
build (31 checks, SIGNOFF PASS; the kit's extra DRC rules are left out of a
release of over 10,000 cells). Its figures are in `runs/signoff.csv`.

The RTL was frozen at run 017. Two changes followed for findings of the
plan's second review (DR-17 to DR-19 in `doc/design_review.rst`), reviewed
before their RTL (CR-1 to CR-14), and release 1.0 was built from synthesis
with them. Release 1.1 is a metal-only change on that layout, reviewed as
planned (DR-20 to DR-25).

Release 1.0 of `skiff_baq2` is signed off by run 031, the same `make
signoff` of both parts from a clean clone, which passed again every step
of release 1.1 of `skiff_baq` (35 and 62 digests, SIGNOFF PASS, every
script). `signoff/pending` is empty.

`make signoff` now runs both parts side by side, each flow at its pinned
8 threads: `signoff-1` builds and signs off release 1.1 of `skiff_baq` as
listed below, and `signoff-2` builds `skiff_baq2` from an empty folder
through its views, sign-off and own checks. `make release` runs the release
bars of both. Each fails at the end if one of its steps failed.

Open, and listed in the documents:
- a `jtag_trst_n` pulse that falls between the first and second `clk`
  edge of an MBIST start gives a run with no macro selected, which ends
  with DONE and no FAIL bit (CR-8). The host reads SELECT back after DONE
  (`doc/integration.rst`, section 8.3). A fix needs the base layers;
- a replica write that lands on the load-start edge of a line's last
  block, after REPLICA_SELECT moved away from that replica, is accepted and
  changes that block's coding (DR-25). The host must not write the running
  line's replica. A fix needs the base layers;
- the `outbuf` fail-flag mutant survives the sign-off mutation check, which
  cannot force inside the chip; `make bench-faults` catches it;
- the output buffer's stall and space gate are never reached by the bench;
- ECO rounds 3 to 5 of the 1.0 flow each reroute one to three cells while
  they repair toward their 0.15 ns setup margin, without moving the worst
  slack;
- the sources of release 1.1 keep the RTL check `ring_read_first` that
  failed when a soft reset cut a block load (DR-30). `rtl/` holds the
  corrected check, which the next base-layer revision takes.

## Release 1.1

Release 1.1 changes one function and the identity, in metal only:

- a BIST run that selects the statistics macro clears the statistics
  counts and the previous-line count, as a soft reset does, so the first
  line after the run is coded from its own sums only. A run without it
  keeps the counts. On release 1.0 the host must follow such a run with a
  soft reset;
- IDCODE reads 0x25B4_0001 (version 2) where release 1.0 reads 0x15B4_0001.

`rtl/` is the one source of both parts. The release builds take the files
that `eco/rtl-1.1.sha256` names and reverse `eco/skiff_baq2.patch`, the
edits of `skiff_baq2` to those files, to give the 1.1 sources, checked
against their digests (`scripts/release_sources.sh`). `make signoff-1`,
the first half of `make signoff`, builds release 1.1 in these steps, each a
make target:

1. The release 1.0 layout is rebuilt from synthesis on the 1.0 sources,
   which `eco/release-1.1.patch` gives back from the 1.1 sources, again
   checked against their digests. The flow is pinned to 8 threads.
2. `make base-check` compares the rebuilt final DEF, netlist and 32 GDS
   layers with `eco/base-1.0.sha256`, the digests of the release 1.0 build
   of record, and stops the build on any difference.
3. `make eco-1.1` reconnects ten spare gates (`eco/patch.py`), routes the
   33 changed nets alone with every other net held (`eco/route.py`), and
   streams and fills the GDS, copying every layer outside Metal1 to Metal5
   from release 1.0 (`eco/gds.py`).
4. `make synth-1.1` synthesises the 1.1 sources, the netlist that the
   patched database is proved equal to.
5. `make eco-check` compares the 1.1 final DEF, netlist and every GDS layer
   with `eco/release-1.1.sha256`, the digests of run 021.
6. The views, `signoff run signoff/skiff_baq_1_1.toml` (with a `[frozen]`
   table against the 1.0 database), the layout checks including `make
   check-xor`, and the netlist simulations run on the patched database.

`make release` then runs the release bars on it. Release 1.1 is run 021
(`runs/021.rst`). Run 023 (`runs/023.rst`) rebuilt both releases from a
clean checkout after the changes for `skiff_baq2`, matched all 35 digests
of release 1.0 and all 62 of release 1.1, and gave SIGNOFF PASS again for
release 1.1 (30 checks). The physical description (`doc/physical.rst`, section
12) gives the change in full.

## Release 1.0

Release 1.0 is built from run 020, a clean checkout of commit e1edf37 into
an empty build folder, where `make signoff SIGNOFF_ARGS=--record` built the
chip to GDS, wrote the hand-off views, ran the whole sign-off and the
project's own checks, and `make release` (`signoff run
signoff/skiff_baq.toml --release`) then passed the release bars (30
checks, SIGNOFF PASS; the kit's extra DRC rules are left out of a release
of over 10,000 cells). Its record is `runs/020.rst`.

From this repository, `make base-check` rebuilds the release 1.0 layout
from committed files and checks it against the reference digests, which is
how release 1.0 is built today; run 021 did so. Its sign-off configuration
is `signoff/skiff_baq.toml`, whose RTL check now reads the 1.1 sources, so a
whole sign-off of release 1.0 needs a checkout of commit e1edf37.

## Hand-off views

The hand-off consists of the views below, written from the release 1.1
database. They are built into the build folder and not committed, except
the pinout.

| View | Files in `build/views/` | Make target |
|---|---|---|
| Merged GDS with pad ring, seal ring and fill | `skiff_baq.gds` | `views` |
| LEF abstract | `skiff_baq.lef` | `views` |
| Liberty models, functional mode | `skiff_baq_slow_1p08V_125C.lib`, `skiff_baq_typ_1p20V_25C.lib`, `skiff_baq_fast_1p32V_m40C.lib` | `views` |
| Netlists | `skiff_baq.v` (no supplies), `skiff_baq_pg.v` (supplies) | `views` |
| Parasitics | `skiff_baq_<corner>.spef` at the three corners | `views` |
| Constraints as signed off | `skiff_baq_func.sdc`, `skiff_baq_shift.sdc`, `skiff_baq_bist.sdc` | `views` |
| Scan description (STIL) | `skiff_baq_scan.stil` | `scan-description` |
| Pinout | `skiff_baq_pinout.csv`, committed in `doc/pinout/` | `pinout` |

`make views-check` holds the ports of the LEF, each Liberty model, the
netlist and the pinout to each other. The Liberty models are written one
corner a session without the board's driving cell. Their SRAM timing rests
on the kit's abstract Liberty views, the analog pads carry no arcs, and the
link is timed from `clk` because `link_clk` has no usable arc in them.
The slow and fast parasitics scale the nominal extraction's capacitance by
1.12 and 0.88. The integration notes (`doc/integration.rst`, sections 7 to
9) give the scan and BIST procedures and the views in full.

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

It proves the statistics schedule and the multiplier constant, and then
runs both parts side by side. For each part it runs the model's own tests,
checks the committed cases against the generator, runs the MBIST
fault-injection bench (`make bench-faults`), runs `signoff run
signoff/<part>.toml --only lock,design,bench,coverage,mutants`, places the
part, holds the placed database to the macro, supply and floorplan checks,
and runs the early sign-off on it.
The name patterns of the flow and scripts are then counted on both parts'
netlists (`make check-names-2`, with its failing demonstration), and the
pinout of `skiff_baq2` is checked against `skiff_baq`'s. The part's
floorplan check and its failing demonstration run on its placement. A clean
checkout of commit fb5f6b9 passed `.ci/run` in 19 min 15 s on a machine
shared with run 027, and its placement of `skiff_baq2` was byte-identical
to run 027's. A clean checkout of c5aaa33, with the records of run 029,
passed in 16 min 42 s on a machine shared with the sign-off of run 031,
and one of 562c33a in 25 min 53 s beside its release bars.
`make signoff` rebuilds both parts to GDS side by side, writes and checks
their hand-off views, and runs the whole sign-off of release 1.1 and of
`skiff_baq2` with the project's layout checks and netlist simulations. Run
031 took 3 h 38 min from an empty build folder. `make release` runs the
release bars of both parts on the same build.
