# ============================================================================
# gds_density.py   Kit density rules on the filled GDS
# ============================================================================

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--report", required=True)
args = parser.parse_args()

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

if not os.path.exists(args.gds) or not os.path.exists(args.deck):
    sys.exit(f"gds_density: missing {args.gds} or {args.deck}")

# ----------------------------------------------------------------------------
# Kit runner, density rules only
# ----------------------------------------------------------------------------

for old in glob.glob(f"{args.run_dir}/*"):
    os.remove(old)
os.makedirs(args.run_dir, exist_ok=True)
command = [sys.executable, args.deck, f"--path={args.gds}", f"--topcell={args.top}", "--density_only",
           f"--density_thr={args.threads}", f"--run_dir={args.run_dir}"]
print("gds_density: " + " ".join(command), flush=True)
status = subprocess.run(command).returncode

logs = glob.glob(f"{args.run_dir}/*_density.log")
databases = glob.glob(f"{args.run_dir}/*_density.lyrdb")
text = open(logs[0]).read() if logs else ""
if "density table completed" not in text or not databases:
    sys.exit(f"gds_density: the density deck did not finish (exit {status}); see {args.run_dir}")

# ----------------------------------------------------------------------------
# Figures and markers
# ----------------------------------------------------------------------------

figures = {}
pattern = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]")
for name, density, low, high in pattern.findall(text):
    figures[name] = (float(density), low, high)
missing = [name for name in LAYERS if name not in figures]
if missing:
    sys.exit(f"gds_density: no density figure for {', '.join(missing)} in {logs[0]}")

root = ElementTree.parse(databases[0]).getroot()
if root.findtext("top-cell") != args.top:
    sys.exit(f"gds_density: {databases[0]} is no report on {args.top}")
markers = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))

with open(args.report, "w") as report:
    report.write(f"{'layer':<10} {'density':>8} {'min':>6} {'max':>6}\n")
    for name in LAYERS:
        density, low, high = figures[name]
        report.write(f"{name:<10} {density:>7.2f}% {low or '-':>6} {high or '-':>6}\n")
    report.write(f"\n{'rule':<10} {'markers':>8}\n")
    for rule, count in sorted(markers.items()):
        report.write(f"{rule:<10} {count:>8}\n")
    report.write(f"{'total':<10} {sum(markers.values()):>8}\n")
print(open(args.report).read(), end="")

# Markers leave the GDS in place, since sign-off's drc judges density on
# it; a deck that stops without markers fails the stage.
if status and not markers:
    sys.exit(f"gds_density: the density deck failed with no marker (runner exit {status})")
if markers:
    print(f"gds_density: DENSITY MISS, {sum(markers.values())} markers in {args.report}, left to sign-off's drc")
else:
    print("gds_density: all density rules pass")
