# Layout check inputs

Generators of the test inputs of the layout checks. Each writes its GDS
into the build folder when its make target runs; no GDS is committed.

| Generator | Target | Input |
|---|---|---|
| `antenna_strict_case.py` | `check-antenna-strict-bad` | a gate on a 200 um Metal2 wire without a diode, which the strict antenna check must fail, and the same gate with a diode on Metal1, which it must pass |
| `topvia2_bad.py` | `check-kit-drc-bad` | a copy of the final GDS with one TopVia2 0.5 um beside a bond pad via of the first core supply pad, on which the window check must fail with TV2.b |
