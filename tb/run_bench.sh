#!/bin/sh
set -u
folder=$1
jobs=$2
shift 2

# RUNS
# Each entry of the bench's plusargs in the design file (design.json unless BENCH_DESIGN names another) is one run, named as sign-off names it.
python3 - > "$folder/runs.txt" <<'PYTHON'
import json
import os
import shlex
design = json.load(open(os.environ.get("BENCH_DESIGN", "design.json")))
period = design["clocks"][0]["period_ns"]
for entry in design["bench"]["plusargs"]:
    words = shlex.split(entry)
    name = ",".join(word[1:].split("/")[-1] for word in words)
    print(f"{name}\t{entry} +period_ns={period:g}")
PYTHON

run() {
  name=$1
  shift
  log="$folder/run.$name.log"
  start=$(date +%s)
  "$@" > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    echo "FAIL $name: exit $code, ${cycles:-?} cycles, ${seconds} s, $(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log")" > "$log.verdict"
  else
    echo "PASS $name: ${cycles} cycles, ${seconds} s" > "$log.verdict"
  fi
}

running=0
while IFS='	' read -r name arguments; do
  rm -f "$folder/run.$name.log.verdict"
  # shellcheck disable=SC2086
  run "$name" "$@" $arguments &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done < "$folder/runs.txt"
wait

# VERDICT
failed=0
while IFS='	' read -r name arguments; do
  cat "$folder/run.$name.log.verdict"
  grep -q '^PASS' "$folder/run.$name.log.verdict" || failed=$((failed + 1))
done < "$folder/runs.txt"
for log in "$folder"/run.*.log; do
  grep -h '^FIGURE ' "$log" | grep -v '^FIGURE cycles' | sed "s|^|$(basename "$log" .log | sed 's/^run\.//'): |"
done
total=$(wc -l < "$folder/runs.txt")
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
