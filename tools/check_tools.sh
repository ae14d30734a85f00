#!/bin/bash
# Fails unless every tool that the build calls is on the path.
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout yosys; do
    command -v "$command" >/dev/null 2>&1 || { echo "missing tool: $command"; status=1; }
done
exit $status
