#!/bin/bash
# Rebuilds flow/base/release_1_2.v.gz, release 1.2's synthesized netlist, from the commit that built it.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
commit=b9d4a6d
work="$(mktemp -d)"
git -C "$root" worktree add --detach "$work/tree" "$commit"
trap 'git -C "$root" worktree remove --force "$work/tree"; rm -rf "$work"' EXIT

make -C "$work/tree" synth BUILD="$work/build" NUM_CORES="${NUM_CORES:-4}"
gzip -n -9 -c "$work/build/synth/1_2_yosys.v" > "$root/flow/base/release_1_2.v.gz"
cp "$work/build/synth/synth_stat.txt" "$root/flow/base/release_1_2_synth_stat.txt"
(cd "$work/build/synth" && sha256sum 1_2_yosys.v) > "$root/flow/base/release_1_2.sha256"
git -C "$root" diff --stat -- flow/base
