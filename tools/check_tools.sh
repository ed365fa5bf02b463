#!/usr/bin/env bash
# Tools of the machine that the build and checks call; a missing one fails the run
set -euo pipefail

for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
    command -v "$tool" > /dev/null || { echo "$tool is not installed" >&2; exit 1; }
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "the ASAP7 platform is missing" >&2; exit 1; }
