#!/usr/bin/env bash
# Combined flash image
set -euo pipefail

if [[ $# -lt 1 ]]; then
    echo "usage: flow/flash_image.sh RUN_DIR [UPDATE_BIT] [SHIPPING_BIT]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
run=$1
seed=$(cut -d' ' -f1 "$root/flow/seeds.txt")
update=${2:-$run/seed$seed/top.bit}
shipping=${3:-$root/build/shipping/top.bit}
out=$run/flash.bin
passed=0
failed=0

for file in "$update" "$shipping"; do
    if [[ ! -f $file ]]; then
        echo "flash_image: FAIL, $file not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Build the image, update at 0 and shipping image at the golden address
echo "flash_image: update $update, shipping $shipping"
echo "flash_image: update sha256 $(sha256sum "$update" | cut -d' ' -f1)"
echo "flash_image: shipping sha256 $(sha256sum "$shipping" | cut -d' ' -f1)"
rm -f "$out"
if python3 "$root/scripts/flash_image.py" --update "$update" --shipping "$shipping" --output "$out"; then
    passed=$((passed + 1))
else
    echo "flash_image: FAIL, the image was not built"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# Check the layout against the bitstreams
if python3 "$root/scripts/check_flash_image.py" "$out" --update "$update" --shipping "$shipping"; then
    passed=$((passed + 1))
else
    echo "flash_image: FAIL, the layout check failed on $out"
    failed=$((failed + 1))
fi

# Check copies with planted faults, each of which must fail
for fault in jump truncate overlap crc stray; do
    if python3 "$root/scripts/check_flash_image.py" "$out" --plant "$fault" > "$run/flash_plant_$fault.log" 2>&1; then
        echo "flash_image: FAIL, the check passed an image with fault '$fault' ($run/flash_plant_$fault.log)"
        failed=$((failed + 1))
    elif grep -q "^check_flash_image: FAIL" "$run/flash_plant_$fault.log"; then
        echo "flash_image: ok, fault '$fault' caught: $(grep -m1 '^check_flash_image: FAIL' "$run/flash_plant_$fault.log" | cut -d' ' -f3-)"
        passed=$((passed + 1))
    else
        echo "flash_image: FAIL, the check of fault '$fault' stopped without a finding ($run/flash_plant_$fault.log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
