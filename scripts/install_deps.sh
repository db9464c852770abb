#!/usr/bin/env bash
# ============================================================================
# install_deps.sh : install and check the tools the project needs
# ============================================================================
set -euo pipefail

# Debian packages used by the project's own scripts
packages="make rsync"
missing=""
for package in $packages; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing="$missing $package"
  fi
done
if [ -n "$missing" ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y $missing
fi

# tools of the machine image, which no registry serves
status=0
for tool in signoff openroad yosys verilator iverilog klayout python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
if [ ! -d "$flow_home/platforms/asap7" ]; then
  echo "missing OpenROAD-flow-scripts with the asap7 platform (FLOW_HOME)" >&2
  status=1
fi
exit $status
