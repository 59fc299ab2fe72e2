#!/bin/sh
# The machine's EDA tools that the build calls
set -eu
missing=""
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  command -v "$tool" >/dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "not installed:$missing" >&2
  exit 1
fi
