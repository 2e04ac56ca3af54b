#!/bin/sh
# usage: flow/stage.sh NAME OUTPUT INPUTS -- COMMAND...
# Runs COMMAND when the contents of INPUTS, the command itself, the FLOW_ variables or the level's
# constraint settings (DEC_PERIOD_PS, FAB_PERIOD_PS, CROSSING_LIMIT_PS) changed since its last
# success, or when OUTPUT is missing. The stamp holds the hash of the inputs. The thread count
# of the command is left out of it, so that a run with another thread budget reuses the stages.
set -e
name=$1
output=$2
inputs=$3
shift 3
[ "$1" = "--" ] && shift
stamp_dir=${FLOW_BUILD:-build/flow}/stamps
log_dir=${FLOW_BUILD:-build/flow}/logs
mkdir -p "$stamp_dir" "$log_dir"
hash=$( { echo "$*" | sed 's/-threads [0-9]*//'; env | grep -E "^(FLOW_|DEC_PERIOD_PS=|FAB_PERIOD_PS=|CROSSING_LIMIT_PS=)" | grep -v "^FLOW_THREADS=" | sort; for file in $inputs; do echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -f "$stamp_dir/$name" ] && [ "$(cat "$stamp_dir/$name")" = "$hash" ]; then
  echo "$name: inputs unchanged"
  exit 0
fi
rm -f "$stamp_dir/$name"
echo "$name: running, log in $log_dir/$name.log"
start=$(date +%s)
if ! "$@" > "$log_dir/$name.log" 2>&1; then
  tail -20 "$log_dir/$name.log"
  echo "$name: failed"
  exit 1
fi
if [ ! -e "$output" ]; then
  echo "$name: $output was not written"
  exit 1
fi
echo "$hash" > "$stamp_dir/$name"
echo "$name: done in $(( $(date +%s) - start )) s"
