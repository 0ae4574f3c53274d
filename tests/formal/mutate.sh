#!/bin/sh
# Mutated copy of an RTL module, renamed with the suffix _mutant
# Usage: mutate.sh SOURCE MODULE SED_SCRIPT MUTATED_TEXT OUTPUT
set -eu

source=$1
module=$2
script=$3
text=$4
output=$5

sed -e "$script" -e "s/^module $module /module ${module}_mutant /" "$source" > "$output"

# The module line and exactly one line of logic must change, and the
# mutated line must read as expected; anything else means the RTL moved on
changed=$(diff "$source" "$output" | grep -c '^>' || true)
if [ "$changed" != 2 ] || ! grep -qE -- "$text" "$output"; then
  echo "mutate: '$script' does not match $source exactly once ($changed lines changed)" >&2
  exit 1
fi
diff "$source" "$output" | grep '^>' | grep -v "^> module " | sed "s|^> *|mutant of $source: |"
