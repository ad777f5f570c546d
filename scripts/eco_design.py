"""Write an ECO's design description: the base's, with each file that the ECO's patch changes taken from the
patched copy of the sources."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("--list-files", metavar="PATCH",
                    help="print the files that PATCH changes, one a line, in the patch's order, and stop")
parser.add_argument("--design", help="the base's design description")
parser.add_argument("--patch", help="the ECO's patch, for patch -p1")
parser.add_argument("--copy", help="the folder that holds the patched copy")
parser.add_argument("--out")
args = parser.parse_args()


# The one reader of a patch's file list: flow/eco.mk takes the list from --list-files, so the make rules and the
# design description name the same files.
def patched_files(patch):
    with open(patch) as file:
        files = list(dict.fromkeys(re.findall(r"^\+\+\+ b/(\S+)", file.read(), re.MULTILINE)))
    if not files:
        raise SystemExit(f"{patch} changes no file")
    return files


if args.list_files:
    print("\n".join(patched_files(args.list_files)))
    raise SystemExit(0)
missing = [f"--{name}" for name in ("design", "patch", "copy", "out") if getattr(args, name) is None]
if missing:
    parser.error(f"the following arguments are required: {', '.join(missing)}")

patched = set(patched_files(args.patch))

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
