#!/bin/sh
# Own checks self-test

# Each case in tests/cases/own_*, and each written below, must fail on the item
# that it names, or pass where it says PASS. Arguments pick checks among scan
# xprop targets flat ir.
set -u
cd "$(dirname "$0")/.."
work=${OWN_SELFTEST_DIR:-build/own_checks/selftest}
mkdir -p "$work"
checks=${*:-scan xprop targets flat ir}
threads=${NUM_THREADS:-4}
passed=0
failed=0

newest_database() {
    for stage in 6_final 5_3_eco 5_route 5_1_grt 4_cts 3_place; do
        if [ -f "build/$1/$stage.odb" ]; then
            echo "build/$1/$stage.odb"
            return 0
        fi
    done
    return 1
}

# Give the top netlist for a trial of the flat timing while the top has no database
trial_top_netlist() {
    synthesized=build/revati_rdo/1_synth.v
    [ -f "$synthesized" ] || return 1
    python3 -c '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"rdo_quadrant #\(.*?\n  \) (u_quadrant\d)", r"rdo_quadrant \1", text, flags=re.S)
open(sys.argv[2], "w").write(text)
' "$synthesized" "$work/trial_top.v" && echo "$work/trial_top.v"
}

# Write the partition's parasitics with one loaded net inside it left out
drop_partition_net() {
    database=${OWN_PARTITION_DATABASE:-$(newest_database rdo_quadrant)} || return 1
    mkdir -p "$1"
    for corner in slow fast; do
        echo "own_selftest: extracting rdo_quadrant at the $corner corner from $database"
        OWN_FLAT_ROLE=prepare OWN_DATABASE=$database OWN_CORNER=$corner OWN_SPEF=$1/full_$corner.spef \
            openroad -exit -no_init -no_splash -threads "$threads" scripts/own_flat_timing.tcl \
            > "$1/prepare_$corner.log" 2>&1 || return 1
    done
    python3 -c '
import re, sys
folder = sys.argv[1]
dropped = None
for corner in ("slow", "fast"):
    text = open(f"{folder}/full_{corner}.spef").read()
    names = dict(re.findall(r"^(\*[0-9]+) (\S+)$", text, re.M))
    for block in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        name = names.get(block.group(1), block.group(1))
        connections = block.group(0).split("*CAP")[0]
        if dropped is None and "*P " not in connections and re.search(r"^\*I \S+ I ", connections, re.M):
            dropped = name
        if name == dropped:
            text = text[:block.start()] + text[block.end():]
            break
    else:
        sys.exit(f"no net to leave out at the {corner} corner")
    open(f"{folder}/rdo_quadrant_{corner}.spef", "w").write(text)
print(f"own_selftest: left net {dropped} out of the partition parasitics")
' "$1"
}

