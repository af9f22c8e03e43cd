#!/usr/bin/env python3
# =============================================================================
# mode_sdc.py: one mode's constraints as a single SDC file
# =============================================================================

import sys
import tomllib
from pathlib import Path

config_path, mode_name, out_path = sys.argv[1:4]


# Modes may stand in the configuration or in a file that it includes.
def read_modes(path):
    config = tomllib.loads(Path(path).read_text())
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    found = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    for include in includes:
        found.update(read_modes(include))
    return found


modes = read_modes(config_path)
if mode_name not in modes:
    sys.exit(f"mode_sdc: no mode {mode_name} in {config_path}")

lines = [f"# brubru_{mode_name}.sdc: constraints of mode {mode_name}, written by flow/mode_sdc.py",
         f"# from the mode's entry in {config_path}"]
for sdc in modes[mode_name]:
    text = Path(sdc).read_text()
    if not text.strip():
        sys.exit(f"mode_sdc: {sdc} is empty")
    lines += ["", f"# {sdc}", text.rstrip()]

Path(out_path).write_text("\n".join(lines) + "\n")
print(f"mode_sdc: {out_path} from {len(modes[mode_name])} files")
