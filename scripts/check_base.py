# ============================================================================
# check_base.py
# Rebuilt release database against its reference digests
# ============================================================================

# Usage: $PYTHON_EXE scripts/check_base.py [--release 1.1] REFERENCE DEF NETLIST GDS
# Release 1.0 (the default) is the base of the metal-only change, and its
# GDS is compared outside Metal1 to Metal5. Release 1.1 is compared on
# every layer.
import hashlib
import os
import subprocess
import sys

arguments = sys.argv[1:]
release = "1.0"
if arguments[:1] == ["--release"] and len(arguments) > 1:
    release, arguments = arguments[1], arguments[2:]
if release not in ("1.0", "1.1") or len(arguments) != 4:
    print("FAIL  base           usage: check_base.py [--release 1.0|1.1] REFERENCE DEF NETLIST GDS")
    sys.exit(1)
reference_file, def_file, netlist_file, gds_file = arguments
layer_key = "gds:base_layers" if release == "1.0" else "gds:all_layers"

reference = {}
try:
    with open(reference_file) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, value = line.split()
            if kind != "sha256":
                raise ValueError(line)
            reference[name] = value
except (OSError, ValueError) as error:
    print(f"FAIL  base           reference {reference_file} cannot be read: {error}")
    sys.exit(1)
if "6_final.def" not in reference or "6_final.v" not in reference or layer_key not in reference:
    print(f"FAIL  base           reference {reference_file} lacks the DEF, netlist or GDS digest")
    sys.exit(1)

measured = {}
for name, path in (("6_final.def", def_file), ("6_final.v", netlist_file)):
    try:
        with open(path, "rb") as data:
            measured[name] = hashlib.sha256(data.read()).hexdigest()
    except OSError as error:
        print(f"FAIL  base           {path} cannot be read: {error}")
        sys.exit(1)

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_layer_digest.py")
run = subprocess.run([sys.executable, script] + (["--all"] if release == "1.1" else []) + [gds_file],
                     capture_output=True, text=True)
if run.returncode != 0:
    print(f"FAIL  base           layer digest of {gds_file} failed: {run.stderr.strip()}")
    sys.exit(1)
for line in run.stdout.splitlines():
    kind, name, value = line.split()
    measured[name] = value

failed = 0
for name in sorted(set(reference) | set(measured)):
    expected = reference.get(name)
    seen = measured.get(name)
    if expected == seen:
        print(f"PASS  {name:<14} {seen}")
    else:
        failed += 1
        print(f"FAIL  {name:<14} {seen or 'missing'} where the reference has {expected or 'nothing'}")

total = len(set(reference) | set(measured))
status = "FAIL" if failed else "PASS"
print(f"{status}  base           {total - failed} of {total} digests equal the release {release} reference")
sys.exit(1 if failed else 0)