# Break the case's input in a scratch copy and run its check
run_case() {
    case_file=$1
    name=$2
    scratch=$work/$name
    rm -rf "$scratch"
    mkdir -p "$scratch"
    set -a
    case $case_file in
        /*) . "$case_file" ;;
        *) . "./$case_file" ;;
    esac
    set +a
    case $CHECK in
        scan)
            database=${DATABASE:-$(newest_database "$LEVEL")} || { echo "no database of $LEVEL"; return 2; }
            OWN_DATABASE=$database OWN_WORK_DIR=$scratch/prep openroad -exit -no_init -no_splash \
                -threads "$threads" scripts/own_scan_prep.tcl > "$scratch/prep.log" 2>&1 || return 2
            python3 scripts/own_netlist_edit.py --netlist "$scratch/prep/netlist.v" \
                --chains "build/$LEVEL/scan_chains.txt" --resets "$scratch/prep/resets.txt" \
                --edit "$EDIT" --out "$scratch/broken.v" || return 2
            python3 scripts/own_scan_sim.py "$LEVEL" --database "$database" --netlist "$scratch/broken.v" \
                --work "$scratch/run" --threads "$threads"
            ;;
        xprop)
            mkdir -p "$scratch/rtl"
            cp rtl/*.v "$scratch/rtl/"
            grep -F -v "$DELETE" "$FILE" > "$scratch/$FILE"
            if cmp -s "$FILE" "$scratch/$FILE"; then
                echo "the line '$DELETE' is not in $FILE"
                return 2
            fi
            python3 scripts/own_xprop.py --rtl-root "$scratch" --work "$scratch/run"
            ;;
        targets)
            database=${DATABASE:-$(newest_database "$LEVEL")} || { echo "no database of $LEVEL"; return 2; }
            OWN_SOURCE_DATABASE=$database OWN_SCRATCH_DATABASE=$scratch/$(basename "$database") \
                openroad -exit -no_init -no_splash "$EDIT_SCRIPT" > "$scratch/edit.log" 2>&1 || return 2
            OWN_LEVEL=$LEVEL OWN_DATABASE=$scratch/$(basename "$database") OWN_WORK_DIR=$scratch/run \
                NUM_THREADS=$threads openroad -exit -no_init -no_splash -threads "$threads" scripts/own_targets.tcl
            ;;
        flat)
            if [ "${DROP_NET:-0}" = 1 ]; then
                drop_partition_net "$scratch/spef" || return 2
                OWN_PARTITION_SPEF_DIR=$scratch/spef
                OWN_PARTITION_NETLIST=${database%.odb}.v
                [ -f "$OWN_PARTITION_NETLIST" ] || { echo "no netlist beside $database"; return 2; }
                export OWN_PARTITION_SPEF_DIR OWN_PARTITION_NETLIST
            fi
            if [ "${OWN_ESTIMATED:-0}" = 1 ] && ! newest_database revati_rdo > /dev/null; then
                OWN_TOP_NETLIST=$(trial_top_netlist) || { echo "no top netlist for a trial"; return 2; }
                OWN_TOP_SPEF=none
                export OWN_TOP_NETLIST OWN_TOP_SPEF
            fi
            OWN_WORK_DIR=$scratch/run OWN_HANDOFF_DIR=$scratch/handoff NUM_THREADS=$threads \
                openroad -exit -no_init -no_splash -threads "$threads" scripts/own_flat_timing.tcl
            ;;
        ir)
            python3 scripts/own_ir_sum.py --reports "$REPORTS"
            ;;
        *)
            echo "unknown check $CHECK"
            return 2
            ;;
    esac
}

# Write the cases that need no input file of their own
builtin=$work/cases
mkdir -p "$builtin/own_flat_timing"
cat > "$builtin/own_flat_timing/partition_net_removed.env" << 'EOF'
# One loaded net inside the partition has no parasitics, in all four instances
CHECK=flat
OWN_ESTIMATED=1
DROP_NET=1
EXPECT="FAIL annotation/rdo_quadrant/func/slow: 4 loaded nets without parasitics"
EOF

for check in $checks; do
    case $check in
        scan) folder=own_scan_sim ;;
        xprop) folder=own_xprop ;;
        targets) folder=own_targets ;;
        flat) folder=own_flat_timing ;;
        ir) folder=own_ir_sum ;;
        *) echo "own_selftest: unknown check $check"; exit 2 ;;
    esac
    found=0
    for case_file in tests/cases/$folder/*.env "$builtin/$folder"/*.env; do
        [ -f "$case_file" ] || continue
        found=1
        name=$(basename "$case_file" .env)
        log=$work/$name.log
        expect=$(sed -n 's/^EXPECT=//p' "$case_file" | tr -d '"')
        echo "own_selftest: $check case $name, log in $log"
        ( run_case "$case_file" "$name" ) > "$log" 2>&1
        status=$?
        if [ "$expect" = PASS ]; then
            if [ $status -eq 0 ]; then
                echo "own_selftest: PASS $name passes as it must"
                passed=$((passed + 1))
            else
                echo "own_selftest: FAIL $name did not pass (exit $status)"
                failed=$((failed + 1))
            fi
        elif [ $status -eq 1 ] && grep -q -F -- "$expect" "$log"; then
            echo "own_selftest: PASS $name fails on '$expect' as it must"
            grep -F -- "$expect" "$log" | head -1
            passed=$((passed + 1))
        else
            echo "own_selftest: FAIL $name exited $status without '$expect', see $log"
            tail -n 5 "$log"
            failed=$((failed + 1))
        fi
    done
    if [ $found -eq 0 ]; then
        echo "own_selftest: FAIL tests/cases/$folder holds no case"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
