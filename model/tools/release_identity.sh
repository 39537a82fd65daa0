#!/bin/bash
# Release 1.1 identity of the case files
#
# usage: release_identity.sh COMMIT CASEGEN WORK [JOBS]
set -u

commit=$1
casegen=$2
work=$3
jobs=${4:-3}
root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
    echo "FAIL release identity: $*"
    exit 1
}

# resolve the release commit in this checkout
full=$(git -C "$root" rev-parse --verify --quiet "$commit^{commit}") ||
    fail "commit $commit is not in the repository at $root (a shallow or exported checkout cannot run this check)"
[ -x "$casegen" ] || fail "no case generator at $casegen"
mkdir -p "$work"

# build the release model once per commit
release=$work/release-$full
if [ ! -x "$release/build/rme_casegen" ]; then
    echo "release identity: building rme_casegen of $commit in $release"
    rm -rf "$release"
    mkdir -p "$release/source"
    git -C "$root" archive "$full" model | tar -x -C "$release/source" || fail "git archive of $commit failed"
    cmake -S "$release/source/model" -B "$release/build" -DCMAKE_BUILD_TYPE=Release > "$release/cmake.log" 2>&1 ||
        fail "cmake of the release model failed, see $release/cmake.log"
    cmake --build "$release/build" --target rme_casegen -j "$jobs" > "$release/build.log" 2>&1 ||
        fail "build of the release model failed, see $release/build.log"
fi
old=$release/build/rme_casegen

# take the case list and manifests from the release commit itself
manifests=$work/manifests
rm -rf "$manifests" "$work/release_out" "$work/current_out"
mkdir -p "$manifests"
cases=$(git -C "$root" ls-tree --name-only "$full" tests/cases/ | while read -r path; do
    if git -C "$root" cat-file -e "$full:$path/case.txt" 2>/dev/null; then basename "$path"; fi
done)
[ -n "$cases" ] || fail "no case manifests under tests/cases at $commit"
for name in $cases; do
    git -C "$root" show "$full:tests/cases/$name/case.txt" > "$manifests/$name.txt" || fail "cannot read $name/case.txt"
done
count=$(echo "$cases" | wc -w)
echo "release identity: $count cases of $commit, each expanded by both generators, $jobs at a time"

# expand every case with both generators
expand() {
    local generator=$1 side=$2 name=$3
    if ! "$generator" --manifest "$manifests/$name.txt" --out "$work/${side}_out/$name" > "$work/${side}_out/$name.log" 2>&1; then
        echo "FAIL $side $name"
        return 1
    fi
    echo "release identity: $side $name expanded"
}
export -f expand
export manifests work
mkdir -p "$work/release_out" "$work/current_out"
status=0
for name in $cases; do
    echo "$old release $name"
    echo "$casegen current $name"
done | xargs -P "$jobs" -L 1 bash -c 'expand "$0" "$1" "$2"' || status=1
[ $status -eq 0 ] || fail "a generator failed, logs in $work/release_out and $work/current_out"

# Since release 1.1 every read also costs the read end hold, so the finish figure of a
# band entry (word 3 [31:16]) and its table's CRC word may change, and summary.txt gives
# its clocks at the read cost. identity_compare.py names each changed field and requires every
# other byte of every file to be equal.
compare() {
    python3 "$root/model/tools/identity_compare.py" "$@"
}

# Cases whose pages were rebuilt because they sit at a budget that the read cost moved.
# Each must still differ, or it belongs back in the comparison.
rebuilt="budget_limit budget_over"

different=0
files=0
bytes=0
for name in $cases; do
    if echo "$rebuilt" | tr ' ' '\n' | grep -qx "$name"; then
        if compare "$work/release_out/$name" "$work/current_out/$name" "$name" > /dev/null; then
            echo "release identity: $name is listed as rebuilt but matches release 1.1 apart from the named fields"
            different=$((different + 1))
        else
            echo "release identity: $name was rebuilt at its budgets for the read cost, not compared"
        fi
        continue
    fi
    if compare "$work/release_out/$name" "$work/current_out/$name" "$name"; then
        size=$(du -sb --exclude='*.log' "$work/current_out/$name" | cut -f1)
        number=$(ls "$work/current_out/$name" | grep -vc '\.log$')
        files=$((files + number))
        bytes=$((bytes + size))
    else
        different=$((different + 1))
    fi
done

# the comparison must see a planted change in lines.bin and in the budget table
first=$(echo "$cases" | head -n 1)
planted=$work/planted
for change in lines placements finish; do
    rm -rf "$planted"
    cp -r "$work/current_out/$first" "$planted"
    if [ $change = lines ]; then
        target=$planted/lines.bin
        [ -s "$target" ] || fail "no lines.bin in $first to plant a difference in"
        offset=$(($(stat -c %s "$target") / 2))
        byte=$(od -An -tu1 -j "$offset" -N 1 "$target" | tr -d ' ')
        printf "$(printf '\\%03o' $((byte ^ 1)))" | dd of="$target" bs=1 seek="$offset" conv=notrunc status=none
        echo "release identity: planted a byte flip at $offset of $first/lines.bin"
        compare "$work/release_out/$first" "$planted" "$first" > /dev/null && fail "the flip in $first/lines.bin was not seen"
    else
        compare "$work/release_out/$first" "$planted" "$first" --plant $change > "$work/planted.log" &&
            fail "the planted $change change in $first was not seen: $(tail -n 1 "$work/planted.log")"
        cat "$work/planted.log"
    fi
    echo "release identity: planted $change change seen"
done
rm -rf "$planted"

# cases added since the release are listed, not compared
for manifest in "$root"/tests/cases/*/case.txt; do
    name=$(basename "$(dirname "$manifest")")
    if ! echo "$cases" | grep -qx "$name"; then
        echo "release identity: $name is not a case of $commit, not compared"
    fi
done

if [ $different -ne 0 ]; then
    fail "$different of $count cases fail the comparison with $commit"
fi
rm -rf "$work/release_out" "$work/current_out"
echo "PASS release identity: $(($count - $(echo $rebuilt | wc -w))) cases, $files files, $bytes bytes equal to $commit but the named fields, $(echo $rebuilt | wc -w) rebuilt"
