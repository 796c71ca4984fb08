#!/bin/sh
# Check the DTU tracker's Murphi models with rumur; exit 1 when a check fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"
failures=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error messages (a grep pattern) that a seeded bug
# may raise. With two threads the first error found can differ between runs.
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
        elif grep -q 'error trace for' "$out/$name.log"; then
            result="FAIL ($(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//'))"
        elif grep -q 'not hit' "$out/$name.log"; then
            result="FAIL ($(grep -m 1 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//'))"
        else
            result="FAIL (exit $code)"
        fi
    else
        caught=$(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
        if [ "$code" -ne 0 ] && printf '%s\n' "$caught" | grep -q "$expect"; then
            result="pass (caught: $caught)"
        else
            result="FAIL (seeded bug not caught: ${caught:-no error})"
        fi
    fi

    printf '%-26s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
    case $result in
        FAIL*) failures=$((failures + 1)) ;;
    esac
}

# the design: the message model at two sizes, the pipeline model in its
# committed setting and with one part widened in each further run
check messages           tracker_messages pass
check messages_window3   tracker_messages pass WINDOW=3 SLOTS=2 CONTROL=0
check pipeline           tracker_pipeline pass
check pipeline_timing    tracker_pipeline pass LANE_FREE=1 EGRESS_FREE=1 DRAIN_CHECK=1
check pipeline_wait      tracker_pipeline pass PAGES=2 WAIT=1 GIVE_UP=1 CORRECTIONS=0 DRAIN_CHECK=1
check pipeline_pages     tracker_pipeline pass WORDS=3 PAGE_WORDS=2 PAGES=2 DRAIN_CHECK=1
check pipeline_egress    tracker_pipeline pass SLOTS=3 PAGES=3 EGRESS_FREE=1 CORRECTIONS=0 AGES=7 DRAIN_CHECK=1
check pipeline_tags3     tracker_pipeline pass TAGS=3 CORRECTIONS=0 DRAIN_CHECK=1

# the pool's lookup port and page returns: two lines on one lane, one line
# behind three lines that only drop, two lanes on shared pages, free timing
# of lanes and egress behind one dropping line, and the egress's lookup
# ahead on DTUs of two pages, for two lines and under free timing
check pool_port          pool_port pass
check pool_port_queue    pool_port pass LINES=1 QUEUE_LINES=4
check pool_port_lanes    pool_port pass LANES=2 CODEWORDS=2 CODEWORD_WORDS=1 PAGE_WORDS=2 SLOTS=1 DRAIN_CHECK=2
# With tready free, two dropping lines ran past 8 million states and out of
# time, so the free runs keep one.
check pool_port_free     pool_port pass LINES=1 QUEUE_LINES=2 LANE_FREE=1 EGRESS_FREE=1 LAST_BEATS=1
# In a hand run two slots per line took 3.3 million states and 172 s with
# the machine loaded, too near the limit, so this run has one.
check pool_port_ahead    pool_port pass SLOTS=1 CODEWORD_WORDS=3 PAGE_WORDS=2 PAGES=3
check pool_port_ahead_free pool_port pass LINES=1 QUEUE_LINES=2 CODEWORD_WORDS=3 PAGE_WORDS=2 PAGES=3 LANE_FREE=1 EGRESS_FREE=1

# seeded bugs and settings outside the rules, each of which must be caught
check messages_seeded    tracker_messages "line drains" SEEDED_BUG=1 WINDOW=3 WAIT=2 PAGES=3
check messages_header    tracker_messages "acknowledgment names another DTU" SEEDED_BUG=2
check messages_stored    tracker_messages "line drains" SEEDED_BUG=3
check messages_overbooked tracker_messages "line drains" WINDOW=3 WAIT=2 CONTROL=0
check pipeline_report    tracker_pipeline "misses its correction\|never written\|page given back" SEEDED_BUG=1 DRAIN_CHECK=0
check pipeline_freeze    tracker_pipeline "acknowledgment missing at its fixed time" SEEDED_BUG=2 DRAIN_CHECK=0
check pipeline_tag       tracker_pipeline "more DTUs in flight than tags\|acknowledgment missing" SEEDED_BUG=3 DRAIN_CHECK=0
check pipeline_room      tracker_pipeline "waiting room exceeded" SEEDED_BUG=4 DRAIN_CHECK=0
check pipeline_giveup    tracker_pipeline "line drains" SEEDED_BUG=5 PAGES=2 WAIT=1 GIVE_UP=1 CORRECTIONS=0 DRAIN_CHECK=1
check pipeline_short     tracker_pipeline "egress finds no page of a released DTU" SEEDED_BUG=6 DRAIN_CHECK=0
check pipeline_page_end  tracker_pipeline "egress reads a page given back\|egress reads another DTU's page" SEEDED_BUG=7 WORDS=3 PAGE_WORDS=2 PAGES=2 DRAIN_CHECK=0
check pipeline_release   tracker_pipeline "correction lands in" DISCARD_DELAY=0 DRAIN_CHECK=0
check pipeline_readout   tracker_pipeline "page given back\|another DTU's page" READOUT=3 DRAIN_CHECK=0
check pool_port_bypass   pool_port "two pages" SEEDED_BUG=1 LANES=2 CODEWORDS=2 CODEWORD_WORDS=1 PAGE_WORDS=2 SLOTS=1 DRAIN_CHECK=0
check pool_port_invalidate pool_port "translation names a page given back" SEEDED_BUG=2 DRAIN_CHECK=0
check pool_port_register pool_port "page lost\|pool drains" SEEDED_BUG=3 DRAIN_CHECK=0
# With DTUs of one page a lane still holds the last DTU's translation when
# the next DTU writes its first word.
check pool_port_slot     pool_port "page given back\|another DTU's page\|translation names" SEEDED_BUG=4 PAGE_WORDS=2 DRAIN_CHECK=0
check pool_port_return   pool_port "lands in a page given back" RETURN_STAGE=0 DRAIN_CHECK=0
check pool_port_readout  pool_port "page given back\|another DTU's page\|translation names" READOUT=4 DRAIN_CHECK=0
check pool_port_queue_readout pool_port "page given back\|another DTU's page\|translation names" READOUT=5 LINES=1 QUEUE_LINES=4 DRAIN_CHECK=0
check pool_port_gap      pool_port "second drop of a line" DECISION_GAP=3 LINES=1 QUEUE_LINES=4 DRAIN_CHECK=0
check pool_port_correction pool_port "misses its correction" CORRECTION_LEAD=0 DRAIN_CHECK=0
check pool_port_next     pool_port "page ahead is not the next page" SEEDED_BUG=5 LINES=1 QUEUE_LINES=2 CODEWORD_WORDS=3 PAGE_WORDS=2 PAGES=3 DRAIN_CHECK=0
check pool_port_index    pool_port "looks up a page other than the next" SEEDED_BUG=6 DRAIN_CHECK=0
check pool_port_room     pool_port "queue entry taken while its word is sent" SEEDED_BUG=7 LINES=1 QUEUE_LINES=2 LANE_FREE=1 EGRESS_FREE=1 DRAIN_CHECK=0

if [ "$failures" -ne 0 ]; then
    echo "$failures model check(s) failed; traces in $out"
    exit 1
fi
echo "all model checks passed"
