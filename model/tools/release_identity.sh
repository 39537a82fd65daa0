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

# Since release 1.1 queue.txt names the reason of every refused page, and its band or
# record, on the line right after the page ("  refusal reason R", then " band B",
# " record N" or nothing). This is the only change allowed: exactly one such line is
# taken out after each bad_page or over_budget page, and one anywhere else stays in.
strip_refusals() {
    awk '
        after_refused && /^  refusal reason [0-9]+( band [0-9]+| record [0-9]+)?$/ { removed++; after_refused = 0; next }
        { after_refused = ($1 == "page" && ($5 == "bad_page" || $5 == "over_budget")); refused += after_refused; print }
        END { if (removed != refused) { printf "%d refusal lines for %d refused pages\n", removed, refused > "/dev/stderr"; exit 1 } }
    ' "$1"
}

# compare every file byte for byte, the file lists too
compare() {
    local left=$1 right=$2
    local difference=0
    if [ "$(cd "$left" && ls | grep -v '\.log$')" != "$(cd "$right" && ls | grep -v '\.log$')" ]; then
        echo "  files differ: $(cd "$left" && ls | tr '\n' ' ')against $(cd "$right" && ls | tr '\n' ' ')"
        difference=1
    fi
    for file in $(cd "$left" && ls | grep -v '\.log$'); do
        [ -f "$right/$file" ] || continue
        if [ "$file" = queue.txt ]; then
            if ! strip_refusals "$right/queue.txt" > "$right/queue.stripped" 2> "$right/queue.error"; then
                echo "  queue.txt: $(cat "$right/queue.error")"
                difference=1
            elif ! cmp -s "$left/queue.txt" "$right/queue.stripped"; then
                echo "  queue.txt differs without its refusal lines: $(cmp "$left/queue.txt" "$right/queue.stripped" 2>&1 | head -n 1)"
                difference=1
            fi
            rm -f "$right/queue.stripped" "$right/queue.error"
        elif ! cmp -s "$left/$file" "$right/$file"; then
            echo "  $file differs: $(cmp "$left/$file" "$right/$file" 2>&1 | head -n 1)"
            difference=1
        fi
    done
    return $difference
}
different=0
files=0
bytes=0
refusals=0
for name in $cases; do
    if compare "$work/release_out/$name" "$work/current_out/$name"; then
        size=$(du -sb --exclude='*.log' "$work/current_out/$name" | cut -f1)
        number=$(ls "$work/current_out/$name" | grep -vc '\.log$')
        added=$(grep -c '^  refusal reason ' "$work/current_out/$name/queue.txt")
        size=$((size - $(grep '^  refusal reason ' "$work/current_out/$name/queue.txt" | wc -c)))
        files=$((files + number))
        bytes=$((bytes + size))
        refusals=$((refusals + added))
        echo "release identity: $name: $number files identical ($size bytes, $added refusal lines taken out of queue.txt)"
    else
        echo "release identity: $name differs from release 1.1"
        different=$((different + 1))
    fi
done

# the comparison must see a planted one-byte difference
first=$(echo "$cases" | head -n 1)
planted=$work/planted
rm -rf "$planted"
cp -r "$work/current_out/$first" "$planted"
target=$planted/lines.bin
[ -s "$target" ] || fail "no lines.bin in $first to plant a difference in"
offset=$(($(stat -c %s "$target") / 2))
byte=$(od -An -tu1 -j "$offset" -N 1 "$target" | tr -d ' ')
printf "$(printf '\\%03o' $((byte ^ 1)))" | dd of="$target" bs=1 seek="$offset" conv=notrunc status=none
if compare "$work/release_out/$first" "$planted" > /dev/null; then
    fail "a byte flipped at $offset of $first/lines.bin was not seen"
fi
echo "release identity: planted byte flip in $first/lines.bin seen"

# and a refusal line after a page that was admitted
rm -rf "$planted"
cp -r "$work/current_out/$first" "$planted"
grep -q ' admitted ' "$planted/queue.txt" || fail "no admitted page in $first/queue.txt to plant a refusal line after"
sed -i '0,/ admitted /{/ admitted /a\
  refusal reason 1
}' "$planted/queue.txt"
if compare "$work/release_out/$first" "$planted" > /dev/null; then
    fail "a refusal line after an admitted page of $first/queue.txt was not seen"
fi
echo "release identity: planted refusal line after an admitted page of $first/queue.txt seen"
rm -rf "$planted"

# cases added since the release are listed, not compared
for manifest in "$root"/tests/cases/*/case.txt; do
    name=$(basename "$(dirname "$manifest")")
    if ! echo "$cases" | grep -qx "$name"; then
        echo "release identity: $name is not a case of $commit, not compared"
    fi
done

if [ $different -ne 0 ]; then
    fail "$different of $count cases differ from $commit"
fi
rm -rf "$work/release_out" "$work/current_out"
echo "PASS release identity: $count cases, $files files, $bytes bytes identical to $commit, queue.txt without its $refusals refusal lines"
