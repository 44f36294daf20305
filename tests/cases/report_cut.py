import json
import sys
from pathlib import Path

# A copy of a sign-off report.json with one figure taken out, or cut off halfway
source, out, fault = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
text = open(source).read()
out.mkdir(parents=True, exist_ok=True)
if fault == "truncated":
    (out / "report.json").write_text(text[: len(text) // 2])
else:
    report = json.loads(text)
    if report["figures"].pop(fault, None) is None:
        sys.exit("no figure %s in %s" % (fault, source))
    (out / "report.json").write_text(json.dumps(report, indent=1))
