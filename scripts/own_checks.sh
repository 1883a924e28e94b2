#!/bin/bash
# Own checks on the final database
#
# Usage: own_checks.sh [flow folder] [RTL folder]
# Runs every check even when an earlier one fails, and exits 1 at the end if
# any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${1:-build/flow}
rtl=${2:-rtl}
database=$flow/6_final.odb
chains=$flow/scan_chains.txt
passed=()
failed=()

check() {
    local name=$1
    shift
    echo "own checks: $name"
    if "$@"; then
        passed+=("$name")
    else
        echo "own checks: $name FAILED"
        failed+=("$name")
    fi
}

# the database and chain list must exist, or every check fails
if [ ! -f "$database" ] || [ ! -f "$chains" ]; then
    echo "own checks: $database or $chains not found"
    exit 1
fi

check floorplan env CHECK_DB="$database" openroad -no_init -exit scripts/check_floorplan.tcl
check slvt env CHECK_DB="$database" openroad -no_init -exit scripts/check_slvt.tcl
check scan env CHECK_DB="$database" CHECK_SCAN_CHAINS="$chains" openroad -no_init -exit scripts/check_scan.tcl
check scan_sim env SCAN_DB="$database" SCAN_CHAINS="$chains" bash scripts/scan_sim.sh
for corner in slow fast; do
    check "clock_report $corner" env CHECK_DB="$database" CHECK_CORNER=$corner openroad -no_init -exit scripts/clock_report.tcl
done
check xcheck bash scripts/xcheck.sh "$rtl"

echo "own checks: ${#passed[@]} passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
