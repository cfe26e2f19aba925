import hashlib
import json
import sys

# A copy of sign-off's report that names the hand-off's DEF as it is and a GDS of other content.
if len(sys.argv) != 4:
    sys.exit("usage: other_gds.py REPORT DEF COPY")
report_path, def_path, copy_path = sys.argv[1:]
with open(report_path) as handle:
    report = json.load(handle)
digest = hashlib.sha256()
with open(def_path, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
inputs = {name: value for name, value in report["inputs"].items() if not name.endswith((".def", ".gds"))}
inputs["build/baize_sgw/final/baize_sgw.def"] = digest.hexdigest()
inputs["build/baize_sgw/final/baize_sgw.gds"] = hashlib.sha256(b"another GDS").hexdigest()
report["inputs"] = inputs
with open(copy_path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"wrote {copy_path}, naming {def_path} and a GDS of other content")
