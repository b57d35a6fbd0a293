#!/usr/bin/env bash
# Installs what the checks use beyond the machine image.
set -euo pipefail

missing=()
for tool in signoff yosys openroad verilator iverilog make python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    missing+=("$tool")
  fi
done

if [ "${#missing[@]}" -ne 0 ]; then
  echo "install_deps: missing tools: ${missing[*]}" >&2
  echo "install_deps: these come with the chip machine image and cannot be installed from a registry" >&2
  exit 1
fi
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
test -d "$FLOW_HOME/platforms/asap7" || { echo "install_deps: no asap7 platform under FLOW_HOME" >&2; exit 1; }
