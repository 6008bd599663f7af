#!/bin/sh
# sources.sh DIR RELEASE SUFFIX REV FILE...
# Writes the sources of one unit proof to DIR: each FILE as commit RELEASE
# has it, with its modules renamed to NAME_SUFFIX, and each FILE as revision
# REV has it (the work tree when REV is empty). Concurrent assertions inside
# the units are dropped, because the front end cannot read them, and the
# miters assume the inputs that they check.
set -eu

dir=$1
release=$2
suffix=$3
rev=$4
shift 4

rm -rf "$dir"
mkdir -p "$dir"
modules=$(printf '%s\n' "$@" | sed 's/\.sv$//' | paste -sd '|')

# an assertion may run over several lines, up to its semicolon
drop_assertions() {
  perl -0pe 's/^[^\n]*\bassert property\b[^;]*;[^\n]*\n//gm'
}

for file in "$@"; do
  git show "$release:rtl/$file" | sed -E "s/\b($modules)\b/\1_$suffix/g" | drop_assertions > "$dir/${file%.sv}_$suffix.sv"
  if [ -n "$rev" ]; then
    git show "$rev:rtl/$file" | drop_assertions > "$dir/$file"
  else
    drop_assertions < "rtl/$file" > "$dir/$file"
  fi
done

if grep -l 'assert property' "$dir"/*.sv; then
  echo "sources.sh: an assertion was left in the copies above"
  exit 1
fi

# The package and the clock gate of the work tree serve both versions, so a
# release whose package or clock gate has a line that the work tree lacks is
# refused. The derivative's proofs define DSCE_1K for every file, so a
# reference that reads it is refused as well.
git diff --numstat "$release" -- rtl/dsce_pkg.sv rtl/dsce_clock_gate.sv | while read -r _ deleted file; do
  if [ "$deleted" != 0 ]; then
    echo "sources.sh: $file of $release differs from the work tree in more than added lines"
    exit 1
  fi
done
if grep -l 'DSCE_1K' "$dir"/*_"$suffix".sv; then
  echo "sources.sh: a reference copy above reads DSCE_1K"
  exit 1
fi

cp rtl/dsce_pkg.sv rtl/dsce_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v "$dir/"
