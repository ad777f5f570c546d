"""Write an ECO's design description: the base's, with each file that the ECO's patch changes taken from the
patched copy of the sources."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the base's design description")
parser.add_argument("--patch", required=True, help="the ECO's patch, for patch -p1")
parser.add_argument("--copy", required=True, help="the folder that holds the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.patch) as file:
    patched = set(re.findall(r"^\+\+\+ b/(\S+)", file.read(), re.MULTILINE))
if not patched:
    raise SystemExit(f"{args.patch} changes no file")

with open(args.design) as file:
    design = json.load(file)

used = set()


def moved(paths):
    result = []
    for path in paths:
        if path in patched:
            used.add(path)
            result.append(f"{args.copy}/{path}")
        else:
            result.append(path)
    return result


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
if design.get("model"):
    design["model"] = moved([design["model"]])[0]
for macro in design.get("macros", []):
    if "model" in macro:
        macro["model"] = moved([macro["model"]])[0]

# A patched file that the description does not name, such as a document, is left where it is.
with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"{args.out}: {len(used)} of {len(patched)} patched files in the design: {' '.join(sorted(used))}")
