#!/usr/bin/env bash
# Flow checks for CI
set -euo pipefail
cd "$(dirname "$0")/.."

# Build through placement. The stages stop on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro, an unconnected supply or an illegal placement.
echo "== Flow through placement"
make place

echo "== Early sign-off on the placed database"
signoff run signoff/vlu.toml --early build/vlu/4_place.odb

echo "== Floorplan and scan targets"
make check-floorplan

echo "CI FLOW PASS"
