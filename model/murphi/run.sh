#!/bin/sh
# Check the DTU tracker's Murphi models with rumur; exit 1 when a check fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"
failures=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error message that a seeded bug must raise.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3

    cp "$root/model/murphi/$model.m" "$out/$name.m"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$out/$name.m"
        if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
            echo "$name: no constant $constant in $model.m"
            failures=$((failures + 1))
            return
        fi
    done

    if ! rumur --quiet --threads 2 --pack-state off --deadlock-detection stuck \
            --output "$out/$name.c" "$out/$name.m"; then
        echo "$name: rumur failed"
        failures=$((failures + 1))
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "$name: compile failed"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(($(date +%s) - start))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

    # a verifier that runs out of time fails either way
    if [ "$code" -eq 124 ]; then
        result="FAIL (over $limit s)"
    elif [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            result=pass
        else
            result="FAIL ($(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//'))"
        fi
    else
        if [ "$code" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
            result="pass (caught: $expect)"
        else
            result="FAIL (seeded bug not caught)"
        fi
    fi

    printf '%-24s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
    case $result in
        FAIL*) failures=$((failures + 1)) ;;
    esac
}

# the design at two sizes of the message model
check messages          tracker_messages pass
check messages_window3  tracker_messages pass WINDOW=3 SLOTS=2
check pipeline          tracker_pipeline pass

# each model once with a seeded bug
check messages_seeded   tracker_messages "line drains" SEEDED_BUG=1
check messages_header   tracker_messages "acknowledgment names another DTU" SEEDED_BUG=2
check pipeline_seeded   tracker_pipeline "payload word never written" SEEDED_BUG=1

if [ "$failures" -ne 0 ]; then
    echo "$failures model check(s) failed; traces in $out"
    exit 1
fi
echo "all model checks passed"
