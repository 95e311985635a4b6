#!/usr/bin/env bash
# usage: tests/dry_run.sh [--makefile FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
makefile=$root/Makefile
if [ "${1:-}" = "--makefile" ]; then
  makefile=$(realpath "$2")
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
tree=$work/tree
stubs=$work/stubs
calls=$work/calls.log
mkdir -p "$stubs"

# scratch copy of the tracked files with the makefile under test; the ECO stages check that their
# sources exist, so a copy of the RTL stands in for them and the dry run reaches every recipe
marker=$work/marker
fresh_tree() {
  rm -rf "$tree" && mkdir -p "$tree"
  (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$tree")
  cp "$makefile" "$tree/Makefile"
  mkdir -p "$tree/build/eco/src"
  cp -r "$tree/rtl" "$tree/build/eco/src/rtl"
  sleep 0.01
  touch "$marker"
}
fresh_tree

# every command that a recipe could start, each a stub that only logs its call
tool_commands=$(cd "$tree" && make --no-print-directory -s \
  --eval 'dry-run-print-%: ; @echo $($*)' dry-run-print-SYNTH dry-run-print-PNR dry-run-print-SIM \
  dry-run-print-EQUIV dry-run-print-OPENROAD)
if [ "$(wc -w <<< "$tool_commands")" -ne 5 ]; then
  echo "FAIL dry run: the tool commands could not be read from the makefile ($tool_commands)"
  exit 1
fi
for name in $tool_commands signoff python3 python perl convert patch bash klayout; do
  name=$(basename "$name")
  printf '#!/bin/sh\necho "%s $*" >> "%s"\n' "$name" "$calls" > "$stubs/$name"
  chmod +x "$stubs/$name"
done
stub_path=$stubs:$PATH

# targets from make's own database, which reads the makefile and runs no recipe
targets=$(cd "$tree" && LC_ALL=C PATH=$stub_path PYTHON_EXE=python3 make -pRrq -f Makefile dry-run-no-target 2>/dev/null \
  | awk '/^# Not a target/ { skip = 1; next }
         /^[a-zA-Z0-9][^$#\/\t=%]*:([^=]|$)/ { if (!skip) { split($1, names, ":"); print names[1] } }
         { skip = 0 }' \
  | grep -v '^dry-run-' | sort -u)
if [ -z "$targets" ] || [ -s "$calls" ]; then
  echo "FAIL dry run: no target list, or reading it started a command"
  exit 1
fi

checked=0
failed=0
for target in $targets; do
  for flags in "-n" "-n -j4" "--dry-run --no-print-directory" "-t" "-q"; do
    : > "$calls"
    log=$work/make.log
    (cd "$tree" && PATH=$stub_path PYTHON_EXE=python3 NUM_THREADS=1 make $flags "$target" > "$log" 2>&1)
    status=$?
    # a question run ends with 1 where a target is out of date
    [ "$flags" = "-q" ] && [ "$status" -eq 1 ] && status=0
    written=$(find "$tree" -newer "$marker" | sed "s|^$tree/||" | head -n 5 | tr '\n' ' ')
    checked=$((checked + 1))
    if [ -s "$calls" ] || [ -n "$written" ] || [ "$status" -ne 0 ]; then
      failed=$((failed + 1))
      echo "FAIL make $flags $target: exit $status"
      [ -s "$calls" ] && sed 's/^/  started: /' "$calls" | cut -c1-160 | sort -u
      [ -n "$written" ] && echo "  written: $written"
      [ "$status" -ne 0 ] && tail -n 3 "$log" | sed 's/^/  make: /'
      fresh_tree
    fi
  done
done

echo "dry run: $checked make calls on $(wc -w <<< "$targets") targets, $failed started a command, wrote a file or failed"
[ "$failed" -eq 0 ]
