"""Write the design description of a variant with RTL of its own: a level's description after one or more
patches, applied in their order to a copy of rtl/, tb/ and model/ (flow/variant.mk).

Each patch is taken in turn by scripts/eco_design.py, which moves the files that it changes to the copy. Then:
- a file that a patch adds under rtl/ joins each file list ("files", the bench's "files") whose design
  instantiates one of its modules, ahead of the first file that does;
- a file of a list whose modules the design no longer instantiates leaves it (the wrapper that a new one
  replaces), so that no module stands unused beside the top;
- a model that a patch adds under tb/models/ joins "macros" where the level's RTL instantiates its module, and a
  macro whose module the RTL no longer instantiates leaves it.
A design's modules are those that its top reaches: the level's top through "files", the bench's top through
both lists. Modules are read from the files with comments removed, and a module counts as instantiated where
its name stands as a word in another module's text. The script fails on a file that it cannot read, a patch
that adds a file that no list takes, and a top that no file defines.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the level's own design description")
parser.add_argument("--patch", action="append", required=True, help="a patch, for patch -p1; in the order applied")
parser.add_argument("--copy", required=True, help="the folder that holds the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))


def eco_design(*options):
    result = subprocess.run([sys.executable, os.path.join(here, "eco_design.py"), *options],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"variant_design: scripts/eco_design.py {' '.join(options)}:\n{result.stderr}")
    return result.stdout


# THE PATCHED FILES
# Each patch moves its changed files to the copy; a file changed by an earlier patch is in the copy already.
with tempfile.TemporaryDirectory() as work:
    current = args.design
    for number, patch in enumerate(args.patch):
        out = os.path.join(work, f"{number}.json")
        eco_design("--design", current, "--patch", patch, "--copy", args.copy, "--out", out)
        current = out
    with open(current) as file:
        design = json.load(file)

patched = []
for patch in args.patch:
    patched += [path for path in eco_design("--list-files", patch).split() if path not in patched]
# A file that the source tree lacks is one that a patch adds.
added = [path for path in patched if not os.path.exists(path)]
for path in added:
    if not os.path.isfile(os.path.join(args.copy, path)):
        raise SystemExit(f"variant_design: {path}, which a patch adds, is not in {args.copy}")


# MODULES
def read(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise SystemExit(f"variant_design: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def modules(path):
    """Each module that the file defines, with the words of its text."""
    text = read(path)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
        found[match.group(1)] = set(re.findall(r"\b\w+\b", match.group(2)))
    return found


def copy_path(path):
    return f"{args.copy}/{path}"


new_rtl = [copy_path(path) for path in added if path.startswith("rtl/") and path.endswith(".sv")]
new_models = [copy_path(path) for path in added if path.startswith("tb/models/") and path.endswith(".sv")]
macro_models = {macro["name"]: macro["model"] for macro in design.get("macros", []) if macro.get("model")}
for path in new_models:
    for name in modules(path):
        macro_models[name] = path

defined = {}
for path in dict.fromkeys(design["files"] + design["bench"]["files"] + new_rtl):
    for name, words in modules(path).items():
        defined[name] = (path, words)


def reach(top, paths):
    """The modules that top reaches through the modules that paths define, and the macros among them."""
    own = {name for name, (path, _) in defined.items() if path in paths}
    if top not in own:
        raise SystemExit(f"variant_design: no file of {args.design}'s lists, as patched, defines {top}")
    seen, macros, todo = set(), set(), [top]
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        for word in defined[name][1]:
            if word in own and word not in seen:
                todo.append(word)
            elif word in macro_models:
                macros.add(word)
    return seen, macros


def files_of(paths, used, extra):
    """paths without the files that define none of used, with each of extra that defines one of used ahead of
    the first file that instantiates it."""
    kept = [path for path in paths if not modules(path) or any(defined[name][0] == path for name in used)]
    for path in extra:
        names = set(modules(path)) & used
        if not names:
            continue
        users = [index for index, other in enumerate(kept)
                 if any(defined[user][0] == other and names & defined[user][1] for user in used)]
        kept.insert(min(users) if users else len(kept), path)
    return kept


level_used, level_macros = reach(design["top"], set(design["files"] + new_rtl))
design["files"] = files_of(design["files"], level_used, new_rtl)
bench_paths = set(design["files"] + design["bench"]["files"] + new_rtl)
bench_used, _ = reach(design["bench"]["top"], bench_paths)
design["bench"]["files"] = files_of(design["bench"]["files"], bench_used,
                                    [path for path in new_rtl if path not in design["files"]])

taken = set(design["files"] + design["bench"]["files"])
for path in new_rtl:
    if path not in taken:
        raise SystemExit(f"variant_design: {path}, which a patch adds, is used by no module of {args.design}")

# MACROS
# A macro without a model (a hardened block) stays as it is; a model's macro stays where the RTL uses it, and the
# new models join in the place of the first that leaves.
macros = []
insert_at = None
for macro in design.get("macros", []):
    if macro.get("model") and macro["name"] not in level_macros:
        if insert_at is None:
            insert_at = len(macros)
        continue
    macros.append(macro)
listed = {macro["name"] for macro in macros}
new_macros = [{"name": name, "model": path} for name, path in macro_models.items()
              if path in new_models and name in level_macros and name not in listed]
if insert_at is None:
    insert_at = next((index for index, macro in enumerate(macros) if not macro.get("model")), len(macros))
design["macros"] = macros[:insert_at] + new_macros + macros[insert_at:]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
dropped = sorted(set(json.load(open(args.design))["files"]) - {path.removeprefix(args.copy + "/") for path in design["files"]})
print(f"{args.out}: {len(design['files'])} files ({len([p for p in design['files'] if p.startswith(args.copy)])} from "
      f"{args.copy}), {' '.join(sorted(set(design['files']) & set(new_rtl))) or 'no file'} added, "
      f"{' '.join(dropped) or 'none'} left out; macros {' '.join(macro['name'] for macro in design['macros'])}")
