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
pins and TAP, and the same function.

| Part | Butterflies | Macros | Block budget, rated ADC rate | Die | State | Figures from |
|---|---|---|---|---|---|---|
| `skiff_baq` | 1 | 9 | 14,400 cycles, 6 Msample/s | 2,411 x 2,411 um | release 1.2, signed off | run 032 |
| `skiff_baq2` | 2 | 11 | 7,200 cycles, 12 Msample/s | 2,581 x 2,581 um | release 1.1, signed off | run 032 |

Software tells the parts apart by the IDCODE part number and version
together (`doc/interface.rst`, section 3.1): 0x15B4_0001 is `skiff_baq`
release 1.0, 0x25B4_0001 releases 1.1 and 1.2, and 0x15B4_2001 every
release of `skiff_baq2`. Release 1.2 of `skiff_baq` and release 1.1 of
`skiff_baq2` are base-layer revisions that keep the identity of the
releases before them, because the locked bench checks it, so software
cannot tell a revision from the release before it (`doc/integration.rst`,
section 8.6).

![Routed layout, run 032](runs/layout.png)

The picture is made by `make layout-png` from the release 1.2 database of
run 032, which was built by `make signoff` from a clean clone.

The specification is in `doc/` (reStructuredText): `specification.rst`,
`interface.rst` (ports and registers), `physical.rst` (floorplan, pads,
grid, clocks), `integration.rst` (board, test and hand-off),
`verification.rst` and `design_review.rst`. The pinouts are
`doc/pinout/skiff_baq_pinout.csv` and `doc/pinout/skiff_baq2_pinout.csv`.

## Targets and results of skiff_baq

The table gives each target against the figure measured on the layout of
record, release 1.2. Every figure comes from run 032 (`runs/032.rst`), a
clean-clone `make signoff SIGNOFF_ARGS=--record` of both parts.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner | 8.695 ns, setup met in every mode | +0.175 ns at sign-off |
| Hold, fast corner | met in every mode | +0.024 ns at sign-off |
| Block cycles | at most 14,400 (one butterfly) | 12,260 |
| Pass latency | 12 in each field of PASS_LATENCY | 12 |
| Die area | at most 5,813,000 um2 | 5,812,921 um2 (2,411 x 2,411 um) |
| Utilization | 53% | 53.18% on the routed database |
| Standard cells | about 31,000 | 30,613 at synthesis, by sign-off's count |
| Power, workload | none | 104.27 mW |
| IR drop | 1.6% at the peak workload | 0.49% (5.9 mV) |
| Clock slew, typical | 150 ps | 111.1 ps |
| Decap share of free rows | 80% | 90.4% |
| Spare cells | 2%, every cell within 150 um | 2.12%, worst 128.5 um |
| Routing, antennas | clean | 0 violations, 0 antenna nets |
| LVS | clean | pass |
| DRC and density | clean | sign-off: pass; the kit's full decks: TV2.a and TV2.b in the core supply pads (DR-43, open) |
| Electrical limits | Liberty's | pass |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass, 99.4% lines, 98.7% branches, 29 of 30 and 17 of 20 |
| Scan, MBIST, reset on the final netlist | pass | 8 chains of 593 and 594, a stuck bit in each of the 9 macros sets its own FAIL bit, four-state reset pass |
| Pads | 68, interface sides and order | pass |

`BUTTERFLIES` is 1: the flow's first synthesis gave 30,068 standard cells
with one butterfly and 42,728 with two, and one lies nearer the planned
31,000 (run 004). A block then takes about 12,300 cycles, the rated ADC
rate is 6 Msample/s, and the ADC interface stays timed at 12 MHz.

## skiff_baq2

