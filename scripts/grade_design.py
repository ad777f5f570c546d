"""Write a speed grade's design description: the level's, with clk at the grade's period in the description's
clock and in every bench run, so that the bench and the gate-level runs of the grade's sign-off apply it."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the level's design description")
parser.add_argument("--period-ps", required=True, type=int, help="the grade's clk period in ps")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

period_ns = args.period_ps / 1000.0
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.design} names clk {len(clocks)} times among its clocks, not once")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

# The bench takes its clk period from +period_ns, and runs 1.111 ns without it.
runs = design.get("bench", {}).get("plusargs", [])
if not runs:
    raise SystemExit(f"{args.design} lists no bench run")
for index, run in enumerate(runs):
    if "+period_ns=" in run:
        raise SystemExit(f"{args.design}: the bench run '{run}' sets its own period")
    runs[index] = f"{run} +period_ns={period_ns}"

# make replaces the description with this file only when the content differs, as it does for its stamps.
with open(args.out, "w") as file:
    file.write(json.dumps(design, indent=2) + "\n")
