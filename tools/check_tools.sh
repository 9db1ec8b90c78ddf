#!/usr/bin/env bash
# Programs of the machine that the build needs; they are not installed by CI
set -euo pipefail

absent=()
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator; do
    command -v "$tool" > /dev/null || absent+=("$tool")
done
if [ ${#absent[@]} -gt 0 ]; then
    echo "cannot run: ${absent[*]} not found on PATH" >&2
    exit 1
fi
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
    echo "cannot run: no asap7 platform under ${FLOW_HOME:-/opt/orfs/flow}" >&2
    exit 1
fi
