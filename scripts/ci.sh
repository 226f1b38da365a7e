#!/usr/bin/env bash
# Landing checks: function sign-off, flow through placement, equivalence,
# early constraint sign-off and the project's own floorplan, scan and start-up
# checks. Every step runs; the closing line counts them.
set -u
cd "$(dirname "$0")/.."

config=signoff/adrift_rec.toml

# The function sign-offs of both releases and the speed grade's checks run
# beside the flow and the layout checks. Their bench and mutant runs take one core each, and the flow's
# stages take their own thread count, so together they fill the machine's 15
# cores.
function_jobs=8
eco_jobs=4
grade_jobs=2
layout_jobs=2
layout_threads=4
layout_make="make THREADS=$layout_threads"
# the lockstep runs of releases 1.3 and 1.4 on four seeds, where their sign-off runs twelve
r13_seeds="1 2 3 4"
r14_seeds="1 2 3 4"
passed=0
failed=0
open=0
failures=""

# A check of our own that is known to miss stands in signoff/pending under its
# step name (a key without a colon); it is then reported open, not failed, and
# a listed step that passes must lose its row.
listed() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        if listed "$name"; then
            failed=$((failed + 1))
            failures="$failures $name"
            echo "FAIL $name ($((SECONDS - start)) s): passes, so its row in signoff/pending must go"
        else
            passed=$((passed + 1))
            echo "PASS $name ($((SECONDS - start)) s)"
        fi
    elif listed "$name"; then
        open=$((open + 1))
        echo "OPEN $name ($((SECONDS - start)) s): listed in signoff/pending"
        tail -5 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -20 "$log" | sed 's/^/    /'
    fi
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log" | sed 's/^/    /' || true
}

# A group of steps that ran in the background: its lines, and its counts added
# to the totals. A group that printed fewer verdicts than it has steps fails.
tally() {
    local out=build/ci/$1.out
    local group_passed group_open group_failed
    cat "$out"
    group_passed=$(grep -c '^PASS ' "$out")
    group_open=$(grep -c '^OPEN ' "$out")
    group_failed=$(grep -c '^FAIL ' "$out")
    passed=$((passed + group_passed))
    open=$((open + group_open))
    failed=$((failed + group_failed))
    if [ $((group_passed + group_open + group_failed)) -ne "$2" ]; then
        failed=$((failed + 1))
        failures="$failures $1"
    elif [ "$group_failed" -ne 0 ]; then
        failures="$failures $1"
    fi
}

# function: lock, design rules, every bench run on the RTL, mutants and coverage
mkdir -p build/ci
# Release 1.1's patched sources are made once here, since its own checks, the
# speed grade's copy and release 1.2's copy start from them in parallel, and
# each later release's copy starts from the one before.
make eco-source > build/ci/eco-source.log 2>&1 || true
make grade-source > build/ci/grade-source.log 2>&1 || true
make source-1.2 > build/ci/source-1.2.log 2>&1 || true
make source-1.3 > build/ci/source-1.3.log 2>&1 || true
make source-1.4 > build/ci/source-1.4.log 2>&1 || true
( step signoff-function signoff run "$config" --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-function -j "$function_jobs" > build/ci/signoff-function.out ) &
function_pid=$!

# release 1.1: the patch still applies, and its design rules and bench pass
# on the patched copy
( step eco-function sh -c "make eco-source && signoff run signoff/adrift_rec_eco.toml --only lock,design,bench \
    --out build/signoff/ci-eco -j $eco_jobs" > build/ci/eco-function.out ) &
eco_pid=$!

# speed grade 9600: its lock and design checks on the grade's sources, its
# flow through placement at 0.833 ns, and the early sign-off of its
# constraints on that placement
(
    step grade-function sh -c "make grade-source && signoff run signoff/adrift_rec_9600.toml --only lock,design \
        --out build/signoff/ci-grade -j $grade_jobs"
    step grade-place $layout_make place-9600
    step grade-early signoff run signoff/adrift_rec_9600.toml --early build/adrift_rec_9600/3_place.def \
        --out build/signoff/ci-grade-early -j "$layout_jobs"
) > build/ci/grade.out &
grade_pid=$!

