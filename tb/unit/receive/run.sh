#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_receive}
# Seed 3 has short slots at port ends followed by slots that were ready in time.
seeds=${SEED:-1 3}
# Empty SIM builds with Verilator. Otherwise SIM is a simulator command that
# takes -f, --top, --seed and plusargs and exits non-zero on an error.
SIM=${SIM:-}
RTL_ROOT=${RTL_ROOT:-$root}

mkdir -p "$out"
cd "$RTL_ROOT"

if [ -z "$SIM" ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -f "$root/tb/unit/receive/files.f" --top-module tb_fec_receive \
        -Mdir "$out/obj_dir" -o tb_fec_receive > "$out/build.log" 2>&1
fi

run_case() {
    vectors=$1
    shift
    if [ -z "$SIM" ]; then
        "$out/obj_dir/tb_fec_receive" +vectors="$vectors" "$@" | tee "$vectors/run.log"
    else
        $SIM -f "$root/tb/unit/receive/files.f" --top tb_fec_receive --seed 1 +vectors="$vectors" "$@" | tee "$vectors/run.log"
    fi
}

for seed in $seeds; do
    vectors="$out/seed$seed"
    mkdir -p "$vectors"
    rm -f "$vectors/run.log"
    python3 "$root/tb/unit/receive/receive_vectors.py" --seed "$seed" --out "$vectors"
    run_case "$vectors"
done

# Ports 0, 1, 0 in consecutive slots with port 1's last slot of one to four
# words, every word there from the start: port 0's syndromes are read before
# the swap that writes them back.
for words in 1 2 3 4; do
    vectors="$out/short$words"
    mkdir -p "$vectors"
    rm -f "$vectors/run.log"
    python3 "$root/tb/unit/receive/receive_vectors.py" --seed 1 --last-slot "$words" --out "$vectors"
    run_case "$vectors" +immediate
done
