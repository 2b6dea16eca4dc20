"""Point a copied design.json at the copy's own sources."""
import json
import sys

copy_dir = sys.argv[1].rstrip("/")
path = f"{copy_dir}/design.json"
design = json.load(open(path))


def moved(name):
    for folder in ("rtl/", "model/", "tb/"):
        if name.startswith(folder):
            return f"{copy_dir}/{name}"
    return name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