# release 2.1: its lock and design checks on its patched sources, its flow
# through placement with the spare cells, the early sign-off of its
# constraints on that placement, its floorplan check with the spares and their
# bad inputs, and the reset-alone bench's bad inputs on its RTL
(
    step lp-function sh -c "make lp-source && signoff run signoff/adrift_rec_9600_lp.toml --only lock,design \
        --out build/signoff/ci-lp -j $grade_jobs"
    step lp-place $layout_make place-9600-lp
    step lp-early signoff run signoff/adrift_rec_9600_lp.toml --early build/adrift_rec_9600_lp/3_place.def \
        --out build/signoff/ci-lp-early -j "$layout_jobs"
    step lp-floorplan $layout_make lp-run-check-floorplan
    step lp-floorplan-bad-inputs $layout_make lp-run-check-floorplan-cases
    step lp-reset-alone-bad-inputs $layout_make reset-alone-9600-lp-bad
) > build/ci/lp.out &
lp_pid=$!

# release 1.2: its lock, design and bench checks on the repaired sources, and
# the directed runs of the repairs on its RTL and on release 1.1's
(
    step r12-function sh -c "make source-1.2 && signoff run signoff/adrift_rec_1_2.toml --only lock,design,bench \
        --out build/signoff/ci-r12 -j $grade_jobs"
    step r12-repairs make repairs-1.2
    step r12-repairs-on-1.1 make repairs-on-1.1
) > build/ci/r12.out &
r12_pid=$!

# release 1.3: its lock, design and bench checks on its sources, and the
# directed runs of the stall rule and the repairs on its RTL and on release
# 1.2's
(
    step r13-function sh -c "make source-1.3 && signoff run signoff/adrift_rec_1_3.toml --only lock,design,bench \
        --out build/signoff/ci-r13 -j $grade_jobs"
    step r13-repairs make repairs-1.3 R13_RUN_JOBS=2 R13_SEEDS="$r13_seeds"
    step r13-repairs-on-1.2 make repairs-on-1.2 R13_RUN_JOBS=2
) > build/ci/r13.out &
r13_pid=$!

# release 1.4: its lock, design and bench checks on its sources, the directed
# runs of its repairs and the earlier ones on its RTL and on release 1.3's,
# its flow through placement and the early sign-off of its constraints on that
# placement
(
    step r14-function sh -c "make source-1.4 && signoff run signoff/adrift_rec_1_4.toml --only lock,design,bench \
        --out build/signoff/ci-r14 -j $grade_jobs"
    step r14-repairs make repairs-1.4 R14_RUN_JOBS=2 R14_SEEDS="$r14_seeds"
    step r14-repairs-on-1.3 make repairs-on-1.3 R14_RUN_JOBS=2
    step r14-place $layout_make place-1.4
    step r14-early signoff run signoff/adrift_rec_1_4.toml --early build/adrift_rec_1_4/3_place.def \
        --out build/signoff/ci-r14-early -j "$layout_jobs"
) > build/ci/r14.out &
r14_pid=$!

# synthesis, floorplan, scan swap, placement and scan stitch
step flow-place $layout_make place

# the placed netlist against the RTL
step equivalence $layout_make equivalence

# constraints and taps on the placed layout, in every mode and corner
step signoff-early signoff run "$config" --early build/adrift_rec/3_place.def --out build/signoff/ci-early -j "$layout_jobs"

# floorplan, keep-out, pin, layer and chain targets, and their bad inputs
step floorplan $layout_make check-floorplan
step floorplan-bad-inputs $layout_make check-floorplan-cases

# scan shift through every chain of the placed netlist, and a cut chain
step scan-shift $layout_make scan-shift
step scan-shift-cut-chain $layout_make scan-shift-cut

# four-state start-up and SLVT share, each with its bad input
step startup $layout_make check-startup
step startup-bad-input $layout_make check-startup-bad
step slvt $layout_make check-slvt SLVT_DESIGN=build/adrift_rec/3_place.def
step slvt-bad-input $layout_make check-slvt-bad SLVT_DESIGN=build/adrift_rec/3_place.def

# the sign-off runs in the background, counted once they end
wait "$eco_pid"
cat build/ci/eco-function.out
case "$(head -1 build/ci/eco-function.out)" in
    PASS*) passed=$((passed + 1)) ;;
    OPEN*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); failures="$failures eco-function" ;;
esac
wait "$grade_pid"
tally grade 3
wait "$lp_pid"
tally lp 6
wait "$r12_pid"
tally r12 3
wait "$r13_pid"
tally r13 3
wait "$r14_pid"
tally r14 5
wait "$function_pid"
cat build/ci/signoff-function.out
case "$(head -1 build/ci/signoff-function.out)" in
    PASS*) passed=$((passed + 1)) ;;
    OPEN*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); failures="$failures signoff-function" ;;
esac

echo "ci: $open open (listed in signoff/pending)"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
