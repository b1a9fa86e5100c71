#!/bin/bash
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4 libs=$5 rtl=$6
here=$(pwd)

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

lib_flags=()
lib_list=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
  lib_list+=("'$lib'")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --threads 8 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\(scan_out,\s*", "(", text, count=1)
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\n\s*output (\[\d+:\d+\] )?scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still in the netlist copy")
open(sys.argv[2], "w").write(text)
PY

joined=$(IFS=,; echo "${lib_list[*]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$joined|" "$here/tools/eqcheck/job.yaml" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence of $top: FAIL (eqcheck exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence of $top: PASS"
