# ============================================================================
# corner_libs.py
# Liberty files of one sign-off corner
# ============================================================================

import glob
import os
import sys
import tomllib

corner = sys.argv[1]
settings = sys.argv[2] if len(sys.argv) > 2 else "signoff/skiff_baq.toml"


# The corners and macros may stand in an included file.
def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for included in config.get("include", []):
        for key, value in load(included).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            else:
                config.setdefault(key, value)
    return config


config = load(settings)
entries = [entry for entry in config.get("corner", []) if entry["name"] == corner]
if len(entries) != 1:
    sys.exit(f"corner_libs.py: no corner {corner} in {settings} or its included files")

# Standard cells
libs = [f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib"]

# Pads
libs += [os.path.expandvars(path) for path in entries[0]["extra_lib"]]

# The kit's SRAM has no fast view at -40 C, so the fast corner takes the
# -55 C view at the same voltage, as the flow does.
process_voltage = "_".join(corner.split("_")[:2])
sram_dir = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
for macro in config.get("macro", []):
    found = glob.glob(f"{sram_dir}/{macro['name']}_{process_voltage}_*.lib")
    if len(found) != 1:
        sys.exit(f"corner_libs.py: {len(found)} Liberty files of {macro['name']} at {process_voltage}")
    libs += found

missing = [path for path in libs if not os.path.isfile(path)]
if missing:
    sys.exit(f"corner_libs.py: missing {' '.join(missing)}")
print(" ".join(libs))
