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

# Export the commit alone, so no file of the working tree reaches the build
full=$(git -C "$root" rev-parse --verify "$commit^{commit}")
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

ln -sfn "seed$seed/top.bit" "$out/top.bit"
echo "shipping: $out/top.bit from ${full:0:7} seed $seed, sha256 $(sha256sum "$out/seed$seed/top.bit" | cut -d' ' -f1)"
echo "shipping: finished in $((SECONDS - start)) s"
