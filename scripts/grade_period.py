"""Print the clk period of the func mode in ps, as a speed grade's locked limits give it.

Usage: grade_period.py LIMITS.toml [LIMITS.toml ...]
Every file must give clk in func one and the same period; else the script stops with exit 1.
"""
import sys
import tomllib


def func_period_ps(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        sys.exit(f"grade_period: {path} gives {len(periods)} periods of clk in func, not one")
    picoseconds = periods[0] * 1000.0
    if abs(picoseconds - round(picoseconds)) > 1e-6:
        sys.exit(f"grade_period: {path} gives clk a period of {periods[0]} ns, not a whole number of ps")
    return round(picoseconds)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    periods = {path: func_period_ps(path) for path in sys.argv[1:]}
    if len(set(periods.values())) != 1:
        sys.exit(f"grade_period: the limits disagree on the clk period: {periods}")
    print(next(iter(periods.values())))


if __name__ == "__main__":
    main()
