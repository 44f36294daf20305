import json
import shutil
import sys
from pathlib import Path

# A copy of a sign-off report.json with one figure taken out, or cut off
# halfway. The run's mutants table, which the record tables read beside the
# report, is copied as it is, so that the copy lacks only the named figure
# (without it, a run with a mutant set aside lost that count too).
source, out, fault = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
text = open(source).read()
out.mkdir(parents=True, exist_ok=True)
mutants = Path(source).parent / "mutants" / "mutants.csv"
if mutants.is_file():
    (out / "mutants").mkdir(exist_ok=True)
    shutil.copyfile(mutants, out / "mutants" / "mutants.csv")
if fault == "truncated":
    (out / "report.json").write_text(text[: len(text) // 2])
else:
    report = json.loads(text)
    if report["figures"].pop(fault, None) is None:
        sys.exit("no figure %s in %s" % (fault, source))
    (out / "report.json").write_text(json.dumps(report, indent=1))
