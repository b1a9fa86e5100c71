#!/bin/bash
# two netlists of one level compared register by register, with scan_en at 0,
# both clocks and the scan outputs taken off both. eqcheck refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real
# output folder with its inputs one below.
set -euo pipefail
top=$1 golden=$2 candidate=$3 out=$4 libs=$5

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

strip_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\(scan_out,\s*", "(", text, count=1)
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
text = re.sub(r"\n(\s*)output (\[\d+:\d+\] )?scan_out;", r"\n\1wire \2scan_out_unused;", text)
text = re.sub(r"\bscan_out\[", "scan_out_unused[", text)
if re.search(r"(?<!\.)\bscan_out\b", text):
    sys.exit("scan_out is still in the netlist copy")
open(sys.argv[2], "w").write(text)
PY
}
strip_scan_out "$golden" "$work/in/golden.v"
strip_scan_out "$candidate" "$work/in/candidate.v"

lib_list=()
for lib in $libs; do
  lib_list+=("'$lib'")
done
joined=$(IFS=,; echo "${lib_list[*]}")
here=$(pwd)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$joined|" "$here/tools/eqcheck/job_netlists.yaml" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence of $top netlists: FAIL (eqcheck exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence of $top netlists: PASS"
