#!/usr/bin/env bash
set -euo pipefail

out=$1
files=${FILES:-flow/files.f}
top=${TOP:-deprec_top}
options=${SYNTH_OPTIONS:-}
mkdir -p "$out"

# primitives come in as blackboxes so read_slang can elaborate instances with parameters
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/synth.log" -p "
read_slang -v $cells -f $files --top $top
synth_ecp5 -top $top $options -json $out/$top.json
tee -q -o $out/stat.json stat -json
"
