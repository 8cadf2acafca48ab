#!/usr/bin/env bash
# Usage: scripts/released_tree.sh COMMIT DIR
# Writes the whole tree of COMMIT, the source of an earlier release, into DIR, once, and again
# only when COMMIT changes.
set -euo pipefail

commit=${1:?commit}
dir=${2:?folder}

if ! git cat-file -e "$commit^{tree}" 2>/dev/null; then
    echo "released_tree: this checkout does not hold commit $commit, whose tree builds an earlier release ($dir)." >&2
    echo "released_tree: clone the repository with its whole history (no --depth) and run again." >&2
    exit 1
fi

if [[ -f $dir/.commit && $(cat "$dir/.commit") == "$commit" ]]; then
    exit 0
fi

# Built files of an older tree are kept apart, since their stages would not be redone
rm -rf "$dir"
mkdir -p "$dir"
git archive --format=tar "$commit" | tar -x -C "$dir"
echo "$commit" > "$dir/.commit"
echo "released_tree: $dir holds the tree of $commit"
