import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{source_dir}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# the bench run of the exact save
design["bench"]["plusargs"].append("+test=saves")
json.dump(design, sys.stdout, indent=2)
print()
