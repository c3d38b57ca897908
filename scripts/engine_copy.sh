#!/bin/sh
# =============================================================================
# engine_copy.sh  -  RTL copy with another syndrome engine count
# =============================================================================

set -e
count=${1:?engine count}
source_dir=${2:?RTL folder}
copy_dir=${3:?folder of the copy}

case "$count" in
    9|1[0-6]) ;;
    *) echo "engine_copy.sh: $count is not a count from 9 to 16" >&2; exit 1 ;;
esac

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp "$source_dir"/*.sv "$copy_dir/"

# Only the default of the top's parameter moves, so that the testbench runs
# as it is locked, with no parameter of its own
sed "s/^\(  parameter int  *SYNDROME_ENGINES *= *\)[0-9][0-9]*,/\1$count,/" \
    "$source_dir/dibang_rwv.sv" > "$copy_dir/dibang_rwv.sv"

changed=$(diff "$source_dir/dibang_rwv.sv" "$copy_dir/dibang_rwv.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ] || ! grep -q "^  parameter int  *SYNDROME_ENGINES *= *$count,\$" "$copy_dir/dibang_rwv.sv"; then
    echo "engine_copy.sh: SYNDROME_ENGINES of $source_dir/dibang_rwv.sv not set to $count ($changed lines changed)" >&2
    exit 1
fi
echo "engine_copy.sh: SYNDROME_ENGINES = $count in $copy_dir"
