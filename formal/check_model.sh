#!/usr/bin/env bash
# Build and run one Murphi model. Usage: check_model.sh MODEL VARIANT EXPECT OUTDIR [NAME=VALUE...]
# EXPECT is "pass", or a pattern that the report of the expected error must match.
# Each NAME=VALUE sets one more constant of the model, such as PART=2.
set -u

model=$1
variant=$2
expect=$3
out=$4
shift 4
limit=300

name=$(basename "$model" .m)
for setting in "$@"; do
    name=$name-$(echo "${setting%%=*}${setting#*=}" | tr 'A-Z' 'a-z')
done
name=$name-v$variant
mkdir -p "$out"

sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$model" > "$out/$name.m"
if ! grep -q "^  VARIANT: $variant;" "$out/$name.m"; then
    echo "FAIL $name: no VARIANT constant in $model"
    exit 1
fi

# constants
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
    if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
        echo "FAIL $name: no $constant constant in $model"
        exit 1
    fi
done

if ! rumur --threads 4 --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: translation failed, see $out/$name.rumur.log"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: compile failed, see $out/$name.cc.log"
    exit 1
fi

start=$SECONDS
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$((SECONDS - start))
states=$(grep -o -E '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | awk '{print $1}')

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "PASS $name: no error, ${states:-?} states, $seconds s"
        exit 0
    fi
    echo "FAIL $name: exit $status, see $out/$name.log"
    awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' "$out/$name.log"
    exit 1
fi

if [ "$status" -eq 1 ] && grep -q -E "$expect" "$out/$name.log"; then
    echo "PASS $name: failed as expected ($(grep -m1 -o -E "$expect" "$out/$name.log")), $seconds s"
    exit 0
fi
echo "FAIL $name: expected an error matching '$expect', got exit $status, see $out/$name.log"
exit 1
