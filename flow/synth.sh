#!/usr/bin/env bash
set -euo pipefail

out=$1
files=${FILES:-flow/files.f}
top=${TOP:-deprec_top}
options=${SYNTH_OPTIONS:-}
mkdir -p "$out"

# primitives come in as blackboxes so read_slang can elaborate instances with parameters
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# a trial run may empty named instances of the top, for example lanes[3].lane
read="read_slang -v $cells -f $files --top $top"
if [ -n "${SYNTH_EMPTY:-}" ]; then
  read="$read --keep-hierarchy; hierarchy -top $top"
  for instance in $SYNTH_EMPTY; do
    pattern=$(echo "$instance" | tr '[]' '??')
    read="$read; delete *.$pattern/c:*"
  done
  read="$read; hierarchy -top $top; setundef -zero -undriven"
fi

TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/synth.log" -p "
$read
synth_ecp5 -top $top $options -json $out/$top.json
tee -q -o $out/stat.json stat -json
"