Release 1.1 of `skiff_baq2` (IDCODE 0x15B4_2001) is signed off by run 032,
the same `make signoff SIGNOFF_ARGS=--record` of both parts, which built
it from synthesis to a filled and sealed GDS, gave SIGNOFF PASS with
`signoff/pending` empty, wrote its row of `runs/signoff.csv`, and ran
every own check of the part. Its targets, from
`signoff/skiff_baq2.limits.toml` and the specification (section 10), stand
as follows.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block cycles | at most 7,200, ADC at 12 MHz | 6,628 | 032 |
| Pass latency | 12 in each field of PASS_LATENCY | 12 | 032 |
| Standard cells | plan 43,000, ceiling 86,000 | 43,407 at synthesis | 032 |
| Die area (goal) | at most 6,662,000 um2 | 6,661,561 um2 | 032 |
| Testbench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs, 99.4% lines, 98.7% branches, 28 of 30 and 17 of 20 | 032 |
| Core clock, every mode and corner | setup and hold met | setup +0.166 ns (slow), hold +0.042 ns (fast) | 032 |
| Clock slew | 150 ps | 105.8 ps slow, 67.8 ps typical, 45.1 ps fast, every mode | 032 |
| Utilization | 53% on the routed database | 53.57% | 032 |
| Routing, antennas, LVS | clean | 0 violations, pass, pass; the strict antenna deck: one gate at 267 against 200 (DR-44, open) | 032 |
| DRC and density | clean | sign-off: no marker, every density window 1.5 points inside its rule; the kit's full decks: TV2.a and TV2.b in the core supply pads (DR-43, open) | 032 |
| IR drop, power | 1.6%, plan about 150 mW | 0.69%, 139.72 mW | 032 |
| Decap, spares | 80%, 2% within 150 um | 90.2%; 2.35%, within 122.4 um | 032 |
| Scan, MBIST, reset on the final netlist | pass | 8 chains of 762 and 763 at 25 MHz, a stuck bit in each of the 11 macros sets its own FAIL bit, four-state reset pass | 032 |
| Pads, floorplan | 68 pads in order, 30% notch | pass, 20 of 20 | 032 |

`make full-2` builds the part from an empty build folder to GDS in
`build/skiff_baq2/flow` at 8 threads (`flow/skiff_baq2/config.mk`, targets
in `mk/skiff_baq2.mk`), writes and checks its hand-off views (`make
views-2`, `make views-check-2`), then runs `signoff run
signoff/skiff_baq2.toml` and every own check of the part
(`mk/skiff_baq2_checks.mk`), and fails after all have run if any failed.
The physical description gives the derivation of its outline, its clock
tree, its spare share and its density fill (`doc/physical.rst`, section
13).

Open for the part, as plan figures or unrun checks: the clock lead of five
macros on the routed tree (bank 3 0.31 ns, replica 1 0.36 ns, replica 0
0.37 ns, bank 2 0.38 ns and the twiddle table 0.41 ns against the plan's
0.5 ± 0.07 ns, DR-32), a place of its own for the coder and a tighter
binding of the second butterfly (DR-34), and the filler width and space
rules of the kit's full deck, which were not run (DR-40). The part's
release digest is `release/skiff_baq2-1.1.sha256` (`make
views-digest-check-2`).

## State

Release 1.2 of `skiff_baq` and release 1.1 of `skiff_baq2` are one
base-layer revision of the RTL of both parts. It mends four defects that
the locked bench checks: the statistics count of a line that starts while
a block of the same parity is in flight (DR-41), the order of FAIL and
DONE at the end of an MBIST run (DR-42), the refusal of a replica word at
the load-start edge of a line's last block (DR-25), and the MBIST mask
after a TAP reset in the start (CR-8). The host rules that stood for the
last two are withdrawn. Run 032, a `make signoff SIGNOFF_ARGS=--record`
of both parts from a clean clone on an empty build folder
(`runs/032.rst`), laid both parts out from synthesis, gave SIGNOFF PASS
for each with `signoff/pending` empty, wrote their rows of
`runs/signoff.csv`, and every own check of each part passed. The part's
view step failed in the run, because the rule `FORCE` had left the
Makefile with the release source step (commit 7cd55f6). It passed on the
same build once commit 252356e declared the rule, and `make signoff`
itself ended with status 2 for that step (`runs/032.rst`). `make
release` then passed the release bars of both parts on the same build
(SIGNOFF PASS, 29 checks each, with their records).

