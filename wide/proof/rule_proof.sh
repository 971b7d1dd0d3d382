#!/usr/bin/env bash
# ==============================================================================
# rule_proof.sh
# Induction proof of the release 1.7 loss rule
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
proof=$root/wide/proof
platform=${PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
limit=${RULE_TIMEOUT:-300}

plain_arith=
self_test=0
while [ $# -gt 0 ]; do
    case "$1" in
        --plain-arith) plain_arith=$(realpath "$2"); shift 2 ;;
        --self-test)   self_test=1; shift ;;
        *)             break ;;
    esac
done
[ $# -ge 1 ] || { echo "usage: $0 [--plain-arith FILE] [--self-test] OUT [TASK...]"; exit 2; }
out=$(mkdir -p "$1" && realpath "$1")
shift
tasks=("$@")
[ ${#tasks[@]} -gt 0 ] || tasks=(arith settle reduction top)

for tool in sby yosys yices-smt2 patch; do
    command -v "$tool" > /dev/null || { echo "rule proof: missing tool $tool"; exit 1; }
done

# ------------------------------------------------------------------------------
# Release 1.6: the base RTL with the ECO 2 patch
# ------------------------------------------------------------------------------

rm -rf "$out/release-1.6" "$out/patched" "$out/plain" "$out/proof"
mkdir -p "$out/release-1.6" "$out/patched" "$out/plain"
cp -R "$root/rtl" "$out/release-1.6/"
patch -p1 --no-backup-if-mismatch --quiet -d "$out/release-1.6" < "$root/eco/eco2/rtl.patch"

# The patched modules take a suffix, so that both sides stand in one design.
for name in drs drs_reduction drs_sample_arith; do
    sed -E "s/^module ${name}( |\$)/module ${name}_patched\1/" \
        "$out/release-1.6/rtl/$name.sv" > "$out/patched/$name.sv"
    grep -q "^module ${name}_patched\b" "$out/patched/$name.sv" \
        || { echo "rule proof: no module $name in the patched $name.sv"; exit 1; }
done

# ------------------------------------------------------------------------------
# File lists of both releases
# ------------------------------------------------------------------------------

python3 - "$root" "$out" <<'EOF'
import json, os, shutil, sys
root, out = sys.argv[1], sys.argv[2]

# Release 1.6 file list, read where the patch was applied
files = json.load(open(os.path.join(root, "design.json")))["files"]
with open(os.path.join(out, "release-1.6/rtl/release.f"), "w") as listing:
    listing.writelines(os.path.basename(name) + "\n" for name in files)

# Release 1.7 files, copied into plain/
files = json.load(open(os.path.join(root, "wide/design.json")))["files"]
with open(os.path.join(out, "plain/release.f"), "w") as listing:
    for name in files:
        shutil.copy(os.path.join(root, name), os.path.join(out, "plain"))
        listing.write(os.path.basename(name) + "\n")
EOF

if [ "$self_test" = 1 ]; then
    row=$(grep -m1 "^round_lost_old[[:space:]]" "$root/wide/copies.txt" || true)
    [ -n "$row" ] || { echo "rule proof self-test: FAIL, no row round_lost_old in wide/copies.txt"; exit 1; }
    read -r _ _ rest <<< "$row"
    expression=$(printf '%s\n' "$rest" | sed -E 's/[[:space:]]+[^[:space:]]+[[:space:]]*$//')
    sed -i -e "$expression" "$out/plain/drs_sample_arith.sv"
    if cmp -s "$root/wide/rtl/drs_sample_arith.sv" "$out/plain/drs_sample_arith.sv"; then
        echo "rule proof self-test: FAIL, round_lost_old does not change drs_sample_arith.sv"
        exit 1
    fi
    tasks=(arith)
elif [ -n "$plain_arith" ]; then
    cp "$plain_arith" "$out/plain/drs_sample_arith.sv"
fi

cp -R "$proof" "$out/proof"
cp "$platform/lib/NLDM/fakeram_256x128.lib" "$out/"

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

status=0
for task in "${tasks[@]}"; do
    start=$(date +%s)
    rc=0
    RULE_WORK=$out timeout "$limit" sby -f "$proof/rule_proof.sby" -d "$out/$task" "$task" \
        > "$out/$task.log" 2>&1 || rc=$?
    seconds=$(( $(date +%s) - start ))
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$task.log" | tail -1)
    [ "$rc" = 124 ] && result=TIMEOUT
    echo "rule proof: $task: ${result:-ERROR} (exit $rc, $seconds s)"
    grep -h "summary:.*\(failed\|counterexample\|successful\|returned\)" "$out/$task.log" \
        | sed 's/^.*summary: /    /' || true
    if [ "$self_test" = 1 ]; then
        if [ "$result" = FAIL ] && grep -q "counterexample trace \[basecase\]" "$out/$task.log"; then
            echo "rule proof self-test: PASS, the copy round_lost_old gives a counterexample"
        else
            echo "rule proof self-test: FAIL, the copy round_lost_old gives no counterexample"
            status=1
        fi
    elif [ "$rc" != 0 ] || [ "$result" != PASS ]; then
        status=1
    fi
done
exit $status
