# ----------------------------------------------------------------------------
# timing_excerpt.py
# Worst path of each group from the sign-off timing reports
# ----------------------------------------------------------------------------
# python3 scripts/timing_excerpt.py build/signoff/auriga_ubd/timing > FILE

import pathlib
import re
import sys

root = pathlib.Path(sys.argv[1])
print(f"{'mode':6} {'corner':6} {'check':6} {'group':12} {'slack (ps)':>10}  startpoint -> endpoint")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            report = root / mode / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"missing {report}")
            worst = {}
            for block in report.read_text().split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = re.search(r"Endpoint: (\S+)", block).group(1)
                group = re.search(r"Path Group: (.+)", block).group(1).strip()
                found = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
                if not found:
                    sys.exit(f"{report}: a path without slack")
                slack = float(found.group(1)) * 1000
                if group not in worst or slack < worst[group][0]:
                    worst[group] = (slack, start, end)
            for group, (slack, start, end) in sorted(worst.items()):
                print(f"{mode:6} {corner:6} {check:6} {group:12} {slack:10.1f}  {start} -> {end}")
