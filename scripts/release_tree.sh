#!/bin/bash
# ==============================================================================
# release_tree.sh - source tree of a release from its commit
# ==============================================================================
# Usage: scripts/release_tree.sh COMMIT FOLDER   from the repository root
set -euo pipefail

commit=$1
tree=$2

# Commit in the history
in_history() {
    git cat-file -e "$commit^{commit}" 2>/dev/null
}

if ! in_history && [ "$(git rev-parse --is-shallow-repository)" = true ]; then
    if [ -n "$(git remote)" ]; then
        echo "release_tree: $commit is not in this shallow clone, fetching the whole history"
        git fetch --quiet --unshallow || true
    else
        echo "release_tree: commit $commit is not in this shallow clone, which has no remote to fetch it from; clone the repository with its history" >&2
        exit 1
    fi
fi
if ! in_history; then
    echo "release_tree: commit $commit is not in this clone's history; clone the repository with its history" >&2
    exit 1
fi

# Existing tree
# A tree that exists is never written again, since a rebuild may be running
# in it. Its files must still be those of the commit, bar the signoff record
# that a recorded run rewrites.
if [ -e "$tree" ]; then
    files=$(mktemp)
    hashes=$(mktemp)
    git ls-tree -r "$commit" | awk -F '\t' '$2 != "runs/signoff.csv" {split($1, f, " "); print f[3], $2}' \
        > "$files"
    cut -d ' ' -f 2- "$files" | while read -r path; do
        if [ -f "$tree/$path" ]; then git hash-object --no-filters "$tree/$path"; else echo missing; fi
    done > "$hashes"
    changed=$(paste -d ' ' "$hashes" "$files" | awk '$1 != $2 {print $3}')
    rm -f "$files" "$hashes"
    if [ -n "$changed" ]; then
        echo "release_tree: $tree differs from commit $commit in:" >&2
        echo "$changed" | head -n 20 | sed 's/^/  /' >&2
        echo "release_tree: remove $tree to write it again" >&2
        exit 1
    fi
    echo "release_tree: $tree holds commit $commit"
    exit 0
fi

# New tree
rm -rf "$tree.new"
mkdir -p "$tree.new"
git archive --format=tar "$commit" | tar -x -C "$tree.new"
mv "$tree.new" "$tree"
echo "release_tree: commit $commit written to $tree"
