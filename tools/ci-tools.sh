#!/usr/bin/env bash
# ==========================================================================
# ci-tools.sh : presence of the flow's own tools
# ==========================================================================
set -euo pipefail

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit "$missing"
