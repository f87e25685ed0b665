#!/usr/bin/env bash
# ------------------------------------------------------------------
# sim_widths.sh       Top testbench runs at merge widths 16 and 8
# ------------------------------------------------------------------
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

# The simulator's command line comes from the make include. It reads the
# run's file list, top, timescale and seed from SIM_FILE_LIST, SIM_TOP,
# SIM_TIMESCALE and SIM_SEED, and takes the plusargs as its arguments.
command=${SIM_WIDTHS_COMMAND:?"set SIM_WIDTHS_COMMAND, or run make sim-widths"}

widths=${SIM_WIDTHS:-"16 8"}
bound=${SIM_WIDTHS_BOUND:-1024}
work=${SIM_WIDTHS_DIR:-build/sim_widths}
cases=$(realpath -m "${SIM_WIDTHS_CASES:-tests/cases}")
extra=${SIM_WIDTHS_PLUSARGS:-}
tests="workload peers skew backpressure short"

# Sources and runs of the top testbench
design() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
files=$(design '" ".join(d["files"] + d["bench"]["files"])')

SIM_TOP=$(design 'd["bench"]["top"]')
SIM_TIMESCALE=$(design 'd["bench"]["timescale"]')
export SIM_FILE_LIST=files.f SIM_TOP SIM_TIMESCALE

status=0
for width in $widths; do
  dir=$work/$width

  # Copy with the new width
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb "$dir"/
  sed -i -E "s/^(\s*localparam int MERGE_W\s*=\s*)[0-9]+;/\1$width;/" "$dir"/rtl/common/sre_pkg.sv
  if ! grep -Eq "^\s*localparam int MERGE_W\s*=\s*$width;" "$dir"/rtl/common/sre_pkg.sv; then
    echo "W=$width: MERGE_W not found in the package"
    exit 1
  fi

  # File list
  # The clock gate wrapper instantiates the cell, so its model goes ahead of the design's files
  printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv $files > "$dir/$SIM_FILE_LIST"

  # Runs, four at a time
  # The bench's seed also seeds the simulator, because the bench reseeds
  # only its main process and the traffic processes draw from the simulator's seed.
  for test in $tests; do
    plusargs=$(design "[p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$test'][0]")
    seed=$(printf '%s\n' $plusargs | sed -n 's/^+seed=//p')
    (
      cd "$dir"
      result=0
      SIM_SEED=${seed:-1} sh -c "$command"' "$@"' simulator $plusargs +cases="$cases" $extra \
          > "$test.log" 2>&1 || result=$?
      echo "$result" > "$test.exit"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n || true
    done
  done
  wait || true

  # Verdicts
  for test in $tests; do
    log=$dir/$test.log
    result=$(cat "$dir/$test.exit" 2>/dev/null || echo none)
    last=$(grep -v '^- ' "$log" | tail -1 || true)
    if [ "$last" = "BENCH PASS" ] && [ "$result" = 0 ]; then
      printf "W=%-2s %-12s pass\n" "$width" "$test"
    else
      printf "W=%-2s %-12s FAIL  exit %s  %s\n" "$width" "$test" "$result" "$last"
      grep -i -m 3 -E 'BENCH FAIL|error|fatal' "$log" | sed 's/^/    /' || true
      status=1
    fi
  done

  # Request interval
  interval=$(sed -n 's/^FIGURE request_interval_cycles \([0-9]*\)$/\1/p' "$dir"/workload.log)
  measured=$(sed -n 's/^FIGURE merge_width \([0-9]*\)$/\1/p' "$dir"/workload.log)
  if [ -z "$interval" ] || [ -z "$measured" ]; then
    echo "W=$width: FIGURE lines missing from $dir/workload.log"
    status=1
    continue
  fi
  echo "W=$width FIGURE request_interval_cycles $interval"
  echo "W=$width FIGURE merge_width $measured"
  if [ "$interval" -lt 1 ]; then
    echo "W=$width: no request interval was measured"
    status=1
  elif [ "$measured" != "$width" ]; then
    echo "W=$width: bench reports merge width $measured"
    status=1
  elif [ $((interval * measured)) -gt "$bound" ]; then
    echo "W=$width: interval x width = $((interval * measured)), above $bound"
    status=1
  else
    echo "W=$width: interval x width = $((interval * measured)), bound $bound"
  fi
done

exit $status
