#!/usr/bin/env bash
# Shipping bitstream from the release commit
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
commit=${SHIPPING_COMMIT:-404d457}
out=${1:-$root/build/shipping}
mkdir -p "$out"
out=$(cd "$out" && pwd)
src=$out/src
start=$SECONDS

# Look up the bitstream hash of the release run
full=$(git -C "$root" rev-parse --verify "$commit^{commit}")
released=$(awk -v full="$full" '!/^#/ && $1 != "" && index(full, $1) == 1 { print $2 }' "$root/flow/releases.txt")
if [[ -z $released ]]; then
    echo "shipping: FAIL, flow/releases.txt has no bitstream hash for $full"
    echo "0 passed, 1 failed"
    exit 1
fi

# Export the commit alone, so no file of the working tree reaches the build
echo "shipping: exporting $full to $src"
rm -rf "$src"
mkdir -p "$src"
git -C "$root" archive "$full" | tar -x -C "$src"
echo "$full" > "$out/commit"

# Run its own flow on its committed seed
seed=$(cut -d' ' -f1 "$src/flow/seeds.txt")
mapfile -t sources < <(ls "$src"/rtl/*/*_pkg.sv; ls "$src"/rtl/*/*.sv | grep -v '_pkg\.sv$' | sort)
echo "shipping: committed seed $seed, ${#sources[@]} sources"

python3 "$src/flow/pinplan.py" --check
"$src/flow/synth.sh" mmc_top "$out/synth" "${sources[@]}"
python3 "$src/flow/pinplan.py" --check --netlist "$out/synth/mmc_top.json"
"$src/flow/pnr.sh" "$out/synth/mmc_top.json" "$src/flow/mmc_top.lpf" "$out/seed$seed" "$seed"

# Judge the seed against the targets of that commit
python3 "$src/flow/report.py" --crossings "$src/flow/crossings.csv" --markdown "$out/summary.md" "$out/seed$seed"

# Require the released bitstream bit for bit. Other tool versions place and
# route differently, and such a bitstream was never released.
ln -sfn "seed$seed/top.bit" "$out/top.bit"
rebuilt=$(sha256sum "$out/seed$seed/top.bit" | cut -d' ' -f1)
echo "shipping: rebuilt sha256 $rebuilt, released $released"
if [[ $rebuilt != "$released" ]]; then
    echo "shipping: FAIL, the rebuild differs from the release run's bitstream ($(yosys -V | cut -d' ' -f1-2), $(nextpnr-ecp5 --version 2>&1 | grep -o 'nextpnr-[0-9][0-9.]*' | head -1))"
    echo "2 passed, 1 failed"
    exit 1
fi
echo "shipping: $out/top.bit is the release bitstream of ${full:0:7} seed $seed"
echo "shipping: finished in $((SECONDS - start)) s"
echo "3 passed, 0 failed"
