#!/bin/sh
# sources.sh DIR REV FILE...
# Writes the sources of one unit proof to DIR: each FILE as release 1.2 has
# it, with its modules renamed to NAME_r12, and each FILE as revision REV has
# it (the work tree when REV is empty). Concurrent assertions inside the units
# are dropped, because the front end cannot read them, and the miters assume
# the inputs that they check.
set -eu

dir=$1
rev=$2
shift 2
release=76d9d7d

rm -rf "$dir"
mkdir -p "$dir"
modules=$(printf '%s\n' "$@" | sed 's/\.sv$//' | paste -sd '|')

for file in "$@"; do
  git show "$release:rtl/$file" | sed -E "s/\b($modules)\b/\1_r12/g; /assert property/d" > "$dir/${file%.sv}_r12.sv"
  if [ -n "$rev" ]; then
    git show "$rev:rtl/$file" | sed '/assert property/d' > "$dir/$file"
  else
    sed '/assert property/d' "rtl/$file" > "$dir/$file"
  fi
done

# the package and the clock gate are the same in both
cp rtl/dsce_pkg.sv rtl/dsce_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v "$dir/"
