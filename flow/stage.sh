#!/bin/bash
# usage: flow/stage.sh NAME LOG -i "INPUTS" -o "OUTPUTS" -- COMMAND...
set -o pipefail
name=$1
log=$2
shift 2
while [ "$1" != "--" ]; do
  case $1 in
    -i) inputs=$2 ;;
    -o) outputs=$2 ;;
    *) echo "$name: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
shift

stamp=$(dirname "$log")/.$(basename "$log").hash
mkdir -p "$(dirname "$log")"
hash=$( { sha256sum $inputs && printf '%s\n' "$@"; } | sha256sum | cut -c1-64) || {
  echo "$name: missing input" >&2
  exit 1
}

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=no
for file in $outputs; do
  [ -e "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "$name: up to date"
  exit 0
fi

# outputs go first, so that a step which fails to write one cannot pass on an old copy
rm -f "$stamp" $outputs
echo "$name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  echo "$name: failed after $seconds s" >&2
  exit $status
fi
for file in $outputs; do
  if [ ! -e "$file" ]; then
    echo "$name: $file was not written" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name $seconds" >> "$(dirname "$log")/runtimes"
echo "$name: done in $seconds s"
