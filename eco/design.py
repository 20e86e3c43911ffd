import json
import sys

source, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
