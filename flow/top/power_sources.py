#!/usr/bin/env python3
"""Copy the bump points that the top's floorplan wrote into the [power] table
of the top's sign-off configuration."""
import re
import sys

points_file = sys.argv[1] if len(sys.argv) > 1 else "build/fp_top/power_sources.txt"
config_file = sys.argv[2] if len(sys.argv) > 2 else "signoff/fp_top.toml"

sources = {}
with open(points_file) as points:
    for line in points:
        if line.startswith("sources."):
            key, value = line.split(" = ", 1)
            sources[key] = value.strip()
if set(sources) != {"sources.VDD", "sources.VSS"}:
    sys.exit(f"{points_file}: expected sources.VDD and sources.VSS, found {sorted(sources)}")

config = open(config_file).read()
for key, value in sources.items():
    config, count = re.subn(rf"^{re.escape(key)} = .*$", lambda _: f"{key} = {value}", config, flags=re.M)
    if count != 1:
        sys.exit(f"{config_file}: {key} appears {count} times, expected once")
open(config_file, "w").write(config)
print(f"{config_file}: {len(sources['sources.VDD'].split('], ['))} VDD and "
      f"{len(sources['sources.VSS'].split('], ['))} VSS points from {points_file}")
