#!/usr/bin/env bash
# ------------------------------------------------------------------
# sim_widths.sh       Top testbench runs at merge widths 8 and 4
# ------------------------------------------------------------------
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

widths=${SIM_WIDTHS:-"16 8"}
bound=${SIM_WIDTHS_BOUND:-1024}
cases=$(realpath -m "${SIM_WIDTHS_CASES:-tests/cases}")
extra=${SIM_WIDTHS_PLUSARGS:-}
tests="workload peers skew backpressure short"

# Sources and runs of the top testbench
design() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
files=$(design '" ".join(d["files"] + d["bench"]["files"])')
bench_top=$(design 'd["bench"]["top"]')
timescale=$(design 'd["bench"]["timescale"]')

status=0
for width in $widths; do
  dir=build/sim_widths/$width

  # Copy with the new width
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb "$dir"/
  sed -i -E "s/^(\s*localparam int MERGE_W\s*=\s*)[0-9]+;/\1$width;/" "$dir"/rtl/common/sre_pkg.sv
  if ! grep -Eq "^\s*localparam int MERGE_W\s*=\s*$width;" "$dir"/rtl/common/sre_pkg.sv; then
    echo "W=$width: MERGE_W not found in the package"
    exit 1
  fi

  # Build
  # The clock gate wrapper instantiates the cell, so its model goes ahead of the design's files
  if ! (cd "$dir" && verilator --binary --timing --timescale "$timescale" -j 4 \
          -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
          --top-module "$bench_top" -Mdir obj -o bench \
          tb/models/ICGx1_ASAP7_75t_R.sv $files) > "$dir"/build.log 2>&1; then
    tail -20 "$dir"/build.log
    echo "W=$width: build failed, see $dir/build.log"
    exit 1
  fi

  # Runs, four at a time
  for test in $tests; do
    plusargs=$(design "[p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$test'][0]")
    (cd "$dir" && exec ./obj/bench $plusargs +cases="$cases" $extra) \
        > "$dir/$test.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n || true
    done
  done
  wait || true

  # Verdicts
  for test in $tests; do
    log=$dir/$test.log
    last=$(grep -v '^- ' "$log" | tail -1 || true)
    if [ "$last" = "BENCH PASS" ]; then
      printf "W=%-2s %-12s pass\n" "$width" "$test"
    else
      printf "W=%-2s %-12s FAIL  %s\n" "$width" "$test" "$last"
      grep -m 3 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /' || true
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
