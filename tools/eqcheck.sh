#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# Take the netlist, synthesis stages, working folder, source list, threads and budget
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
file_list=$(realpath "$4")
threads=${5:-4}
budget=${6:-600}
tools=$(dirname "$(realpath "$0")")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Run in the real folder, because eqcheck refuses paths through a link and
# inputs that lie in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=("$lib_dir/asap7sc7p5t_$group.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeregfile_64x64.lib")

echo "eqcheck: writing the reference from $(wc -l < "$file_list") sources"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
mapfile -t sources < "$file_list"
"${GATESYN:-gatesyn}" ref --top blowhole_duc "${lib_flags[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/reference.v "${sources[@]}"

# Take scan_out off a copy of the netlist, since the chains are not in the RTL
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" in/netlist.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, _, body = text.partition(";")
ports = [p.strip() for p in head[head.index("(") + 1:head.rindex(")")].split(",")]
head = head[:head.index("(") + 1] + ", ".join(p for p in ports if p != "scan_out") + ")"
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", lambda m: f"wire{m.group(1) or ''} scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
cp -r "$stages" in/stages

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$tools/eqcheck.job.in" > job.yaml

echo "eqcheck: proving in $work (budget ${budget} s, $threads threads)"
set +e
"${EQCHECK:-eqcheck}" --config job.yaml
status=$?
set -e
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: NOT equivalent, see $work/eqcheck.log" ;;
  2) echo "eqcheck: no answer within the budget" ;;
  *) echo "eqcheck: refused or failed to run (exit $status)" ;;
esac
exit $status
