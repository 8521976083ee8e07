#!/usr/bin/env bash
# The team's tools and the open tools that the flow and sign-off call must be on PATH.
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator klayout python3 make; do
  if command -v "$tool" > /dev/null; then
    echo "found $tool"
  else
    echo "missing $tool"
    status=1
  fi
done
exit $status