The kit's full decks find TV2.a and TV2.b in the core supply pads and
bond pads of both releases, and the kit's antenna deck with a diode
counted only from the metal that joins it finds the gate behind
`B_ADDR[4]` of bank 2 of `skiff_baq2` at 267 against 200. Sign-off judges
neither: it reads the kit's pad cells as black boxes, leaves the extra
rules out of a release of this size, and its antenna check does not see
the wire inside a macro. The flow now mends both (DR-43, DR-44): no grid
via inside a pad cell (`flow/pdn_post.tcl`), and SRAM LEF copies whose
gate areas carry the macro's own wire (`scripts/sram_lef.py`). Two own
checks of each part's final GDS join `make signoff`: `check-kit-drc`
runs the kit's `ihp-sg13g2.drc` and `sg13g2_maximal.drc` on windows
around the pads and corner cells, and `check-antenna-strict` runs the
strict antenna deck on the whole GDS (`doc/physical.rst`, sections 9.1
and 11). Run 033 (`runs/033.rst`) laid `skiff_baq` out with the mends,
where the strict antenna deck finds no marker and every other own layout
check passes, but it did not reach sign-off and `skiff_baq2` did not
reach a GDS: the first run of the new window target emptied the kit's DRC
deck folder on that machine, through a clash of make variable names that
commit a43fac0 mends. The decks are still absent from that machine. Run
034 (`runs/034.rst`) found with an own check of the whole GDS
(`check-antenna-cumulative`, the rules' cumulative ratios with the macros'
own metal) two cell inputs of `skiff_baq2` at 200.6 and 200.0, where the
flow's check leaves out the cell's own Metal1 pin, and `B_ADDR[4]` of bank
2 at 110.8. A new antenna stage after the last ECO round
(`flow/antenna_eco.tcl`) gives a diode to each input within 2% of the
limit with that pin counted. `check-platform-drc` runs the flow platform's
copy of the kit's maximal deck on the pad windows where the kit's decks
cannot be read; it is not part of `make signoff`. Releases 1.2 and 1.1
therefore stay the releases of record, with both faults open, until a
layout with the mends is signed off on a machine that has the kit's
decks.

`make signoff` runs both parts side by side, each flow at its pinned 8
threads: `signoff-1` builds `skiff_baq` from synthesis through its views,
`signoff run signoff/skiff_baq.toml` and its own checks, and `signoff-2`
does the same for `skiff_baq2`. `make release` runs the release bars of
both. Each fails at the end if one of its steps failed.

Open, and listed in the documents:
- the TopVia2 faults of both releases and the antenna fault of
  `skiff_baq2` (DR-43, DR-44), mended in the flow and not yet in a
  signed-off layout;
- release 1.2 and release 1.1 keep the IDCODE of the releases before them,
  so software cannot tell a revision from its predecessor;
- the `outbuf` fail-flag mutant survives the sign-off mutation check, which
  cannot force inside the chip; `make bench-faults` catches it;
- the output buffer's stall and space gate are never reached by the bench;
- PASS_LATENCY reads 12 in each field, and the locked bench checks it only
  against the bound 1 to 12;
- the FAIL and DONE assertions check the order of the two in simulation,
  which models neither skew nor metastability (DR-42);
- the part's board timing slacks and view-model slacks in the
  integration notes (sections 10.4 and 9.2) are figures of its first
  layout (run 027), not read again on run 032.

## Earlier releases

Release 1.0 of `skiff_baq` (run 020) was laid out from its own sources,
and release 1.1 (run 021) is a metal-only change of ten spare gates on the
release 1.0 layout. Release 1.0 of `skiff_baq2` was laid out from the RTL
of release 1.1 (run 031). Their steps stay in the tree outside the build
and CI: `mk/eco.mk`, `eco/` with the reference digests of both releases of
`skiff_baq`, `scripts/release_sources.sh`, `scripts/check_base.py`,
`scripts/check_xor.py` and `signoff/skiff_baq_1_1.toml`. They run with
the Makefile of commit 6b0e85e, where `make signoff` rebuilds release 1.0
of `skiff_baq`, matches it to its digests, draws the metal-only change of
release 1.1, matches that to its digests and signs it off, and builds
release 1.0 of `skiff_baq2`. Run 031 (`runs/031.rst`) did so from a clean
clone. The release digest of `skiff_baq2` 1.0 is
`release/skiff_baq2-1.0.sha256`.

## Hand-off views

The hand-off consists of the views below, written from the release 1.2
database. They are built into the build folder and not committed, except
the pinout. `release/skiff_baq-1.2.sha256` holds the digests of every view,
the final database and DEF, and the tool versions of run 032 (`make
views-digest-check`). The views of `skiff_baq2` are listed in the
integration notes (section 9.2), with their digest in
`release/skiff_baq2-1.1.sha256` (`make views-digest-check-2`).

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
floorplan check and its failing demonstration run on its placement. A
clean clone of commit d5f1c4a passed `.ci/run` with an empty HOME in
73 min, run at low priority on a machine that ran both flows of run 033
at the same time (17 min 38 s for commit ce0b286 in run 032). Later
commits of run 033 change recipes of layout checks and documents only.
`make signoff` builds both parts to GDS side by side from synthesis,
writes and checks their hand-off views, and runs the whole sign-off of
both with the project's layout checks and netlist simulations. `make
release` runs the release bars of both parts on the same build. Run 032
took 4 h 26 min from an empty build folder.
