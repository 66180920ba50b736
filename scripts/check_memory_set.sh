#!/bin/bash
# Memory-set check: no script, view or netlist may name a withdrawn memory shape
set -euo pipefail

withdrawn=flow/withdrawn_memories.txt
if [ ! -s "$withdrawn" ]; then
  echo "memory set: FAIL, cannot read $withdrawn" >&2
  exit 1
fi

# Patterns
# Each withdrawn macro is matched by its full name and by its bare shape, so a
# wrapper or script that builds the name from parts is caught too.
patterns=()
while read -r shape; do
  [ -n "$shape" ] || continue
  patterns+=(-e "$shape")
  patterns+=(-e "$(echo "$shape" | sed -E 's/^RM_IHPSG13_[0-9]P_([0-9]+x[0-9]+).*/\1/')")
done <"$withdrawn"

# Repository files
# Documents may say that the shape is withdrawn, the withdrawn list names it, and
# the planted faults carry it on purpose.
mapfile -t sources < <(find . \( -path ./build -o -path ./.git \) -prune -o -type f -print \
  | sed 's|^\./||' \
  | grep -v -E '^(doc/|tests/faults/)|\.(rst|md|pyc)$' \
  | grep -v -x "$withdrawn")
if [ "${#sources[@]}" -eq 0 ]; then
  echo "memory set: FAIL, no repository files found" >&2
  exit 1
fi

# Build outputs
# Every kit view, netlist, database and layout, but not logs and reports, which
# only describe them.
built=()
for folder in build/kit build/pulse_compressor build/pulse_compressor_1_1; do
  [ -d "$folder" ] || continue
  mapfile -t -O "${#built[@]}" built < <(find -L "$folder" -type f ! -name '*.log' ! -name '*.rpt' ! -name '*.stamp')
done

found=0
# The hand-off memory list names each withdrawn shape once, in a row that marks it as
# left out, and nowhere else.
for file in "${sources[@]}" "${built[@]}"; do
  [ -f "$file" ] || continue
  lines=$file
  if [[ "$file" == */views/memories.txt ]]; then
    lines=$(mktemp)
    grep -a -v -E '^[A-Za-z0-9_]+,withdrawn,0$' "$file" >"$lines" || [ $? -eq 1 ]
  fi
  if grep -a -i -q -F "${patterns[@]}" "$lines"; then
    echo "memory set: $file references a withdrawn shape" >&2
    found=1
  fi
done

if [ "$found" -ne 0 ]; then
  echo "memory set: FAIL" >&2
  exit 1
fi
echo "memory set: PASS, ${#sources[@]} repository files and ${#built[@]} built files checked"
