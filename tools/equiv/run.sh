#!/usr/bin/env bash
# ============================================================================
# run.sh : one eqcheck job on a copy of a netlist
# ============================================================================
# Usage: run.sh RUN_DIR NETLIST, with the EQUIV_* settings of equiv.mk in the
# environment. The exit code is eqcheck's own, so only 0 is a pass.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the resolved folder with its inputs in in/.
run_dir=$(realpath -m "$1")
netlist=$2

for file in "$netlist" "$EQUIV_REF" "$EQUIV_REF.boxes" "$EQUIV_JOB"; do
  [ -f "$file" ] || { echo "equivalence: $file is missing"; exit 5; }
done
[ -f "$EQUIV_HINTS/hints.lec" ] || { echo "equivalence: no synthesis stages in $EQUIV_HINTS"; exit 5; }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
cp "$EQUIV_REF" "$run_dir/in/ref.v"
cp "$EQUIV_REF.boxes" "$run_dir/in/ref.v.boxes"
cp -r "$EQUIV_HINTS" "$run_dir/in/stages"
python3 "$here/remove_ports.py" mca "$netlist" "$run_dir/in/net.v" $EQUIV_REMOVED_PORTS

# A metal-only revision's new registers sit in spare flip-flops: the copy
# gives each the name that the synthesized stage has for its register.
if [ -n "${EQUIV_REGISTERS:-}" ]; then
  [ -f "$EQUIV_REGISTERS" ] || { echo "equivalence: $EQUIV_REGISTERS is missing"; exit 5; }
  [ -f "${EQUIV_NAMES:-}" ] || { echo "equivalence: no synthesized netlist to take the register names from"; exit 5; }
  python3 "$here/rename_registers.py" "$run_dir/in/net.v" "$EQUIV_REGISTERS" "$EQUIV_NAMES" \
    || { echo "equivalence: the spare flip-flops could not be named"; exit 5; }
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
liberty=""
for file in $EQUIV_LIBS; do
  path=$(realpath -e "$file") || { echo "equivalence: library $file is missing"; exit 5; }
  liberty+="${liberty:+, }'$path'"
done

sed -e "s|@LIBERTY@|$liberty|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET_WALL_S@|$EQUIV_WALL_S|" \
    -e "s|@BUDGET_RSS_GB@|$EQUIV_RSS_GB|" \
    "$EQUIV_JOB" > "$run_dir/job.yaml"
if grep -v '^#' "$run_dir/job.yaml" | grep -q '@[A-Z_]*@'; then
  echo "equivalence: unfilled field in $run_dir/job.yaml"
  exit 4
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
cd "$run_dir"
status=0
$EQUIV_CMD job.yaml > eqcheck.out 2>&1 || status=$?

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
resources=$(python3 - 2>/dev/null <<'EOF'
import json
figures = json.load(open("report.json"))["resources"]
print("%.0f s, peak %.1f GB" % (figures["wall_s"], figures["peak_rss_mb"] / 1024))
EOF
) || resources="no report"

echo "equivalence $(basename "$run_dir"): exit $status, $resources, log in $run_dir/eqcheck.log"
grep -h -m 8 -E 'Found difference|diagnosis:|Verdict:' eqcheck.out | sed -e 's/^.*\[eqcheck\] /  /' | cut -c1-160 || true
exit $status
