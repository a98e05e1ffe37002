#!/usr/bin/env bash
# Out-of-context timing of every unit
set -uo pipefail

flow=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$flow")
out=${1:-$root/build/flow/units}
mapfile -t sources < <(ls "$root"/rtl/*/*_pkg.sv; ls "$root"/rtl/*/*.sv | grep -v '_pkg\.sv$' | sort)

# Run each unit of the table in the background
pids=()
names=()
while read -r unit clock target; do
    [[ -z $unit || $unit == \#* ]] && continue
    folder=$(echo "$unit" | tr ':=,' '_-_')
    "$flow/ooc.sh" "$unit" "$target" "$out/$folder" "${sources[@]}" &
    pids+=($!)
    names+=("$folder;$target")
done < "$flow/units.txt"
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Judge each unit against its own target
passed=0
failed=0
for entry in "${names[@]}"; do
    unit=${entry%%;*}
    target=${entry##*;}
    if python3 "$flow/report.py" --unit "$target" "$out/$unit" > "$out/$unit/summary.txt"; then
        echo "units: $unit meets $target MHz"
        passed=$((passed + 1))
    else
        echo "units: $unit FAILS $target MHz, see $out/$unit/summary.txt"
        grep "^report:   " "$out/$unit/summary.txt" || true
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
