#!/usr/bin/env bash
# usage: tests/dry_run.sh [TARGET...]   (default: signoff release)
# A dry run (make -n TARGET) must run nothing but make and the calls that read the Makefiles.
# GNU make runs a recipe line that names $(MAKE) even under -n, so a line that joins $(MAKE) to
# other commands would run them. Each dry run is traced (strace, execve only) in a scratch copy of
# the checkout with an empty build folder, and so is make -n help, whose recipe is only echo
# lines: every program that the dry run starts, other than make, must also start under make -n
# help, that is, while the Makefiles are read. A target that runs a level's part (make LEVEL=...)
# reads that level's Makefiles too, so make -n LEVEL=NAME help of each level in flow/levels adds
# to those reads. MAKEFILE_DIR takes the Makefiles from another
# folder (to see the check fail on a bad one).
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
targets=("$@")
[ ${#targets[@]} -eq 0 ] && targets=(signoff release)
command -v strace >/dev/null || { echo "DRY RUN FAIL: strace is missing"; exit 1; }

scratch=$(mktemp -d /tmp/nitre-dry-run.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
git ls-files -z --cached --others --exclude-standard | (cd "$root" && xargs -0 cp --parents -t "$scratch")
if [ -n "${MAKEFILE_DIR:-}" ]; then
  cp "$MAKEFILE_DIR"/Makefile "$scratch"/
  for file in eco/eco.mk eco/checks.mk views/views.mk tools/tools.mk; do
    [ -f "$MAKEFILE_DIR/$file" ] && cp "$MAKEFILE_DIR/$file" "$scratch/$file"
  done
fi
mkdir -p "$scratch/build"
# Should a recipe run all the same, the heavy tools are stubs here that stop at once.
mkdir -p "$scratch/.stubs"
# the flow's own programs, as tools/tools.mk names them, and the others that recipes call
flow_tools=$(sed -n -E 's/^[A-Z]+_TOOL \?= ([^ ]+)$/\1/p' tools/tools.mk)
if [ "$(echo "$flow_tools" | wc -w)" -lt 4 ]; then
  echo "DRY RUN FAIL: tools/tools.mk names fewer than four programs"
  exit 1
fi
for tool in signoff openroad sta verilator klayout $flow_tools; do
  printf '#!/bin/sh\necho "stub: %s must not run in a dry run" >&2\nexit 1\n' "$tool" > "$scratch/.stubs/$tool"
  chmod +x "$scratch/.stubs/$tool"
done
export PATH="$scratch/.stubs:$PATH"

# the programs that a traced dry run started, other than make, one command line a line
started() {
  grep -E 'execve\(.*\) = 0$' "$1" | sed -E 's/^[0-9]+ +execve\("([^"]*)", \[(.*)\].*$/\1 \2/' \
    | grep -v -E '^[^ ]*/make ' | sort -u
}

trace_dry_run() {
  local name=$1
  shift
  (cd "$scratch" && strace -f -qq -s 300 -e trace=execve -e signal=none -o "$scratch/trace_$name.txt" \
    make -n "$@" > "$scratch/dry_$name.log" 2>&1)
}

status=0
if ! trace_dry_run help help; then
  echo "FAIL make -n help failed"
  tail -5 "$scratch/dry_help.log"
  exit 1
fi
started "$scratch/trace_help.txt" > "$scratch/reads.txt"
for level_file in "$scratch"/flow/levels/*.mk; do
  [ -e "$level_file" ] || continue
  level=$(basename "$level_file" .mk)
  if ! trace_dry_run "help_$level" LEVEL="$level" help; then
    echo "FAIL make -n LEVEL=$level help failed"
    tail -5 "$scratch/dry_help_$level.log"
    exit 1
  fi
  started "$scratch/trace_help_$level.txt" >> "$scratch/reads.txt"
done
sort -u -o "$scratch/reads.txt" "$scratch/reads.txt"
if ! grep -q -E 'execve\("[^"]*/make", .* = 0$' "$scratch/trace_help.txt"; then
  echo "FAIL the trace of make -n help shows no make"
  exit 1
fi

for target in "${targets[@]}"; do
  if ! trace_dry_run "$target" "$target"; then
    echo "FAIL make -n $target failed"
    tail -5 "$scratch/dry_$target.log"
    status=1
  fi
  if ! grep -q execve "$scratch/trace_$target.txt"; then
    echo "FAIL make -n $target: the trace holds no program"
    status=1
    continue
  fi
  others=$(started "$scratch/trace_$target.txt" | comm -23 - "$scratch/reads.txt")
  if [ -n "$others" ]; then
    echo "FAIL make -n $target ran $(echo "$others" | wc -l) programs that reading the Makefiles does not, the first:"
    echo "$others" | head -5 | cut -c1-240
    status=1
  else
    echo "pass  make -n $target ran only make and the Makefiles' own reads ($(grep -c -E 'execve\(.*\) = 0$' "$scratch/trace_$target.txt") programs)"
  fi
done
if [ -n "$(find "$scratch/build" -mindepth 1 -print -quit)" ]; then
  echo "FAIL the dry runs wrote into build/"
  status=1
fi
exit $status
