#!/bin/bash
# Tool presence check
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout sby z3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
  echo "found $tool"
done
